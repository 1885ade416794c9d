# Functional ECO on the production database: the contested flag's gates and registers
#
# The patch comes from flow/contested_patch.py. Its gates are placed beside the cells that
# they connect to and its registers beside their neighbours in the pipeline, with every other
# cell locked. The registers take the nearest ungated leaf of the clk tree. Each joins the
# nearest of the shortest clk chains, behind its nearest register there, and a buffer carries
# any link longer than 20 um.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/eco_common.tcl
set round_in $env(ECO_IN)
set reports $layout_dir/reports
file mkdir $reports

open_eco_database $round_in/final.odb
set block [ord::get_db_block]
source $env(ECO_PATCH)

# Before
time_on_extracted_wires $reports/before.spef
set before [timing_figures]
puts "eco before: $before"

proc named_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_contested_* $name]} {
      error "no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Bus brackets in an instance name are escaped in the database, as the netlist reader does.
proc new_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc connect_pins {inst pins} {
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A clock net is ungated when buffers and inverters alone lead from it to the clk port.
proc ungated_clock_net {net} {
  global ungated_nets
  if {[dict exists $ungated_nets $net]} {
    return [dict get $ungated_nets $net]
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set result [ungated_clock_net [$input getNet]]
        }
      }
    }
  }
  dict set ungated_nets $net $result
  return $result
}
set ungated_nets {}

remove_fillers
set held [lock_placed_cells]
route_globally $reports/eco_congestion_before.rpt
global_route -start_incremental

# Gates and registers
set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [new_inst $name $master]
  connect_pins $inst $pins
  lappend new_cells $inst
}
set new_flops {}
foreach flop $patch_flops {
  lassign $flop name master pins near
  set inst [new_inst $name $master]
  connect_pins $inst $pins
  $inst setLocation {*}[[named_inst $near] getLocation]
  $inst setPlacementStatus PLACED
  lappend new_flops $inst
}

# The flag's output registers take the new gate in place of their tie cell.
foreach reconnection $patch_reconnections {
  lassign $reconnection name pin net_name
  set iterm [[named_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}
foreach name $patch_removed {
  set inst [named_inst $name]
  set held [lsearch -all -inline -not -exact $held $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          error "$name still drives [[$load getInst] getName]"
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Gates at the mean place of the cells on their nets; those that see only new cells follow
# in a second pass.
set pending $new_cells
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  set waiting {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending] > 0} {
  error "[llength $pending] new gates have no placed neighbour"
}

# Clock, scan enable and chain of each new register, from the registers around it
set chains {}
set chain_clocks {}
set chain_file [open $round_in/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> index clock]} {
    set chain $index
    dict set chain_clocks $chain $clock
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $chain_file

set chain_of {}
dict for {chain flops} $chains {
  foreach flop [lrange $flops 0 end-1] {
    dict set chain_of $flop $chain
  }
}

# The pin on a register's QN net where the chain leaves for the next register's SI, through
# any hold buffers between them
proc chain_link {from to} {
  set output [[$from findITerm QN] getNet]
  set pin [$to findITerm SI]
  for {set step 0} {[$pin getNet] ne $output} {incr step} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || $step > 20} {
      error "no scan path from [$from getName] to [$to getName]"
    }
    set pin [[$driver getInst] findITerm A]
    if {$pin eq "NULL"} {
      error "scan path into [$to getName] passes [[[$driver getInst] getMaster] getName]"
    }
  }
  return $pin
}

set scan_links {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops $inst
  }
}

# Chains of one clock differ by one register at most, so each new register joins the nearest of
# the shortest clk chains.
foreach inst $new_flops {
  set shortest {}
  dict for {chain flops} $chains {
    if {[dict get $chain_clocks $chain] ne "clk"} {
      continue
    }
    set length [llength $flops]
    if {$shortest eq "" || $length < [lindex $shortest 0]} {
      set shortest [list $length $chain]
    } elseif {$length == [lindex $shortest 0]} {
      lappend shortest $chain
    }
  }
  set open_chains [lrange $shortest 1 end]

  set place [centre $inst]
  set nearest_clocked ""
  set nearest_chained ""
  foreach other $scan_flops {
    set gap [distance $place [centre $other]]
    set name [plain_name $other]
    if {[ungated_clock_net [[$other findITerm CLK] getNet]]
        && ($nearest_clocked eq "" || $gap < [lindex $nearest_clocked 1])} {
      set nearest_clocked [list $other $gap]
    }
    if {[dict exists $chain_of $name] && [lsearch -exact $open_chains [dict get $chain_of $name]] >= 0
        && ($nearest_chained eq "" || $gap < [lindex $nearest_chained 1])} {
      set nearest_chained [list $other $gap]
    }
  }
  set neighbour [lindex $nearest_clocked 0]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]

  set previous [lindex $nearest_chained 0]
  set previous_name [plain_name $previous]
  set chain [dict get $chain_of $previous_name]
  set flops [dict get $chains $chain]
  set position [lsearch -exact $flops $previous_name]
  set next [named_inst [lindex $flops [expr {$position + 1}]]]
  set link [chain_link $previous $next]
  $link disconnect
  $link connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  lappend scan_links [list $previous [$inst findITerm SI]] [list $inst $link]
  dict set chains $chain [linsert $flops [expr {$position + 1}] [plain_name $inst]]
  dict set chain_of [plain_name $inst] $chain
  puts "eco: [plain_name $inst] on [[[$inst findITerm CLK] getNet] getName], chain $chain after $previous_name"
}

# Balance can send a register to a chain whose strip lies across the die. A buffer beside the
# driver then carries the long link, which keeps its slew in limits and its wire off the
# driver's functional net.
set scan_buffer_master BUFx4_ASAP7_75t_L
set scan_link_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set scan_buffers {}
foreach scan_link $scan_links {
  lassign $scan_link driver sink
  if {[distance [centre $driver] [centre [$sink getInst]]] <= $scan_link_limit} {
    continue
  }
  set index [llength $scan_buffers]
  set buffer [new_inst eco_contested_scan_$index $scan_buffer_master]
  set net [patch_net eco_contested_net_scan_$index]
  [$buffer findITerm A] connect [$sink getNet]
  $sink disconnect
  $sink connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend scan_buffers $buffer
  puts "eco: scan buffer $index from [plain_name $driver] to [plain_name [$sink getInst]]"
}
set new_cells [concat $new_cells $scan_buffers]

detailed_placement
check_placement
release_cells $held

set moves [open $reports/eco_cells.txt w]
foreach inst [concat $new_cells $new_flops] {
  lassign [$inst getLocation] x y
  puts $moves [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $moves

# Routing of the nets whose pins changed
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# Chains with the new registers, wire length as the stitch step counts it
set report [open $layout_dir/scan_chains.txt w]
dict for {chain flops} $chains {
  set wire 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set wire [expr {$wire + [distance [[named_inst $from] getLocation] [[named_inst $to] getLocation]]}]
  }
  set wire [format %.0f [microns $wire]]
  puts $report "chain $chain [dict get $chain_clocks $chain] [llength $flops] scan_in\[$chain\] scan_out\[$chain\] $wire um"
  foreach flop $flops {
    puts $report "  $flop"
  }
}
close $report

finish_eco_stage eco $before [list cells_added [expr {[llength $new_cells] + [llength $new_flops]}] \
  cells_removed [llength $patch_removed] router_violations $violations]

# The stage fails on any slew, capacitance or fanout violation in the extracted timing.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set summary [open $reports/eco_summary.txt a]
puts $summary "electrical_violations $electrical"
close $summary
if {$electrical > 0} {
  error "eco: $electrical slew, capacitance or fanout violations, see $reports/finish_electrical.rpt"
}
