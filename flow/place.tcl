# Placement: timing-driven global placement, scan stitching, repair and legalization

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
set reports $layout_dir/reports
file mkdir $reports

read_libraries
read_db $layout_dir/pdn.odb
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

proc report_timing_figures {step} {
  estimate_parasitics -placement
  puts "Timing after $step"
  report_worst_slack -digits 1
  report_wns -digits 1
  report_tns -digits 1
}

# First placement
global_placement -timing_driven -density $place_density
report_timing_figures "global placement"

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
report_timing_figures "scan stitching"

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_timing_figures "detailed placement"

# Every endpoint timed and every supply pin tied, or the stage fails
check_setup -unconstrained_endpoints -verbose > $reports/place_unconstrained.rpt
if {[file size $reports/place_unconstrained.rpt] > 0} {
  error "unconstrained endpoints, see $reports/place_unconstrained.rpt"
}
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
write_stage place
write_verilog $layout_dir/place.v

# Reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_worst_slack -digits 1 >> $reports/place_area.rpt
report_tns -digits 1 >> $reports/place_area.rpt
report_wns -digits 1 >> $reports/place_area.rpt

# Share of cells by threshold flavour
set flavour_count {L 0 R 0 SL 0}
set cell_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavour_count $flavour
    incr cell_count
  }
}
set area_report [open $reports/place_area.rpt a]
dict for {flavour count} $flavour_count {
  puts $area_report [format "%-3s %6d cells %5.1f %%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}
close $area_report

if {[info exists ::env(PLACE_REPORT_HOOK)] && $::env(PLACE_REPORT_HOOK) ne ""} {
  source $::env(PLACE_REPORT_HOOK)
}
