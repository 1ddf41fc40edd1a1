# a copy of the placed database with one line-history macro turned and the plane's valid pin on the south edge,
# which check_floorplan.tcl must reject
source flow/setup.tcl
read_db $out/4_place.odb

set block [ord::get_db_block]

set bank [$block findInst {u_fetch.u_line_history.g_bank\[0\].u_bank.u_macro}]
if {$bank eq "NULL"} {
  error "check_floorplan_fault: line-history bank 0 not found"
}
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus FIRM

set pin [$block findBTerm pln_valid]
if {$pin eq "NULL"} {
  error "check_floorplan_fault: port pln_valid not found"
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bpin [$pin getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $height}] [expr {[$die yMin] + $width}]
  }
}

write_db $out/4_place_fault.odb
