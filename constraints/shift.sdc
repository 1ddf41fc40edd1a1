# tclk reaches every root through the test muxes and the OR3
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_mode forces both side enables off; the timer cannot carry them through the gates' latches
set_case_analysis 0 [get_pins u_clock_mux.u_a_gate/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_b_gate/GCLK]

# the PLL clocks then reach only those gates, and the tester holds them low
set_case_analysis 0 [get_ports {cdclk_a cdclk_b}]

# the tester holds the resets released while it shifts
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n reg_rst_n}]

# test clock
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# plane clock, the core root forwarded through u_pln_clk_buffer
create_generated_clock -name pln_clk -source [get_pins u_clock_mux.u_root/Y] -master_clock tclk -divide_by 1 [get_ports pln_clk]
set_clock_uncertainty -setup 300 [get_clocks pln_clk]
set_clock_uncertainty -hold 8 [get_clocks pln_clk]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port against tclk by interface, the plane's against pln_clk
set test_inputs [concat \
  [get_ports -filter "direction == input" {fab_rd_* fab_wr_* fab_snp_*}] \
  [get_ports {reg_req reg_write reg_addr* reg_wdata*}] \
  [get_ports pt_in*] \
  [get_ports scan_in*]]
set test_outputs [concat \
  [get_ports -filter "direction == output" {fab_rd_* fab_wr_* fab_snp_*}] \
  [get_ports {reg_ack reg_rdata*}] \
  [get_ports pt_out*] \
  [get_ports scan_out*]]
set test_clock [at_mean_arrival tclk]
set_input_delay -max 4000 {*}$test_clock $test_inputs
set_input_delay -min 0 {*}$test_clock $test_inputs
set_output_delay -max 4000 {*}$test_clock $test_outputs
set_output_delay -min 0 {*}$test_clock $test_outputs

set plane_outputs [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
set_input_delay -max 4000 -clock pln_clk [get_ports pln_ready]
set_input_delay -min 0 -clock pln_clk [get_ports pln_ready]
set_output_delay -max 4000 -clock pln_clk $plane_outputs
set_output_delay -min 0 -clock pln_clk $plane_outputs

# derates, 10% on the typical-only macro views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
