# Power grid: rails, M5/M6 straps, SRAM grids and the M8/M9 mesh

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

read_libraries
read_db $layout_dir/floorplan.odb
set block [ord::get_db_block]

# Supply pins of every cell and SRAM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap {offset {}}} {
  if {$offset eq {}} {
    set offset [dict get $strap offset]
  }
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset $offset
}

# Core grid
# M7 carries no straps, so it stays free for signals. M6 and M8 run parallel, so the mesh is
# reached from the M5 straps by stacked vias at each crossing, and every M8 strap lies in a gap
# between M6 straps to leave room for the via landings.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $array_m5
add_straps core M6 $array_m6
add_straps core M8 $mesh_m8
add_straps core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A stack across the full M8 width leaves 1.5 um tall M6 and M7 landings; M6 allows at most
# 0.64 um across its direction (M6.W.2), so each stack keeps to a few rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $mesh_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM grids, one a band
# The SRAMs draw about 4 mW each from their M4 rails, so their M5 straps are denser and their M6
# straps wider than the array's. Each band's M6 offset puts its straps on the array's M6 tracks.
set core_lly [microns [[$block getCoreArea] yMin]]
foreach band {north south} pattern [list $window_sram_pattern $pt_sram_pattern] {
  set names {}
  foreach inst [srams_of_role $pattern] {
    lappend names [regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]
    set band_y [microns [[$inst getBBox] yMin]]
  }
  set pitch [dict get $sram_m6 pitch]
  set offset [expr {fmod($core_lly + [dict get $array_m6 offset] - $band_y, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  define_pdn_grid -name sram_$band -voltage_domains CORE -macro -instances $names -halo {0 0 0 0}
  add_straps sram_$band M5 $sram_m5
  add_straps sram_$band M6 $sram_m6 $offset
  add_pdn_connect -grid sram_$band -layers {M4 M5}
  add_pdn_connect -grid sram_$band -layers {M5 M6}
  add_pdn_connect -grid sram_$band -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $mesh_stack_rows
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $layout_dir/reports/power_grid_$net.rpt
}
write_stage pdn
