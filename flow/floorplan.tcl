# Floorplan: outline, SRAM bands, pins, taps and the scan flop swap

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
file mkdir $layout_dir/reports

read_libraries
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Lanes
set window_srams [srams_of_role $window_sram_pattern]
set pt_srams [srams_of_role $pt_sram_pattern]
set lanes [llength $window_srams]
if {$lanes == 0 || [llength $pt_srams] != $lanes} {
  error "found $lanes window SRAMs and [llength $pt_srams] pT SRAMs"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {[lane_of [lindex $window_srams $lane]] != $lane || [lane_of [lindex $pt_srams $lane]] != $lane} {
    error "SRAM lane numbers are not 0 to [expr {$lanes - 1}]"
  }
}

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $scan_flop_pattern [$master getName] -> vt]} {
    set master [$db findMaster [format $scan_flop_master $vt]]
    incr scan_flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die width solves (w - 2m)(a w - 2m) = core area, then snaps to the die step.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {$die_step * round($die_width / $die_step)}]
set die_height [expr {round(1000.0 * $a * $die_width) / 1000.0}]
set derived_die [format "%.3f x %.3f" $die_width $die_height]

# Since RTL freeze the outline is the frozen one, whatever the netlist gives.
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
}
set core_box [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $tracks_script

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set figures [list \
  "lanes $lanes" \
  "scan flops $scan_flop_count" \
  [format "cell area after scan swap %.1f um2" $cell_area] \
  [format "macro area %.1f um2" $macro_area] \
  [format "core area target %.1f um2" $core_target] \
  "die from this netlist $derived_die um" \
  [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]] \
  [format "core %.3f x %.3f um, %.1f um2, aspect %.4f" $core_width $core_height \
     [expr {$core_width * $core_height}] [expr {$core_height / $core_width}]] \
  [format "starting utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]]

# SRAM bands
# Lanes 2p and 2p+1 face each other pin side to pin side (MY, then R0) across one shared channel.
# An odd last lane stands alone, R0, flush with the east edge, its pins facing west.
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set units {}
for {set lane 0} {$lane + 1 < $lanes} {incr lane 2} {
  lappend units [list $lane [expr {2.0 * $sram_width + $sram_pair_channel}]]
}
if {$lanes % 2} {
  lappend units [list [expr {$lanes - 1}] $sram_width]
}
set band_width 0.0
foreach unit $units {
  set band_width [expr {$band_width + [lindex $unit 1]}]
}
set spare [expr {$core_width - $band_width}]
set least_gap [expr {$lanes % 2 ? $sram_min_channel : 0.0}]
set gap [expr {[llength $units] > 1 ? $spare / ([llength $units] - 1) : 0.0}]
lappend figures [format "SRAM band %.2f um of %.2f um, gap between lane groups %.2f um" $band_width $core_width $gap]
if {$spare < 0 || $gap < $least_gap} {
  error [format "SRAM band of %d lanes needs %.2f um plus %.2f um of channel, core is %.2f um wide" \
    $lanes $band_width $least_gap $core_width]
}

proc snap_to_site {x} {
  global core_llx site_width
  return [expr {$core_llx + $site_width * floor(($x - $core_llx) / $site_width + 1e-6)}]
}

set north_y [expr {$core_lly + $sram_y_step * floor(($core_height - $sram_height) / $sram_y_step)}]
set south_y $core_lly
set x $core_llx
set sram_x {}
set sram_orient {}
foreach unit $units {
  lassign $unit lane width
  if {$lane + 1 < $lanes} {
    dict set sram_x $lane [snap_to_site $x]
    dict set sram_orient $lane MY
    dict set sram_x [expr {$lane + 1}] [snap_to_site [expr {$x + $sram_width + $sram_pair_channel}]]
    dict set sram_orient [expr {$lane + 1}] R0
  } else {
    dict set sram_x $lane [snap_to_site [expr {min($x, $core_urx - $sram_width)}]]
    dict set sram_orient $lane R0
  }
  set x [expr {$x + $width + $gap}]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach inst [list [lindex $window_srams $lane] [lindex $pt_srams $lane]] y [list $north_y $south_y] {
    place_macro -macro_name [$inst getName] -location [list [dict get $sram_x $lane] $y] \
      -orientation [dict get $sram_orient $lane] -exact
    $inst setPlacementStatus FIRM
  }
}

# Pin side of each SRAM and the free width in front of it
set macros [concat $window_srams $pt_srams]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm addr_in[0]] getBBox]
  set pins_west [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])}]
  set free [expr {$pins_west ? [microns [$box xMin]] - $core_llx : $core_urx - [microns [$box xMax]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$pins_west && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [microns [expr {[$box xMin] - [$other_box xMax]}]])}]
    } elseif {!$pins_west && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [microns [expr {[$other_box xMin] - [$box xMax]}]])}]
    }
  }
  set line [format "%-48s %-3s at %8.3f %8.3f  pins %s  channel %.2f um" [string map {\\ {}} [$inst getName]] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [expr {$pins_west ? "west" : "east"}] $free]
  lappend figures $line
  if {$free < $sram_min_channel} {
    error "SRAM pins face a channel under $sram_min_channel um: $line"
  }
}

# Taps
# Rows within the halo of an SRAM are cut, which is the placement keep-out around it.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Pins
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set plain [string map {\\ {}} $name]
    if {$plain eq $base} {
      return [list $name]
    }
    if {[string first "$base\[" $plain] == 0 && [regexp {\[([0-9]+)\]$} $plain -> index]} {
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc place_pin_run {ports edge layers start step} {
  global die_width die_height
  set count 0
  foreach port $ports {
    set position [expr {$start + $count * $step}]
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr count
  }
}

# West: segment k enters at the height of row k of the array, north to south
set segment_ports [concat [port_bits seg_valid] [port_bits seg_sector] [port_bits seg_data]]
set array_top [expr {$north_y - $sram_halo_y}]
set array_bottom [expr {$south_y + $sram_height + $sram_halo_y}]
set west_step [expr {($array_bottom - $array_top) / [llength $segment_ports]}]
place_pin_run $segment_ports west $west_pin_layers [expr {$array_top + $west_step / 2}] $west_step

# North: candidate j above lane j's window SRAM, candidates beyond the lanes at the east end
set candidate_bits [port_bits cand_data]
set candidate_count [expr {[llength $candidate_bits] / 32}]
set group_width [expr {32 * $north_pin_pitch}]
set x_limit $core_urx
for {set j [expr {$candidate_count - 1}]} {$j >= 0} {incr j -1} {
  if {$j < $lanes} {
    set center [expr {[dict get $sram_x $j] + $sram_width / 2}]
  } else {
    set center $core_urx
  }
  set start [expr {min($center - $group_width / 2, $x_limit - $group_width)}]
  if {$start < $core_llx} {
    error "candidate pins do not fit on the north edge"
  }
  place_pin_run [lrange $candidate_bits [expr {32 * $j}] [expr {32 * $j + 31}]] north $north_pin_layers \
    [expr {$start + $north_pin_pitch / 2}] $north_pin_pitch
  set x_limit [expr {$start - $north_pin_pitch}]
}

# East: output registers stand beside the pT SRAM band
set output_ports [concat [port_bits out_valid] [port_bits out_sector] [port_bits out_data]]
place_pin_run $output_ports east $east_pin_layers [expr {$core_lly + $east_pin_pitch / 2}] $east_pin_pitch

# South: AXI west of the clocks, scan east of them
set middle [expr {$die_width / 2}]
set center_ports [list [lindex $reset_ports 0] [lindex $clock_ports 0] [lindex $clock_ports 1] [lindex $reset_ports 1]]
place_pin_run $center_ports south $south_pin_layers [expr {$middle - 1.5 * $south_pin_pitch * 2}] [expr {2 * $south_pin_pitch}]

set axi_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axi_* $name] && [lsearch $center_ports $name] < 0} {
    lappend axi_ports $name
  }
}
set axi_ports [lsort -dictionary $axi_ports]
set axi_start [expr {$middle - 4 * $south_pin_pitch - [llength $axi_ports] * $south_pin_pitch}]
place_pin_run $axi_ports south $south_pin_layers $axi_start $south_pin_pitch

set scan_ports [list test_mode $scan_enable_port]
foreach in [port_bits scan_in] out [port_bits scan_out] {
  lappend scan_ports $in $out
}
set scan_start [expr {$middle + 4 * $south_pin_pitch}]
set scan_step [expr {max($south_pin_pitch, ($core_urx - 2.0 - $scan_start) / [llength $scan_ports])}]
place_pin_run $scan_ports south $south_pin_layers $scan_start $scan_step

# Every port must have been given a place above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Scan flops
source [file dirname [info script]]/scan_swap.tcl

set report [open $layout_dir/reports/floorplan.txt w]
foreach line $figures {
  puts $line
  puts $report $line
}
close $report
write_stage floorplan
