source flow/setup.tcl
set from 5_vt
if {[info exists ::env(FINAL_FROM)]} {
  set from $::env(FINAL_FROM)
}
read_db $out/$from.odb

# fillers in every threshold voltage, so that each gap takes its neighbors' implant; no decaps after routing,
# because their metal can break spacing to the wires
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# the hand-off netlist leaves out fillers and taps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final_logic.v
