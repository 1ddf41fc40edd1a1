module mynah_fbc
  import fbc_pkg::*;
(
  // clocks and resets
  input  logic         cdclk_a,
  input  logic         cdclk_b,
  input  logic         fclk,
  input  logic         rclk,
  input  logic         tclk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         reg_rst_n,

  // fabric read requests and returns
  output logic         fab_rd_req_valid,
  input  logic         fab_rd_req_ready,
  output logic [39:7]  fab_rd_req_addr,
  output logic [4:0]   fab_rd_req_tag,
  input  logic         fab_rd_rsp_valid,
  output logic         fab_rd_rsp_ready,
  input  logic [4:0]   fab_rd_rsp_tag,
  input  logic [1:0]   fab_rd_rsp_beat,
  input  logic [255:0] fab_rd_rsp_data,

  // fabric writes and acknowledgments
  output logic         fab_wr_req_valid,
  input  logic         fab_wr_req_ready,
  output logic [39:5]  fab_wr_req_addr,
  output logic [255:0] fab_wr_req_data,
  output logic         fab_wr_req_last,
  input  logic         fab_wr_ack_valid,
  output logic         fab_wr_ack_ready,

  // fabric snoops
  input  logic         fab_snp_valid,
  output logic         fab_snp_ready,
  input  logic [39:6]  fab_snp_addr,

  // plane output
  output logic         pln_clk,
  output logic         pln_valid,
  input  logic         pln_ready,
  output logic [127:0] pln_data,
  output logic         pln_line_end,
  output logic         pln_frame_start,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // next pipe's return bus
  input  logic [279:0] pt_in,
  output logic [279:0] pt_out,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // clock roots
  logic core_clk;
  logic fab_clk;
  logic reg_clk;
  logic clk_select_b;
  logic clk_a_on;
  logic clk_b_on;

  fbc_clock_mux u_clock_mux (
    .clk_a     (cdclk_a),
    .clk_b     (cdclk_b),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .select_b  (clk_select_b),
    .clk_out   (core_clk),
    .a_on      (clk_a_on),
    .b_on      (clk_b_on)
  );

  fbc_clock_test_mux u_fclk_test_mux (
    .clk       (fclk),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (fab_clk)
  );

  fbc_clock_test_mux u_rclk_test_mux (
    .clk       (rclk),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk)
  );

  fbc_clock_buffer u_pln_clk_buffer (
    .clk     (core_clk),
    .clk_out (pln_clk)
  );

  // reset synchronizers, one a domain
  logic core_own_rst_n;
  logic fab_own_rst_n;
  logic reg_own_rst_n;

  fbc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_own_rst_n)
  );

  fbc_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_own_rst_n)
  );

  fbc_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_own_rst_n)
  );

  // every domain sees the other domains' resets, assertion and release synchronized
  logic fab_rst_at_core_n;
  logic reg_rst_at_core_n;
  logic core_rst_at_fab_n;
  logic reg_rst_at_fab_n;
  logic core_rst_at_reg_n;
  logic fab_rst_at_reg_n;

  fbc_sync #(.WIDTH(2)) u_core_peer_sync (
    .clk (core_clk),
    .d   ({fab_own_rst_n, reg_own_rst_n}),
    .q   ({fab_rst_at_core_n, reg_rst_at_core_n})
  );

  fbc_sync #(.WIDTH(2)) u_fab_peer_sync (
    .clk (fab_clk),
    .d   ({core_own_rst_n, reg_own_rst_n}),
    .q   ({core_rst_at_fab_n, reg_rst_at_fab_n})
  );

  fbc_sync #(.WIDTH(2)) u_reg_peer_sync (
    .clk (reg_clk),
    .d   ({core_own_rst_n, fab_own_rst_n}),
    .q   ({core_rst_at_reg_n, fab_rst_at_reg_n})
  );

  logic core_all_rst_n;
  logic fab_all_rst_n;
  logic reg_all_rst_n;
  logic clk_select_rst_n;

  assign core_all_rst_n = core_own_rst_n && fab_rst_at_core_n && reg_rst_at_core_n;
  assign fab_all_rst_n = fab_own_rst_n && core_rst_at_fab_n && reg_rst_at_fab_n;
  assign reg_all_rst_n = reg_own_rst_n && core_rst_at_reg_n && fab_rst_at_reg_n;

  // the clock select survives a reset of fewer than all three domains
  assign clk_select_rst_n = reg_own_rst_n || core_rst_at_reg_n || fab_rst_at_reg_n;

  // configuration, rclk to core
  logic         cfg_enable;
  logic [39:7]  cfg_base;
  logic [14:7]  cfg_stride;
  logic [12:0]  cfg_width;
  logic [11:0]  cfg_height;
  logic [39:9]  cfg_cbuf;
  logic         cfg_req;
  logic         cfg_ack;

  // frame configuration, core to fclk
  logic         snp_cfg_enable;
  logic [39:7]  snp_cfg_base;
  logic [14:7]  snp_cfg_stride;
  logic [11:0]  snp_cfg_height;
  logic         snp_cfg_req;
  logic         snp_cfg_ack;

  // counters
  logic [31:0]  frame_count;
  logic [31:0]  compressed_count;
  logic [31:0]  raw_count;
  logic [31:0]  snoop_count;

  // segment table
  logic         tbl_lk_valid;
  logic         tbl_lk_ready;
  logic [11:0]  tbl_lk_line;
  logic [3:0]   tbl_lk_seg;
  logic         tbl_lk_claim;
  logic         tbl_lk_watch;
  logic         tbl_watch_ok;
  logic         tbl_rsp_valid;
  logic [1:0]   tbl_rsp_state;
  logic         tbl_up_valid;
  logic         tbl_up_ready;
  logic [11:0]  tbl_up_line;
  logic [3:0]   tbl_up_seg;
  logic         tbl_up_fit;
  logic         tbl_sweep_start;
  logic         tbl_sweep_busy;

  // snoop line queue, fclk to core
  logic [7:0]   snq_valid;
  logic [95:0]  snq_line;
  logic         snq_head_valid;
  logic [11:0]  snq_head_line;
  logic [2:0]   snq_head_macro;
  logic [7:0]   snq_head_address;
  logic         snq_pop;

  // read requests and returns, core side
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [39:7]  rd_req_addr;
  logic         rb_valid;
  logic         rb_ready;
  logic [255:0] rb_data;
  logic         rb_last;

  // compressed writes, core side
  logic         cw_valid;
  logic         cw_ready;
  logic [39:5]  cw_addr;
  logic [255:0] cw_data;
  logic         cw_last;
  logic [7:0]   wr_ack_count;

  // decompressor
  logic                  dec_in_valid;
  logic                  dec_in_ready;
  logic [255:0]          dec_in_data;
  logic [3:0]            dec_in_index;
  logic                  dec_in_last;
  logic [6:0]            dec_in_groups;
  logic                  dec_out_valid;
  logic                  dec_out_ready;
  logic [LANES*32-1:0]   dec_out_resid;
  logic                  dec_out_last;
  logic                  dec_flush;

  // compressor
  logic                  cmp_valid;
  logic                  cmp_ready;
  logic [LANES*32-1:0]   cmp_pixels;
  logic [LANES*32-1:0]   cmp_above;
  logic                  cmp_first;
  logic                  cmp_last;
  logic [39:9]           cmp_slot;
  logic [11:0]           cmp_line;
  logic [3:0]            cmp_seg;
  logic                  cmp_res_valid;
  logic                  cmp_res_fit;
  logic [11:0]           cmp_res_line;
  logic [3:0]            cmp_res_seg;
  logic [4:0]            cmp_res_bursts;

  fbc_regs u_regs (
    .clk              (reg_clk),
    .rst_n            (reg_all_rst_n),
    .sw_rst_n         (reg_own_rst_n),
    .port_rst_n       (reg_own_rst_n),
    .select_rst_n     (clk_select_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_all_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_all_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .clk_select_b     (clk_select_b),
    .clk_a_on         (clk_a_on),
    .clk_b_on         (clk_b_on),
    .cfg_enable       (cfg_enable),
    .cfg_base         (cfg_base),
    .cfg_stride       (cfg_stride),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cbuf         (cfg_cbuf),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .frame_count      (frame_count),
    .compressed_count (compressed_count),
    .raw_count        (raw_count),
    .snoop_count      (snoop_count)
  );

  fbc_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (core_all_rst_n),
    .port_rst_n       (core_own_rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_base         (cfg_base),
    .cfg_stride       (cfg_stride),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cbuf         (cfg_cbuf),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .snp_cfg_enable   (snp_cfg_enable),
    .snp_cfg_base     (snp_cfg_base),
    .snp_cfg_stride   (snp_cfg_stride),
    .snp_cfg_height   (snp_cfg_height),
    .snp_cfg_req      (snp_cfg_req),
    .snp_cfg_ack      (snp_cfg_ack),
    .tbl_lk_valid     (tbl_lk_valid),
    .tbl_lk_ready     (tbl_lk_ready),
    .tbl_lk_line      (tbl_lk_line),
    .tbl_lk_seg       (tbl_lk_seg),
    .tbl_lk_claim     (tbl_lk_claim),
    .tbl_lk_watch     (tbl_lk_watch),
    .tbl_watch_ok     (tbl_watch_ok),
    .tbl_rsp_valid    (tbl_rsp_valid),
    .tbl_rsp_state    (tbl_rsp_state),
    .tbl_up_valid     (tbl_up_valid),
    .tbl_up_ready     (tbl_up_ready),
    .tbl_up_line      (tbl_up_line),
    .tbl_up_seg       (tbl_up_seg),
    .tbl_up_fit       (tbl_up_fit),
    .tbl_sweep_start  (tbl_sweep_start),
    .tbl_sweep_busy   (tbl_sweep_busy),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_data          (rb_data),
    .rb_last          (rb_last),
    .dec_in_valid     (dec_in_valid),
    .dec_in_ready     (dec_in_ready),
    .dec_in_data      (dec_in_data),
    .dec_in_index     (dec_in_index),
    .dec_in_last      (dec_in_last),
    .dec_in_groups    (dec_in_groups),
    .dec_out_valid    (dec_out_valid),
    .dec_out_ready    (dec_out_ready),
    .dec_out_resid    (dec_out_resid),
    .dec_out_last     (dec_out_last),
    .dec_flush        (dec_flush),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_pixels       (cmp_pixels),
    .cmp_above        (cmp_above),
    .cmp_first        (cmp_first),
    .cmp_last         (cmp_last),
    .cmp_slot         (cmp_slot),
    .cmp_line         (cmp_line),
    .cmp_seg          (cmp_seg),
    .cmp_res_valid    (cmp_res_valid),
    .cmp_res_fit      (cmp_res_fit),
    .cmp_res_line     (cmp_res_line),
    .cmp_res_seg      (cmp_res_seg),
    .cmp_res_bursts   (cmp_res_bursts),
    .wr_ack_count     (wr_ack_count),
    .pln_valid        (pln_valid),
    .pln_ready        (pln_ready),
    .pln_data         (pln_data),
    .pln_line_end     (pln_line_end),
    .pln_frame_start  (pln_frame_start),
    .frame_count      (frame_count),
    .compressed_count (compressed_count),
    .raw_count        (raw_count)
  );

  fbc_decompressor u_decompressor (
    .clk        (core_clk),
    .rst_n      (core_all_rst_n),
    .flush      (dec_flush),
    .scan_en    (scan_en),
    .in_valid   (dec_in_valid),
    .in_ready   (dec_in_ready),
    .in_data    (dec_in_data),
    .in_index   (dec_in_index),
    .in_last    (dec_in_last),
    .in_groups  (dec_in_groups),
    .out_valid  (dec_out_valid),
    .out_ready  (dec_out_ready),
    .out_resid  (dec_out_resid),
    .out_last   (dec_out_last)
  );

  fbc_compressor u_compressor (
    .clk         (core_clk),
    .rst_n       (core_all_rst_n),
    .scan_en     (scan_en),
    .in_valid    (cmp_valid),
    .in_ready    (cmp_ready),
    .in_pixels   (cmp_pixels),
    .in_above    (cmp_above),
    .in_first    (cmp_first),
    .in_last     (cmp_last),
    .in_slot     (cmp_slot),
    .in_line     (cmp_line),
    .in_seg      (cmp_seg),
    .wr_valid    (cw_valid),
    .wr_ready    (cw_ready),
    .wr_addr     (cw_addr),
    .wr_data     (cw_data),
    .wr_last     (cw_last),
    .res_valid   (cmp_res_valid),
    .res_fit     (cmp_res_fit),
    .res_line    (cmp_res_line),
    .res_seg     (cmp_res_seg),
    .res_bursts  (cmp_res_bursts)
  );

  fbc_segment_table u_segment_table (
    .clk              (core_clk),
    .rst_n            (core_all_rst_n),
    .scan_en          (scan_en),
    .lk_valid         (tbl_lk_valid),
    .lk_ready         (tbl_lk_ready),
    .lk_line          (tbl_lk_line),
    .lk_seg           (tbl_lk_seg),
    .lk_claim         (tbl_lk_claim),
    .lk_watch         (tbl_lk_watch),
    .watch_ok         (tbl_watch_ok),
    .rsp_valid        (tbl_rsp_valid),
    .rsp_state        (tbl_rsp_state),
    .up_valid         (tbl_up_valid),
    .up_ready         (tbl_up_ready),
    .up_line          (tbl_up_line),
    .up_seg           (tbl_up_seg),
    .up_fit           (tbl_up_fit),
    .sweep_start      (tbl_sweep_start),
    .sweep_busy       (tbl_sweep_busy),
    .snq_valid        (snq_valid),
    .snq_line         (snq_line),
    .snq_head_valid   (snq_head_valid),
    .snq_head_line    (snq_head_line),
    .snq_head_macro   (snq_head_macro),
    .snq_head_address (snq_head_address),
    .snq_pop          (snq_pop)
  );

  fbc_snoop u_snoop (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_all_rst_n),
    .fab_port_rst_n   (fab_own_rst_n),
    .clk              (core_clk),
    .rst_n            (core_all_rst_n),
    .scan_en          (scan_en),
    .fab_snp_valid    (fab_snp_valid),
    .fab_snp_ready    (fab_snp_ready),
    .fab_snp_addr     (fab_snp_addr),
    .cfg_enable       (snp_cfg_enable),
    .cfg_base         (snp_cfg_base),
    .cfg_stride       (snp_cfg_stride),
    .cfg_height       (snp_cfg_height),
    .cfg_req          (snp_cfg_req),
    .cfg_ack          (snp_cfg_ack),
    .snq_valid        (snq_valid),
    .snq_line         (snq_line),
    .snq_head_valid   (snq_head_valid),
    .snq_head_line    (snq_head_line),
    .snq_head_macro   (snq_head_macro),
    .snq_head_address (snq_head_address),
    .snq_pop          (snq_pop),
    .snoop_count      (snoop_count)
  );

  fbc_fabric_if u_fabric_if (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_all_rst_n),
    .fab_port_rst_n   (fab_own_rst_n),
    .clk              (core_clk),
    .rst_n            (core_all_rst_n),
    .scan_en          (scan_en),
    .fab_rd_req_valid (fab_rd_req_valid),
    .fab_rd_req_ready (fab_rd_req_ready),
    .fab_rd_req_addr  (fab_rd_req_addr),
    .fab_rd_req_tag   (fab_rd_req_tag),
    .fab_rd_rsp_valid (fab_rd_rsp_valid),
    .fab_rd_rsp_ready (fab_rd_rsp_ready),
    .fab_rd_rsp_tag   (fab_rd_rsp_tag),
    .fab_rd_rsp_beat  (fab_rd_rsp_beat),
    .fab_rd_rsp_data  (fab_rd_rsp_data),
    .fab_wr_req_valid (fab_wr_req_valid),
    .fab_wr_req_ready (fab_wr_req_ready),
    .fab_wr_req_addr  (fab_wr_req_addr),
    .fab_wr_req_data  (fab_wr_req_data),
    .fab_wr_req_last  (fab_wr_req_last),
    .fab_wr_ack_valid (fab_wr_ack_valid),
    .fab_wr_ack_ready (fab_wr_ack_ready),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_data          (rb_data),
    .rb_last          (rb_last),
    .wr_valid         (cw_valid),
    .wr_ready         (cw_ready),
    .wr_addr          (cw_addr),
    .wr_data          (cw_data),
    .wr_last          (cw_last),
    .wr_ack_count     (wr_ack_count)
  );

  fbc_passthrough u_passthrough (
    .clk     (fab_clk),
    .pt_in   (pt_in),
    .pt_out  (pt_out)
  );

endmodule
