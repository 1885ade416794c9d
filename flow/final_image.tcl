# Picture of the routed layout, read from DEF, about 800 pixels along its longer side

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / $::env(IMAGE_PIXELS)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
