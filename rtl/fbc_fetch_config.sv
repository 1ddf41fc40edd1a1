module fbc_fetch_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [39:7] cfg_base,
  input  logic [14:7] cfg_stride,
  input  logic [12:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [39:9] cfg_cbuf,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        snapshot_enable,
  output logic [39:7] snapshot_base,
  output logic [14:7] snapshot_stride,
  output logic [12:0] snapshot_width,
  output logic [11:0] snapshot_height,
  output logic [39:9] snapshot_cbuf
);

  logic request;
  logic capture;
  logic snapshot_clk;

  fbc_sync u_request_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (request)
  );

  // the register block holds cfg_* until it sees the acknowledgment
  assign capture = request != cfg_ack;

  fbc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_base <= cfg_base;
    snapshot_stride <= cfg_stride;
    snapshot_width <= cfg_width;
    snapshot_height <= cfg_height;
    snapshot_cbuf <= cfg_cbuf;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      snapshot_enable <= 1'b0;
    end else if (capture) begin
      cfg_ack <= !cfg_ack;
      snapshot_enable <= cfg_enable;
    end
  end

endmodule
