{
 "top": "mynah_fbc",
 "files": [
  "rtl/fbc_pkg.sv",
  "rtl/fbc_clock_buffer.sv",
  "rtl/fbc_clock_gate.sv",
  "rtl/fbc_clock_mux.sv",
  "rtl/fbc_clock_test_mux.sv",
  "rtl/fbc_compressor.sv",
  "rtl/fbc_counter.sv",
  "rtl/fbc_decompressor.sv",
  "rtl/fbc_fabric_if.sv",
  "rtl/fbc_fabric_pointer_sync.sv",
  "rtl/fbc_fetch.sv",
  "rtl/fbc_fetch_address.sv",
  "rtl/fbc_fetch_config.sv",
  "rtl/fbc_fetch_updates.sv",
  "rtl/fbc_line_history.sv",
  "rtl/fbc_passthrough.sv",
  "rtl/fbc_plane_out.sv",
  "rtl/fbc_regs.sv",
  "rtl/fbc_reset_sync.sv",
  "rtl/fbc_return_buffer.sv",
  "rtl/fbc_segment_table.sv",
  "rtl/fbc_segment_table_map.sv",
  "rtl/fbc_snoop.sv",
  "rtl/fbc_snoop_fifo.sv",
  "rtl/fbc_snoop_reciprocal.sv",
  "rtl/fbc_sram_128x64.sv",
  "rtl/fbc_sram_256x128.sv",
  "rtl/fbc_sram_256x64.sv",
  "rtl/fbc_sync.sv",
  "rtl/fbc_write_path.sv",
  "rtl/mynah_fbc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "cdclk_a",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cdclk_b",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "fclk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "rclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "tclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mynah_fbc_tb",
  "files": [
   "tb/tb_pkg.sv",
   "tb/tb_clocks.sv",
   "tb/tb_fabric.sv",
   "tb/tb_snoop_source.sv",
   "tb/tb_plane_sink.sv",
   "tb/tb_register_driver.sv",
   "tb/tb_passthrough.sv",
   "tb/tb_handshake_checker.sv",
   "tb/mynah_fbc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 28,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=snoop_refetch +seed=2",
   "+test=snoop_fifo +seed=3",
   "+test=snoop_stream +seed=4",
   "+test=uncompressible +seed=5",
   "+test=page_flip +seed=6",
   "+test=reset_core +seed=7",
   "+test=reset_fab +seed=8",
   "+test=reset_reg +seed=9",
   "+test=clock_switch +seed=10",
   "+test=odd_widths +seed=11",
   "+test=registers +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/fbc_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func_hi.sdc"
  ]
 },
 "goal": {
  "figure": "expand_px_per_lane_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
