# the platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block pins on M8 and M9; M6 and M8 both run east-west, so sparse M7
# straps carry the supply between them
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 16.2 -offset 4.0

# dense M8 and M9 straps cost no routing, and each bump pad covers three or four straps of its net each way
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.1 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.1 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants the V6 and V8 cuts further apart than pdngen puts them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# return-buffer and segment-state macros get their own M5 straps across the M4 rails and M7 straps up to M8
# M6 is left to the core's straps, because the buses that cross these macros run on it
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.16
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

# line-history macros: the pass-through crosses them on M5 and M7, so their M4 rails reach only the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
