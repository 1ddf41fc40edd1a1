kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
# gray pointer buses and every other crossing
max_delay_ns = 0.6

# clocks by mode; CAPTURE is the stuck-at capture of the scan test (tclk at every root, scan_en low), optional
# because release 1.0 has no such mode and the capture ECO adds it
[[timing.clock]]
name = ["cdclk_a"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cdclk_b"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["pln_clk"]
modes = ["FUNC_HI"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pln_clk"]
modes = ["FUNC_LO"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["fclk"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["rclk"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["tclk", "pln_clk"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["tclk", "pln_clk"]
modes = ["CAPTURE"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface and mode
[[timing.port]]
name = ["fab_*"]
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["pln_*"]
modes = ["FUNC_HI"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["pln_*"]
modes = ["FUNC_LO"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["reg_*"]
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 2.250]
output_ns = [0.0, 2.250]

[[timing.port]]
name = ["pt_*"]
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["CAPTURE"]
optional = true
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.5

# throughput of 4 pixels per core cycle, from the workload run
[[goal]]
figure = "expand_px_per_lane_kcycle"
value = "bench_expand_px_per_kcycle / bench_lanes"
min = 980

[[goal]]
figure = "compress_px_per_lane_kcycle"
value = "bench_compress_px_per_kcycle / bench_lanes"
min = 980

# outline at RTL freeze: 190.674 um by 228.420 um, 52% utilization at the floorplan, long sides west and east
[[goal]]
figure = "die_area_um2"
max = 43554
