# Picture of the placed layout, read from DEF

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# Cells, macros and pins; the supply grid would cover them
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
