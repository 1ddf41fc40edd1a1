source flow/setup.tcl
source flow/floorplan_settings.tcl
read_corners {ss ff}
read_db $out/5_cts_slew.odb
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $dont_use

# M1 carries the cells' pins and rails only; clocks stay on M4 and above, as the tree was estimated
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25

file mkdir $out/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_1_grt_congestion.rpt -allow_congestion -verbose
report_wire_length -global_route -summary

# timing with the routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

write_db $out/5_1_grt.odb
