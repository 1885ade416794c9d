# Clock trees, then setup and hold repair at two corners

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set_thread_count $thread_count
set reports $layout_dir/reports
file mkdir $reports

read_corner_libraries $timing_corners
read_db $layout_dir/place.odb
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_router_settings
set block [ord::get_db_block]

# Placement figures at both corners, by ideal clocks, for the run table
estimate_parasitics -placement
set place_runtime [open $reports/place_runtime.txt]
write_stage_summary place {} [lindex [read $place_runtime] 1]
close $place_runtime

# Port buffers: sign-off wants a buffer between each port and the logic behind it.
buffer_ports -inputs -outputs
detailed_placement

# The platform's clock wire estimate is 51 ohm/um, against 19 on the layer that the
# tree's trunks take.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers. They leave the clock net here and join the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

build_clock_trees $clock_max_slew $clock_max_skew

# Nets of a tree that drive registers, other than those behind clock gates
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match $::clock_gate_pattern [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        set has_registers 1
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend queue [$term getNet]
        }
      }
    }
    if {$has_registers && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "[$inst getName] has no input net"
}

# Each SRAM gets a clock buffer of its own, a sibling of the leaf buffer nearest to its
# pin, so that it is clocked with the registers around it. The buffer stands at the SRAM's
# pin, which then sees a sharp edge.
set leaves_by_root {}
set sram_neighbours {}
foreach {pin root_name} $sram_clock_pins {
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_nets [$block findNet $root_name]]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [dict get $leaves_by_root $root_name] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root_name for [[$pin getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  $pin connect [input_net $leaf_buffer]
  set sram [[$pin getInst] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $sram/$sram_clock_pin] \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name sram_clkbuf -net_name sram_clk
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      dict set sram_neighbours $pin [list $root_name [$iterm getInst] [[$iterm getMTerm] getName]]
      break
    }
  }
}

# Port budgets follow the tree
read_tree_constraints

# The SRAM's buffer drives a heavier pin than its sibling, so an SRAM clocked later than
# a register of that sibling by more than the window takes its buffer one level up.
estimate_parasitics -placement
dict for {pin neighbour} $sram_neighbours {
  lassign $neighbour clock register register_pin
  set sram [[$pin getInst] getName]
  set late [expr {[clock_arrival [get_pins $sram/$sram_clock_pin] $clock ss] -
                  [clock_arrival [get_pins [$register getName]/$register_pin] $clock ss]}]
  set level sibling
  if {$late > $sram_clock_window} {
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set parent_driver [[input_net $buffer] getFirstOutput]
    if {$parent_driver ne "NULL"} {
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
          set buffer_input $term
        }
      }
      $buffer_input disconnect
      $buffer_input connect [input_net [$parent_driver getInst]]
      set level "one level up"
    }
  }
  puts [format "SRAM clock %s: %.1f ps after its neighbour %s at SS, buffer %s" $sram $late \
    [$register getName] $level]
}

# AXI clock balanced to the core clock
# The crossings between the two domains are single-cycle paths, and the AXI tree is far
# smaller, so its root gets a chain of buffers until its mean arrival at the registers
# meets that of clk at SS.
proc clock_arrival_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_register_arrival $::balanced_clock ss] - [mean_register_arrival $::reference_clock ss]}]
}
set clock_port [$block findBTerm $balanced_clock]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set gap [clock_arrival_gap]
set step [expr {abs($gap)}]
set delay_buffers 0
puts [format "%s arrives %.1f ps from %s" $balanced_clock $gap $reference_clock]
while {$gap < -$step / 2} {
  if {[incr delay_buffers] > $clock_balance_limit} {
    error "$balanced_clock still $gap ps ahead of $reference_clock after $clock_balance_limit buffers"
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net [[$clock_port getNet] getName] \
    -location [list [microns $port_x] [expr {[microns $port_y] + 2.0}]] \
    -buffer_name ${balanced_clock}_delay -net_name ${balanced_clock}_delay
  set previous $gap
  set gap [clock_arrival_gap]
  set step [expr {$gap - $previous}]
  puts [format "%s arrives %.1f ps from %s behind %d buffers" $balanced_clock $gap $reference_clock $delay_buffers]
}
read_tree_constraints
estimate_parasitics -placement

# Repair at SS for setup, at SS and FF for hold
add_sram_hold_margin
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_stage cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ss > $reports/cts_hold_ss.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
write_clock_report $reports/cts_clocks.txt $timing_corners
write_stage_summary cts [list clock_delay_buffers $delay_buffers]
