# Detailed routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set_thread_count $route_thread_count
set reports $layout_dir/reports

read_corner_libraries $timing_corners
read_db $layout_dir/groute.odb
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides for the router, and the gate before it. global_route itself stops where the
# demand passes the tracks that are there, so what it reports as overflow is demand
# over the adjusted capacity only.
set overflow [route_globally $reports/route_congestion.rpt]
estimate_parasitics -global_routing
set wns [expr {min(0.0, [worst_slack -max -corner ss])}]
set wns_limit [expr {-$route_wns_share * $env(PERIOD)}]
puts [format "global route: overflow %d, setup WNS %.1f ps, limit %.1f ps" $overflow $wns $wns_limit]
if {$overflow > $route_overflow_limit || $wns < $wns_limit} {
  error "detailed routing needs overflow up to $route_overflow_limit and setup WNS over $wns_limit ps"
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_stage route

time_on_extracted_wires $layout_dir/route.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  -corner ss > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/route_hold_ff.rpt
write_stage_summary route [list overflow $overflow drc_violations $violations]
