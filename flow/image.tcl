source flow/setup.tcl
read_db $out/4_place.odb

# cells, macros and pins; the supply straps would hide them
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/4_place.png
