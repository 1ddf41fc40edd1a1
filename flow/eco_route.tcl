source flow/setup.tcl
source flow/floorplan_settings.tcl
read_db $out/5_eco_shift.odb
if {![grt::have_routes]} {
  error "eco_route: 5_eco_shift.odb holds no global routes"
}
set block [ord::get_db_block]

# Every signal wire goes, and the router starts again from the guides: the routed database's own for the nets that
# the ECO left alone and the incremental global route's for those it changed. Routing only the changed nets among
# the old wires (flow/eco.tcl with ROUTE=1) grew past 44 GB a quarter of the way through its first pass on this
# block (run eco_3).
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets removed"

set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
file mkdir $out/reports
detailed_route -output_drc $out/reports/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/reports/5_eco_antennas.txt

write_db $out/5_eco.odb
