# usage: openroad -exit flow/power_straps.tcl > straps.txt; the die and the M8 and M9 supply straps, in dbu
source flow/setup.tcl
read_db $out/3_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
