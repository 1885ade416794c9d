# Timing ECO round under the SRAM corner model: clock lever, threshold swaps, hold buffers

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/sram_clock.tcl
set round_in $env(ECO_IN)
set setup_target $env(ECO_SETUP_TARGET)
set clock_target $env(ECO_CLOCK_TARGET)
set clock_levels $env(ECO_CLOCK_LEVELS)
set hold_target $env(ECO_HOLD_TARGET)
set stages_per_path $env(ECO_STAGES_PER_PATH)
set reports $layout_dir/reports
file mkdir $reports

open_eco_database $round_in/final.odb
read_sram_model
set block [ord::get_db_block]

time_on_extracted_wires $reports/before.spef
set before [timing_figures]
puts "eco before: $before"
write_sram_clock_report $reports/sram_clock_before.txt

# Routing of the nets whose pins changed since the incremental global route started, with
# every placed cell locked
proc route_changes {tag} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_route_drc_$tag.rpt -verbose 1
  return [detailed_route_num_drvs]
}

remove_fillers
set held [lock_placed_cells]
route_globally $reports/eco_congestion_before.rpt

# Clock lever
# The SRAM branches' nets are routed again and extracted before the swaps are chosen.
set violations 0
global_route -start_incremental
set moves [retap_sram_clocks $clock_target $clock_levels $env(ECO_CLOCK_ROOT) $env(ECO_CLOCK_BUFFER) \
  $reports/eco_clock_moves.txt]
puts "eco: [llength $moves] SRAM clock buffers re-tapped or changed"
if {[llength $moves] > 0} {
  incr violations [route_changes clock]
  # Port budgets follow the tree's new mean arrival, taken on the extracted wires: a moved pin
  # leaves its nets, the root's too, without parasitics until then.
  time_on_extracted_wires $reports/after_clock.spef
  read_tree_constraints
  read_sram_model
  puts "eco after the clock lever: [timing_figures]"
} else {
  global_route -end_incremental
}
write_sram_clock_report $reports/sram_clock_after.txt

# Threshold swaps
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc late_paths {target} {
  return [find_timing_paths -path_delay max -corner ss -slack_max $target \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
}

# LVT stages of a path, longest delay first
proc lvt_stages {path} {
  set stages {}
  set last_inst ""
  set last_arrival 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set last_inst ""
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq $last_inst && [get_property $pin direction] eq "output"} {
      if {[slvt_twin $inst] ne ""} {
        lappend stages [list $inst [expr {$arrival - $last_arrival}]]
      }
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

set swapped {}
set swap_log [open $reports/eco_swaps.txt w]
for {set pass 1} {$pass <= 40} {incr pass} {
  set paths [late_paths $setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set chosen {}
  foreach path $paths {
    set taken 0
    foreach stage [lvt_stages $path] {
      lassign $stage inst delay
      if {$taken >= $stages_per_path} {
        break
      }
      if {![dict exists $chosen $inst]} {
        dict set chosen $inst $delay
      }
      incr taken
    }
  }
  if {[dict size $chosen] == 0} {
    puts "eco: pass $pass, [llength $paths] endpoints under target with no LVT stage left"
    break
  }
  dict for {inst delay} $chosen {
    set from [[$inst getMaster] getName]
    set twin [slvt_twin $inst]
    replace_cell [sta::db_inst_to_sta $inst] [get_lib_cells $twin]
    lappend swapped $inst
    puts $swap_log [format "%d %s %s %s %.1f" $pass [$inst getName] $from $twin $delay]
  }
  puts "eco: pass $pass, [llength $paths] endpoints under target, [dict size $chosen] cells swapped, worst [format %.1f [worst_slack -max -corner ss]] ps"
}
close $swap_log
set left [llength [late_paths $setup_target]]
puts "eco: [llength $swapped] cells swapped to SLVT, $left endpoints still under $setup_target ps at SS"

# Hold endpoints under the target at any corner, with the SRAM inputs' extra margin of repair
add_sram_hold_margin
set hold_endpoints {}
foreach corner {ff tt ss} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $hold_endpoints $name]} {
      dict set hold_endpoints $name [list $corner [get_property $path slack]]
    }
  }
}
unset_clock_uncertainty -hold [get_pins -of_objects [srams] -filter "name == $sram_clock_pin"]
set report [open $reports/eco_hold_endpoints.txt w]
dict for {name figure} $hold_endpoints {
  puts $report "$name [join $figure]"
}
close $report
puts "eco: [dict size $hold_endpoints] endpoints under $hold_target ps of hold"

set eco_hold_buffer BUFx2_ASAP7_75t_L
if {[dict size $hold_endpoints] > 0} {
  global_route -start_incremental
  dict for {name figure} $hold_endpoints {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $name] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_model_hold -net_name eco_model_hold
  }
  incr violations [route_changes hold]
}
release_cells $held

finish_eco_stage eco $before [list clock_moves [llength $moves] swapped [llength $swapped] setup_left $left \
  hold_endpoints [dict size $hold_endpoints] router_violations $violations]
write_sram_clock_report $reports/sram_clock_final.txt

# Typical corner on the extracted wires
set summary [open $reports/eco_summary.txt a]
foreach {name value} [list setup_worst_slack_tt_ps [format %.1f [worst_slack -max -corner tt]] \
    hold_worst_slack_tt_ps [format %.1f [worst_slack -min -corner tt]]] {
  puts $summary "$name $value"
  puts "summary $name $value"
}
close $summary
