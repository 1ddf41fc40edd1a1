# core clock and the select flops of both sides
create_clock -name cdclk_a -period 1000 [get_ports cdclk_a]
create_clock -name cdclk_b -period 1600 [get_ports cdclk_b]
set_clock_uncertainty -setup 30 [get_clocks cdclk_a]
set_clock_uncertainty -setup 48 [get_clocks cdclk_b]
set_clock_uncertainty -hold 8 [get_clocks {cdclk_a cdclk_b}]

# pulse width at the mux output
set_min_pulse_width -high [expr {0.45 * $core_period}] [get_pins u_clock_mux.u_root/Y]
set_min_pulse_width -low [expr {0.45 * $core_period}] [get_pins u_clock_mux.u_root/Y]

# plane clock, the core root forwarded through u_pln_clk_buffer
create_generated_clock -name pln_clk -source [get_pins u_clock_mux.u_root/Y] -master_clock $core_clock -divide_by 1 [get_ports pln_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks pln_clk]
set_clock_uncertainty -hold 8 [get_clocks pln_clk]

# fabric clock
create_clock -name fclk -period 1250 [get_ports fclk]
set_clock_uncertainty -setup 38 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# register clock
create_clock -name rclk -period 5000 [get_ports rclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# fabric ports
set fabric_inputs [get_ports -filter "direction == input" {fab_rd_* fab_wr_* fab_snp_*}]
set fabric_outputs [get_ports -filter "direction == output" {fab_rd_* fab_wr_* fab_snp_*}]
set fabric_clock [at_mean_arrival fclk]
set_input_delay -max 690 {*}$fabric_clock $fabric_inputs
set_input_delay -min 0 {*}$fabric_clock $fabric_inputs
set_output_delay -max 690 {*}$fabric_clock $fabric_outputs
set_output_delay -min 0 {*}$fabric_clock $fabric_outputs

# pass-through
set pass_clock [at_mean_arrival fclk]
set_input_delay -max 560 {*}$pass_clock [get_ports pt_in*]
set_input_delay -min 0 {*}$pass_clock [get_ports pt_in*]
set_output_delay -max 560 {*}$pass_clock [get_ports pt_out*]
set_output_delay -min 0 {*}$pass_clock [get_ports pt_out*]

# plane port, counted from pln_clk at its pin
set plane_outputs [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
set_input_delay -max $plane_budget -clock pln_clk [get_ports pln_ready]
set_input_delay -min 0 -clock pln_clk [get_ports pln_ready]
set_output_delay -max $plane_budget -clock pln_clk $plane_outputs
set_output_delay -min 0 -clock pln_clk $plane_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_clock [at_mean_arrival rclk]
set_input_delay -max 2250 {*}$register_clock $register_inputs
set_input_delay -min 0 {*}$register_clock $register_inputs
set_output_delay -max 2250 {*}$register_clock $register_outputs
set_output_delay -min 0 {*}$register_clock $register_outputs

# raw resets assert asynchronously and are released through the reset synchronizers, so only the wire to those is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n reg_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n reg_rst_n}]

# core and fabric clocks: gray pointers, toggles and reset synchronizers, bounded for skew with no hold relation
set_max_delay 600 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks $core_clock]
set_max_delay 600 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks fclk]

# register clock and the core: configuration toggle, counter handshakes and reset synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks $core_clock]
set_max_delay 600 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks rclk]

# register and fabric clocks: snoop count handshake and reset synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks fclk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks rclk]

# clock select: synchronized into the idle side, and each side's enable into the other
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks $side_clock]
set_max_delay 600 -ignore_clock_latency -from [get_clocks $side_clock] -to [get_clocks rclk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $side_clock]
set_max_delay 600 -ignore_clock_latency -from [get_clocks $side_clock] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks $side_clock]
set_false_path -hold -from [get_clocks $side_clock] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $side_clock]
set_false_path -hold -from [get_clocks $side_clock] -to [get_clocks $core_clock]

# derates, 10% on the typical-only macro views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
