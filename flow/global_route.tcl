# Global routing, then repair on the routed estimate

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set_thread_count $thread_count
set reports $layout_dir/reports

read_corner_libraries $timing_corners
read_db $layout_dir/cts.odb
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_router_settings

set overflow [route_globally $reports/groute_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimate
add_sram_hold_margin
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_stage groute
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ss > $reports/groute_hold_ss.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/groute_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
write_stage_summary groute [list overflow $overflow]
