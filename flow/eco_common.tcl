# Procedures shared by the ECO stages on a routed database

# The stage's input database, with the corners, constraints and router settings of the back end
proc open_eco_database {odb} {
  set_thread_count $::route_thread_count
  read_corner_libraries [concat $::timing_corners tt]
  read_db $odb
  read_tree_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  apply_router_settings
}

# Placed cells locked, so that legalization moves only the new ones
proc lock_placed_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Fill, checks, the stage's database and its timing on extracted wires
proc finish_eco_stage {stage before extra} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  set antenna_violations [check_antennas -report_file $::reports/eco_antennas.rpt]
  drt::check_drc -output_file $::reports/eco_drc.rpt
  set drc_violations [drc_count $::reports/eco_drc.rpt]
  write_db $::layout_dir/final.odb
  write_def $::layout_dir/final.def
  write_verilog $::layout_dir/final.v

  time_on_extracted_wires $::layout_dir/final.spef
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    -corner ss > $::reports/finish_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 -corner ss > $::reports/finish_hold_ss.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $::reports/finish_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/finish_electrical.rpt
  write_clock_report $::reports/finish_clocks.txt [concat $::timing_corners tt]
  puts "$stage after: [timing_figures]"
  lappend extra drc_violations $drc_violations antenna_violations $antenna_violations
  foreach {name value} $before {
    lappend extra before_$name $value
  }
  write_stage_summary $stage $extra
}
