include = "signoff/mynah_fbc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "FUNC_HI"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "reg_rst_n"]
reason = "raw resets, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_fab_reset.stage2", "u_reg_reset.stage2"]
reason = "each domain's synchronized reset, seen by the other domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clk_select_b", "u_clock_mux.a_on", "u_clock_mux.b_on"]
reason = "clock select into each side of the mux, and each side's enable into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_if.*_gray"]
reason = "Gray pointers of the request FIFO, the return buffer and the write FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_snoop.u_fifo.*_gray", "u_snoop.u_fifo.read_pointer[3]", "u_snoop.u_fifo.write_pointer[3]"]
reason = "Gray pointers of the snoop line FIFO; synthesis merges each top Gray bit with the binary pointer's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_fetch.u_config.cfg_ack", "u_fetch.snp_cfg_req", "u_snoop.ack_toggle", "u_regs.*_stat_req", "u_regs.*_stat_ack", "u_fabric_if.restart_request", "u_fabric_if.restart_ack"]
reason = "toggles of the configuration, snoop mapper, counter and restart handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_*", "u_regs.*_snapshot", "u_fetch.snp_cfg_*"]
reason = "configuration, snoop mapper settings and counter snapshots, held until the handshake toggle has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_if.g_request_entry[*].stored_addr", "u_fabric_if.u_write_path.g_entry[*].stored_*", "u_snoop.u_fifo.*_store", "u_snoop.u_fifo.entry_*"]
reason = "FIFO words, read and compared only behind the synchronized write pointer"
