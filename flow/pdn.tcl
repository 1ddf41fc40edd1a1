source flow/setup.tcl
read_db $out/2_floorplan.odb

source flow/pdn_grid.tcl

pdngen

# every macro must reach the grid
set unreached {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend unreached [$inst getName]
    }
  }
}
if {[llength $unreached]} {
  error "pdn: macros without a supply: $unreached"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
