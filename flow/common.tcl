# Procedures shared by the layout stages

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_timing_setup {} {
  global PERIOD SIGNOFF_MODE
  set PERIOD $::env(PERIOD)
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  }
  read_sdc $::env(SDC_FILE)
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lane number from the instance path, such as gen_lane[3].u_window_lookup.u_sram.u_macro
proc lane_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
    error "no lane number in SRAM instance $name"
  }
  return $lane
}

# SRAM instances of one role, ordered by lane
proc srams_of_role {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [list [lane_of $inst] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc write_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}
