# FUNC_HI with scan_en left free, so that placement also repairs hold on the shift paths
set_case_analysis 0 [get_ports scan_mode]

set core_clock cdclk_a
set side_clock cdclk_b
set core_period 1000
set core_setup_uncertainty 30
set plane_budget 400

# the b side's gate is off while cdclk_a is selected; the timer cannot carry its enable through the gate's latch
set_case_analysis 0 [get_pins u_clock_mux.u_b_gate/GCLK]

source constraints/functional.sdc
