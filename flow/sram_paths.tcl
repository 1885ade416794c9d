# Stages of the SRAM's read and write paths at TT on extracted wires, for the SRAM corner model
# (flow/sram_model.py): the worst path to every endpoint that an SRAM clock pin launches, and
# the worst path to every SRAM input, each stage with its input slew and load.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

read_corner_libraries {tt}
read_db $env(MODEL_DB)
read_tree_constraints
read_spef $env(MODEL_SPEF)

set srams [get_cells -filter "ref_name == $sram_master" *]
set clock_pins [get_pins -of_objects $srams -filter "name == $sram_clock_pin"]
set inputs [get_pins -of_objects $srams -filter "direction == input && name != $sram_clock_pin"]
puts "sram paths: [llength $srams] SRAMs, [llength $clock_pins] clock pins, [llength $inputs] inputs"
set fields {slew cap input_pins}
report_checks -path_delay max -corner tt -from $clock_pins -group_path_count 1000000 -endpoint_path_count 1 \
  -fields $fields -format full -digits 3 > $layout_dir/read.rpt
report_checks -path_delay max -corner tt -to $inputs -group_path_count 1000000 -endpoint_path_count 1 \
  -fields $fields -format full -digits 3 > $layout_dir/write.rpt
