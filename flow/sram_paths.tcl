# SRAM read and write paths at TT, SS and FF on extracted wires, for the SRAM corner model

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

set corners {tt ss ff}
read_corner_libraries $corners
read_db $env(MODEL_DB)
read_tree_constraints
foreach corner $corners {
  read_spef -corner $corner $env(MODEL_SPEF)
}

set srams [get_cells -filter "ref_name == $sram_master" *]
set clock_pins [get_pins -of_objects $srams -filter "name == $sram_clock_pin"]
set inputs [get_pins -of_objects $srams -filter "direction == input && name != $sram_clock_pin"]
puts "sram paths: [llength $srams] SRAMs, [llength $clock_pins] clock pins, [llength $inputs] inputs"
set fields {slew cap input_pins}
foreach corner $corners {
  report_checks -path_delay max -corner $corner -from $clock_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -fields $fields -format full -digits 3 > $layout_dir/read_$corner.rpt
  report_checks -path_delay max -corner $corner -to $inputs -group_path_count 1000000 \
    -endpoint_path_count 1 -fields $fields -format full -digits 3 > $layout_dir/write_$corner.rpt
}
