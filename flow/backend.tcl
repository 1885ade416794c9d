# Procedures shared by the stages from the clock tree on

set stage_start [clock seconds]

# Router-only settings and commands: apply_router_settings, build_clock_trees
source $::env(BACKEND_HOOK)

# Technology, cells and the Liberty of each corner named; the first corner is the setup one.
proc read_corner_libraries {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::liberty_by_corner $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints as they stand behind the clock tree: propagated clocks, and port budgets
# counted from the tree's mean arrival at the registers.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_timing_setup
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Hold margin of the SRAM inputs during repair, as a clock uncertainty at their clock pins
proc add_sram_hold_margin {} {
  set cells [get_cells -filter "ref_name == $::sram_master" *]
  set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins -of_objects $cells -filter "name == $::sram_clock_pin"]
}

# Global route with the congestion report of the router; returns the overflow, the sum
# of what the crowded gcell edges carry over their adjusted capacity.
proc route_globally {report_file} {
  foreach {layer adjustment} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $report_file
  global_route -congestion_report_file $report_file -verbose
  set overflow 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach {line count} [regexp -all -inline {congestion:(\d+)} [read $report]] {
      incr overflow $count
    }
    close $report
  }
  return $overflow
}

# Extracted parasitics for the timer, by way of a SPEF file
proc time_on_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
}

# Violations in a DRC report of the router
proc drc_count {report_file} {
  set report [open $report_file]
  set count [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
  return $count
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  set fixed_area 0.0
  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      set fixed_area [expr {$fixed_area + $size}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr count
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list \
    cells $count \
    cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * ($area + $fixed_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max($count, 1)}]]]
}

proc timing_figures {} {
  set figures {}
  lappend figures setup_wns_ps [format %.1f [expr {min(0.0, [worst_slack -max -corner ss])}]]
  lappend figures setup_tns_ps [format %.1f [total_negative_slack -max -corner ss]]
  lappend figures setup_worst_slack_ps [format %.1f [worst_slack -max -corner ss]]
  lappend figures hold_worst_slack_ss_ps [format %.1f [worst_slack -min -corner ss]]
  lappend figures hold_worst_slack_ff_ps [format %.1f [worst_slack -min -corner ff]]
  return $figures
}

# One line per figure, name and value, for the run table
proc write_stage_summary {stage {extra {}} {runtime {}}} {
  if {$runtime eq ""} {
    set runtime [expr {[clock seconds] - $::stage_start}]
  }
  set figures [concat [list stage $stage runtime_s $runtime] [timing_figures] [cell_figures] $extra]
  set summary [open $::layout_dir/reports/${stage}_summary.txt w]
  foreach {name value} $figures {
    puts $summary "$name $value"
    puts "summary $name $value"
  }
  close $summary
}

# Clock pins of a clock's registers and of its macros; clock gates are no sinks of the tree.
proc clock_sinks {clock} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $blocks} {
      lappend macros $pin
    } elseif {![string match $::clock_gate_pattern $master]} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Rising arrival at a clock pin, midway between early and late, as sign-off takes it
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Late rising slew at a clock pin at one corner
proc clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ *[-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising slew at [get_full_name $pin] at $corner"
  }
  return $slew
}

proc mean_register_arrival {clock corner} {
  set total 0.0
  set registers [lindex [clock_sinks $clock] 0]
  foreach pin $registers {
    set total [expr {$total + [clock_arrival $pin $clock $corner]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Clock arrival at the registers of each clock and corner, with the registers on paths of
# the functional ports apart, and at the macros.
proc write_clock_report {file corners} {
  set port_registers {}
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set test 0
    foreach pattern $::test_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set test 1
      }
    }
    if {$test} {
      continue
    } elseif {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }

  set report [open $file w]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [clock_sinks $name] registers macros
    foreach corner $corners {
      set arrivals {}
      set port_arrivals {}
      set slew 0.0
      foreach pin $registers {
        set arrival [clock_arrival $pin $name $corner]
        lappend arrivals $arrival
        if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
          lappend port_arrivals $arrival
        }
        set slew [expr {max($slew, [clock_slew $pin $corner])}]
      }
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set offset 0.0
      foreach arrival $port_arrivals {
        set offset [expr {max($offset, abs($arrival - $mean))}]
      }
      puts $report [format "clock %s corner %s registers %d first %.1f mean %.1f last %.1f skew %.1f\
        port_registers %d port_offset %.1f max_slew %.1f" $name $corner [llength $arrivals] $first $mean $last \
        [expr {$last - $first}] [llength $port_arrivals] $offset $slew]

      if {[llength $macros] == 0} {
        continue
      }
      set offset 0.0
      set slew 0.0
      foreach pin $macros {
        set offset [expr {max($offset, abs([clock_arrival $pin $name $corner] - $mean))}]
        set slew [expr {max($slew, [clock_slew $pin $corner])}]
      }
      puts $report [format "macro_clock %s corner %s macros %d offset %.1f max_slew %.1f" $name $corner \
        [llength $macros] $offset $slew]
    }
  }
  close $report
}
