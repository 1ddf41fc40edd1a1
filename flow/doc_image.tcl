# usage: openroad -exit flow/doc_image.tcl; the routed layout at the README's size, written to doc/images/routed.png
source flow/setup.tcl
read_db $out/6_final.odb

# cells, macros, pins and signal wires; the supply straps would hide them
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} doc/images/routed.png
