# cdclk_a drives the core tree, cdclk_b only its own select flops
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set core_clock cdclk_a
set side_clock cdclk_b
set core_period 1000
set core_setup_uncertainty 30
set plane_budget 400

# the b side's gate is off while cdclk_a is selected; the timer cannot carry its enable through the gate's latch
set_case_analysis 0 [get_pins u_clock_mux.u_b_gate/GCLK]

source constraints/functional.sdc
