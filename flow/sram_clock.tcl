# SRAM clock pins against the registers on their paths, and the clock lever: an SRAM's clock
# buffer re-tapped higher up its branch of the tree, so that the SRAM is clocked earlier.

# The SRAM corner model on top of the layout's constraints (specification, SRAM corner model)
proc read_sram_model {} {
  if {![info exists ::env(SRAM_MODEL_SDC)]} {
    error "SRAM_MODEL_SDC is not set: this stage times under the SRAM corner model"
  }
  # One session holds every corner, so the model takes its flow row.
  set ::SIGNOFF_CORNER flow
  read_sdc $::env(SRAM_MODEL_SDC)
}

proc srams {} {
  return [get_cells -filter "ref_name == $::sram_master" *]
}

proc sram_inputs {sram} {
  return [get_pins -of_objects $sram -filter "direction == input && name != $::sram_clock_pin"]
}

# Worst read and write path of an SRAM at SS, and the mean clock arrival (SS, midway between
# early and late) at the registers that capture its reads and launch its writes
proc sram_clock_figures {sram} {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/$::sram_clock_pin]
  set figures [list arrival [clock_arrival $clock_pin clk ss]]
  foreach {side paths pin_property} [list \
      read [find_timing_paths -path_delay max -corner ss -from $clock_pin -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack] endpoint_clock_pin \
      write [find_timing_paths -path_delay max -corner ss -to [sram_inputs $sram] -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack] startpoint_clock] {
    set worst ""
    set arrivals {}
    foreach path $paths {
      if {$worst eq ""} {
        set worst [get_property $path slack]
      }
      if {$side eq "read"} {
        set register_clock [get_property $path endpoint_clock_pin]
      } else {
        # The startpoint of a write path is a register's clock pin.
        set register_clock [get_property $path startpoint]
      }
      if {$register_clock ne "" && ![get_property $register_clock is_port]} {
        lappend arrivals [clock_arrival $register_clock clk ss]
      }
    }
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] : 0.0}]
    lappend figures ${side}_slack [expr {$worst eq "" ? 1e9 : $worst}] ${side}_registers [llength $arrivals] \
      ${side}_mean $mean
  }
  return $figures
}

proc write_sram_clock_report {file} {
  set out [open $file w]
  puts $out "SRAM clock pins at SS (ps, midway between early and late arrival), against the mean arrival at the"
  puts $out "registers that capture their reads and launch their writes, with the worst read and write setup slack"
  puts $out [format "%-34s %8s %8s %8s %8s %9s %9s" sram arrival read_reg after write_reg read_slk write_slk]
  foreach sram [srams] {
    set f [sram_clock_figures $sram]
    puts $out [format "%-34s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" [get_full_name $sram] [dict get $f arrival] \
      [dict get $f read_mean] [expr {[dict get $f arrival] - [dict get $f read_mean]}] [dict get $f write_mean] \
      [dict get $f read_slack] [dict get $f write_slack]]
  }
  close $out
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Input pin of a one-input cell, or "" for a cell with more inputs (a clock gate)
proc single_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs $term
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# A net driven by a port, or by a buffer that a port drives
proc is_root_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  set input [single_input [$driver getInst]]
  return [expr {$input ne "" && [[$input getNet] getFirstOutput] eq "NULL"}]
}

# The nets up an SRAM's clock branch, from its buffer's input: each entry is the net and the
# input pin of the buffer that drives it, while the drivers are plain buffers.
proc sram_clock_branch {sram levels allow_root} {
  set pin [[sta::sta_to_db_inst $sram] findITerm $::sram_clock_pin]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set buffer_input [single_input $buffer]
  set branch {}
  set net [$buffer_input getNet]
  for {set level 1} {$level <= $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_input [single_input $driver_inst]
    if {$driver_input eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} {
      break
    }
    set net [$driver_input getNet]
    # The root buffer's net spans the die: a tap there loads the whole tree, and is taken
    # only where the round allows it.
    if {[is_root_net $net] && !$allow_root} {
      break
    }
    lappend branch [list $net $driver_input]
  }
  return [list $buffer_input $branch]
}

# Re-tap each SRAM's clock buffer as many levels up its branch as its read paths need to reach
# the target, within the level limit and keeping its write paths at the target. Every move is
# chosen on the timing as it stands before the first one, since a moved pin leaves its nets
# without extracted wires until they are routed again.
proc retap_sram_clocks {target max_levels allow_root buffer_master report_file} {
  set out [open $report_file w]
  puts $out "clock lever: read paths to $target ps of setup at SS, at most $max_levels levels up"
  set plan {}
  set masters {}
  foreach sram [srams] {
    set name [get_full_name $sram]
    set f [sram_clock_figures $sram]
    set need [expr {$target - [dict get $f read_slack]}]
    lassign [sram_clock_branch $sram $max_levels $allow_root] buffer_input branch
    set now [clock_arrival [sta_pin $buffer_input] clk ss]
    set chosen ""
    set gain 0.0
    set levels 0
    foreach step $branch {
      lassign $step net driver_input
      set step_gain [expr {$now - [clock_arrival [sta_pin $driver_input] clk ss]}]
      if {[dict get $f write_slack] - $step_gain < $target} {
        break
      }
      set chosen $net
      set gain $step_gain
      incr levels
      if {$step_gain >= $need} {
        break
      }
    }
    # A buffer that stays short after its move, or cannot move, takes the faster master.
    set buffer [$buffer_input getInst]
    if {$need > $gain && $buffer_master ne "" && [[$buffer getMaster] getName] ne $buffer_master} {
      lappend masters $buffer
      puts $out [format "%-34s buffer %s from %s to %s" $name [$buffer getName] [[$buffer getMaster] getName] \
        $buffer_master]
    }
    if {$need <= 0 || $chosen eq ""} {
      puts $out [format "%-34s read %7.1f write %7.1f: left (need %.1f)" $name [dict get $f read_slack] \
        [dict get $f write_slack] $need]
      continue
    }
    lappend plan $buffer_input $chosen
    puts $out [format "%-34s read %7.1f write %7.1f: need %.1f, buffer %s from %s to %s, %d levels up,\
      about %.1f ps earlier" $name [dict get $f read_slack] [dict get $f write_slack] $need \
      [[$buffer_input getInst] getName] [[$buffer_input getNet] getName] [$chosen getName] $levels $gain]
  }
  close $out

  set moves {}
  foreach {buffer_input net} $plan {
    $buffer_input disconnect
    $buffer_input connect $net
    lappend moves [[$buffer_input getInst] getName]
  }
  foreach buffer $masters {
    replace_cell [sta::db_inst_to_sta $buffer] [get_lib_cells $buffer_master]
    lappend moves [$buffer getName]
  }
  return [lsort -unique $moves]
}
