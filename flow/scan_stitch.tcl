# Scan chains stitched by location after the first global placement

# Clock port behind a register, through clock gates and buffers
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![dict exists $clock_roots $net]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      dict set clock_roots $net [string map {\\ {}} [[lindex $ports 0] getName]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock of [$driver getName] passes [[$inst getMaster] getName], which is no buffer or clock gate"
    }
  }
  dict set clock_roots $start [dict get $clock_roots $net]
  return [dict get $clock_roots $net]
}

proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

# Serpentine: north along the west half of the strip, back south along its east half
proc serpentine {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[flop_y $b] - [flop_y $a]}}}} [lrange $by_x $half end]]
  return [concat $up $down]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set clock_roots {}
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# Chains of each clock, in strips of equal count from west to east
set chains {}
dict for {clock count} $scan_chains_per_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend chains [list $clock [serpentine [lrange $flops $first $last]]]
  }
  dict unset flops_by_clock $clock
}
if {[dict size $flops_by_clock] > 0} {
  error "scan flops on clocks without chains: [dict keys $flops_by_clock]"
}

# Scan ports in order along the south edge
set scan_inputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [string map {\\ {}} [$port getName]] -> index]} {
    lappend scan_inputs [list $index [lindex [$port getFirstPinLocation] 1]]
  }
}
if {[llength $scan_inputs] != [llength $chains]} {
  error "[llength $chains] chains for [llength $scan_inputs] scan inputs"
}
set scan_inputs [lsort -integer -index 1 $scan_inputs]
set chains [lsort -command {apply {{a b} {expr {[flop_x [lindex $a 1 0]] - [flop_x [lindex $b 1 0]]}}}} $chains]

# Stitch: scan_in[k] to the first SI, each QN to the next SI, the last QN to scan_out[k]
set chain_report [open $scan_chain_file w]
foreach chain $chains input $scan_inputs {
  lassign $chain clock flops
  set index [lindex $input 0]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set scan_in_pin [$flop findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port was tied low in the netlist: the tie cell goes once it drives nothing else.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set wire 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr wire [expr {abs([flop_x $to] - [flop_x $from]) + abs([flop_y $to] - [flop_y $from])}]
  }
  set wire [format %.0f [microns $wire]]
  puts $chain_report "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\] $wire um"
  foreach flop $flops {
    puts $chain_report "  [string map {\\ {}} [$flop getName]]"
  }
  puts "scan chain $index: $clock, [llength $flops] flops, $wire um between flops"
}
close $chain_report
