{
 "top": "mynah_fbc",
 "files": [
  "rtl/fbc_pkg.sv",
  "rtl/fbc_clock_buffer.sv",
  "rtl/fbc_clock_gate.sv",
  "rtl/fbc_clock_mux.sv",
  "rtl/fbc_clock_test_mux.sv",
  "rtl/fbc_compressor.sv",
  "rtl/fbc_decompressor.sv",
  "rtl/fbc_fabric_if.sv",
  "rtl/fbc_fetch.sv",
  "rtl/fbc_passthrough.sv",
  "rtl/fbc_regs.sv",
  "rtl/fbc_reset_sync.sv",
  "rtl/fbc_segment_table.sv",
  "rtl/fbc_snoop.sv",
  "rtl/fbc_sram_128x64.sv",
  "rtl/fbc_sram_256x128.sv",
  "rtl/fbc_sram_256x64.sv",
  "rtl/fbc_sync.sv",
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
   "period_ns": null,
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
   "tb/mynah_fbc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload"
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