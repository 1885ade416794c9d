# Speed-grade ECO round: threshold swaps on late paths, delay buffers where hold eroded

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/eco_common.tcl
set round_in $env(ECO_IN)
set setup_target $env(FAST_SETUP_TARGET)
set sram_setup_target $env(FAST_SRAM_SETUP_TARGET)
set hold_target $env(FAST_HOLD_TARGET)
set stages_per_path $env(FAST_STAGES_PER_PATH)
set reports $layout_dir/reports
file mkdir $reports

open_eco_database $round_in/final.odb
set block [ord::get_db_block]

time_on_extracted_wires $reports/before.spef
set before [timing_figures]
puts "eco before: $before"

# SLVT twin of an LVT cell, or "" if none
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

# Paths that start or end at an SRAM rest on its typical-only model and get their own target.
proc touches_sram {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![get_property $pin is_port]
        && [get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
      return 1
    }
  }
  return 0
}

proc late_paths {target sram_target} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max [expr {max($target, $sram_target)}] \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] < $target || [touches_sram $path]} {
      lappend paths $path
    }
  }
  return $paths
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

# Swap passes. An LVT cell and its SLVT twin differ only in the implant layer, so a swap
# moves no cell and no wire.
set swapped {}
set swap_log [open $reports/eco_swaps.txt w]
for {set pass 1} {$pass <= 40} {incr pass} {
  set paths [late_paths $setup_target $sram_setup_target]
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
set left [llength [late_paths $setup_target $sram_setup_target]]
puts "eco: [llength $swapped] cells swapped to SLVT, $left endpoints still under $setup_target ps at SS ($sram_setup_target ps on SRAM paths)"

# Hold endpoints under the margin at any corner, with the SRAM inputs' extra margin of repair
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
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] \
  -filter "name == $sram_clock_pin"]
set report [open $reports/eco_hold_endpoints.txt w]
dict for {name figure} $hold_endpoints {
  puts $report "$name [join $figure]"
}
close $report
puts "eco: [dict size $hold_endpoints] endpoints under $hold_target ps of hold"

# Hold buffers, with fill laid again and every other cell locked
remove_fillers
set held [lock_placed_cells]
set eco_hold_buffer BUFx2_ASAP7_75t_L
set violations 0
if {[dict size $hold_endpoints] > 0} {
  route_globally $reports/eco_congestion_before.rpt
  global_route -start_incremental
  dict for {name figure} $hold_endpoints {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $name] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_fast_hold -net_name eco_fast_hold
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}
release_cells $held

finish_eco_stage eco $before [list swapped [llength $swapped] setup_left $left \
  hold_endpoints [dict size $hold_endpoints] router_violations $violations]

# Typical corner on the extracted wires
set summary [open $reports/eco_summary.txt a]
foreach {name value} [list setup_worst_slack_tt_ps [format %.1f [worst_slack -max -corner tt]] \
    hold_worst_slack_tt_ps [format %.1f [worst_slack -min -corner tt]]] {
  puts $summary "$name $value"
  puts "summary $name $value"
}
close $summary
