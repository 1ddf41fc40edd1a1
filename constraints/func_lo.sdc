# cdclk_b drives the core tree, cdclk_a only its own select flops
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set core_clock cdclk_b
set side_clock cdclk_a
set core_period 1600
set core_setup_uncertainty 48
set plane_budget 640

# the a side's gate is off while cdclk_b is selected; the timer cannot carry its enable through the gate's latch
set_case_analysis 0 [get_pins u_clock_mux.u_a_gate/GCLK]

source constraints/functional.sdc
