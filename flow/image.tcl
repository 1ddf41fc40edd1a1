# usage: STAGE=4_place openroad -exit flow/image.tcl
source flow/setup.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb

# cells, macros and pins; the supply straps would hide them
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$stage.png
