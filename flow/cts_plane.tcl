# usage: CORNER=ff openroad -exit flow/cts_plane.tcl; hold at the plane outputs, one corner a session
# pln_clk is generated at its port from the core root, and with several corners loaded its latency mixes them, so the
# two-corner repairs of flow/cts.tcl and flow/cts_shift.tcl leave the plane port out. Each corner is repaired here
# alone, with the plane outputs as the only endpoints.
source flow/setup.tcl
set corner $::env(CORNER)
set from [dict get {ff 5_cts ss 5_cts_plane_ff} $corner]
read_corners [list $corner]
read_db $out/$from.odb
set_wire_estimates
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set plane_outputs [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
report_checks -path_delay min -to $plane_outputs -digits 1

# Only the plane outputs are repaired. With one corner loaded the repair cannot see the other corner's setup, and a
# first run (cts_3) that repaired every endpoint at FF took core setup at SS from -6.3 to -73.7 ps.
set other_endpoints [all_registers -data_pins]
foreach macro_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
  lappend other_endpoints $macro_pin
}
set_false_path -hold -to $other_endpoints
set_false_path -hold -to [all_registers -clock_pins]
set other_outputs {}
foreach port [all_outputs] {
  if {![string match pln_* [get_full_name $port]]} {
    lappend other_outputs $port
  }
}
set_false_path -hold -to $other_outputs
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_utilization 75 -verbose
detailed_placement
check_placement -verbose
write_db $out/5_cts_plane_$corner.odb
report_checks -path_delay min -to $plane_outputs -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
