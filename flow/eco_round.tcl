# ECO round on a routed database: hold at FF brought back to the flow's margin on extracted wires
#
# Hold was repaired to hold_margin on the global-route estimate. Extraction of the routed wires
# left some endpoints at FF between zero and that margin, which a chip's flat timing would eat
# into. Each such endpoint gets one delay buffer in front of it; every other cell stays where it
# is, and only the nets whose pins changed are routed again.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/eco_common.tcl
set round_in $env(ECO_IN)
set reports $layout_dir/reports
file mkdir $reports

open_eco_database $round_in/final.odb
set block [ord::get_db_block]

# Before
time_on_extracted_wires $reports/before.spef
set before [timing_figures]
puts "eco before: $before"

# Endpoints under the margin at FF
set hold_paths [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set endpoints {}
foreach path $hold_paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  lappend endpoints [get_full_name $pin] [get_property $path slack]
}
set report [open $reports/eco_endpoints.txt w]
foreach {pin slack} $endpoints {
  puts $report [format "%s %.2f" $pin $slack]
}
close $report
puts "eco: [expr {[llength $endpoints] / 2}] endpoints under $hold_margin ps of hold at FF"

# Every placed cell stays put while the new buffers are legalized.
remove_fillers
set held [lock_placed_cells]

# One delay buffer at each endpoint's pin. BUFx2 adds about 9 ps at FF, against a shortfall of
# at most 2.5 ps, and the endpoints are short paths with setup to spare.
set eco_hold_buffer BUFx2_ASAP7_75t_L
route_globally $reports/eco_congestion_before.rpt
global_route -start_incremental
foreach {pin slack} $endpoints {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
    -location [list [microns $x] [microns $y]] -buffer_name eco_hold -net_name eco_hold
}
detailed_placement
check_placement
release_cells $held

# Routing of the nets whose pins changed. The incremental global route has already dropped
# the wires of the nets that insert_buffer split, so the detailed router sees them as unrouted.
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

finish_eco_stage eco $before [list endpoints [expr {[llength $endpoints] / 2}] router_violations $violations]
