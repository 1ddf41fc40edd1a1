source flow/setup.tcl
source flow/floorplan_settings.tcl
read_db $out/5_2_grt.odb
if {![grt::have_routes]} {
  error "route: 5_2_grt.odb holds no global routes"
}

# on the global routes' layers; the DRC report is written every fifth pass
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
file mkdir $out/reports
detailed_route -output_drc $out/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/reports/5_route_antennas.txt

write_db $out/5_route.odb
