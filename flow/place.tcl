source flow/setup.tcl
read_corners {ss ff}
read_db $out/4_1_global.odb
read_sdc flow/mynah_fbc.sdc
set_wire_estimates
set_dont_use $dont_use
estimate_parasitics -placement

# a buffer at every port; buffer_ports passes over scan_mode, which the flow holds by case analysis
buffer_ports -inputs -outputs
set scan_mode_loads [get_pins -of_objects [get_nets scan_mode] -filter "direction == input"]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -load_pins $scan_mode_loads -buffer_name scan_mode_buffer -net_name scan_mode_buffered
source flow/scan_enable.tcl

# electrical repair, then setup at the slow corner
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_utilization 75
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $out/4_place.odb
report_design_area
