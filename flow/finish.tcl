# Fill, final checks, the hand-off database and timing on extracted wires

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set_thread_count $thread_count
set reports $layout_dir/reports

# TT too, for the clock slew that sign-off limits there
read_corner_libraries [concat $timing_corners tt]
read_db $layout_dir/route.odb
read_tree_constraints

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Final checks
set antenna_violations [check_antennas -report_file $reports/finish_antennas.rpt]
drt::check_drc -output_file $reports/finish_drc.rpt
set drc_violations [drc_count $reports/finish_drc.rpt]
puts "final checks: $drc_violations DRC markers, $antenna_violations antenna violations"

# Hand-off database; the DEF goes before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# Timing on extracted wires
time_on_extracted_wires $layout_dir/final.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  -corner ss > $reports/finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ss > $reports/finish_hold_ss.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/finish_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.rpt
write_clock_report $reports/finish_clocks.txt [concat $timing_corners tt]
write_stage_summary finish [list drc_violations $drc_violations antenna_violations $antenna_violations]
