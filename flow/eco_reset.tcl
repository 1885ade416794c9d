# Functional ECO on a routed database: one reset synchronizer per pin, two plain flops on s_axi_aclk
#
# The s_axi_aclk synchronizers keep their cells and change only wires. The first stage's D leaves
# its tie cell for the net of the reset pin that reaches its clear, and both stages' clears are
# tied off: the first stage's to the tie cell that its D leaves, the second stage's to the tie net
# of its own set pin. The clk synchronizer of the same pin then hands every load of its output to
# the s_axi_aclk one, and its cells, with the tie cells and hold buffers that fed only them, go.
# No cell is added or moved.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/eco_common.tcl
set round_in $env(ECO_IN)
set reports $layout_dir/reports
file mkdir $reports

open_eco_database $round_in/final.odb
set block [ord::get_db_block]

# Before
time_on_extracted_wires $reports/before.spef
set before [timing_figures]
puts "eco before: $before"

proc stage_inst {sync stage} {
  set name [string map {[ \\[ ] \\]} "$sync.release_stages\[$stage\]\$_DFF_PN0_"]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no register $sync stage $stage"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# A tie net is driven by a TIEHI cell and nothing else.
proc tie_high_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
    error "[$net getName] is not driven by a tie-high cell"
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# An instance whose outputs drive nothing goes, and so does each driver that it leaves without a
# load, back to a net that still has one. Only registers, buffers, inverters and tie cells may go.
proc remove_dead {inst} {
  set removed {}
  set outputs {}
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|BUF|INV|HB|TIEHI|TIELO)} $master]} {
    error "[$inst getName] ($master) would be left without a load"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        error "[$inst getName] still drives [$net getName]"
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName] $master
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "NULL"} {
      lappend removed {*}[remove_dead [$driver getInst]]
    }
  }
  return $removed
}

route_globally $reports/eco_congestion_before.rpt
global_route -start_incremental

# Each pin's s_axi_aclk synchronizer, and the clk one that gives it its loads
set synchronizers {
  rst_n          u_axi_core_reset_sync  u_core_reset_sync
  s_axi_aresetn  u_axi_reset_sync       u_core_axi_reset_sync
}
set reconnected {}
set removed_cells {}
set report [open $reports/eco_reconnections.txt w]
foreach {port sync retired} $synchronizers {
  set first [stage_inst $sync 0]
  set second [stage_inst $sync 1]
  set reset_net [pin_net $first RESETN]
  set second_reset_net [pin_net $second RESETN]
  set first_tie [tie_high_net [pin_net $first D]]
  set second_tie [tie_high_net [pin_net $second SETN]]

  reconnect $first D $reset_net
  reconnect $first RESETN $first_tie
  reconnect $second RESETN $second_tie
  foreach {inst pin net} [list $first D $reset_net $first RESETN $first_tie $second RESETN $second_tie] {
    puts $report [format "%s %s %s %s" $port [$inst getName] $pin [$net getName]]
  }
  lappend reconnected $first $second

  # loads of the retired output
  set output [pin_net $second QN]
  set retired_second [stage_inst $retired 1]
  foreach iterm [[pin_net $retired_second QN] getITerms] {
    if {[$iterm getInst] eq $retired_second} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    reconnect $inst $pin $output
    puts $report [format "%s %s %s %s" $port [$inst getName] $pin [$output getName]]
    lappend reconnected $inst
  }

  # cells left without a load
  set dead [remove_dead $retired_second]
  if {[llength [$second_reset_net getBTerms]] == 0 && [llength [$second_reset_net getITerms]] == 1} {
    lappend dead {*}[remove_dead [[$second_reset_net getFirstOutput] getInst]]
  }
  foreach {name master} $dead {
    puts $report [format "%s %s removed %s" $port $name $master]
    lappend removed_cells $name
  }
}
close $report
foreach {port sync retired} $synchronizers {
  if {![catch {stage_inst $retired 0}]} {
    error "$retired still has its first stage"
  }
}

# Routing of the nets whose pins changed
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

finish_eco_stage eco $before [list cells_reconnected [llength [lsort -unique $reconnected]] \
  cells_removed [llength $removed_cells] router_violations $violations]

# The stage fails on any slew, capacitance or fanout violation in the extracted timing.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set summary [open $reports/eco_summary.txt a]
puts $summary "electrical_violations $electrical"
close $summary
if {$electrical > 0} {
  error "eco: $electrical slew, capacitance or fanout violations, see $reports/finish_electrical.rpt"
}
