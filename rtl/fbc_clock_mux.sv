module fbc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic tclk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic select_b,
  output logic clk_out,
  output logic a_on,
  output logic b_on
);

  // select flops reach tclk in scan mode
  logic clk_a_flops;
  logic clk_b_flops;

  fbc_clock_test_mux u_a_test_mux (
    .clk       (clk_a),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (clk_a_flops)
  );

  fbc_clock_test_mux u_b_test_mux (
    .clk       (clk_b),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (clk_b_flops)
  );

  // side resets
  logic a_rst_n;
  logic b_rst_n;

  fbc_reset_sync u_a_reset (
    .clk       (clk_a_flops),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (a_rst_n)
  );

  fbc_reset_sync u_b_reset (
    .clk       (clk_b_flops),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (b_rst_n)
  );

  // select and the other side's enable, synchronized into each side
  logic select_at_a;
  logic select_at_b;
  logic b_on_at_a;
  logic a_on_at_b;

  fbc_sync #(.WIDTH(2)) u_a_sync (
    .clk (clk_a_flops),
    .d   ({select_b, b_on}),
    .q   ({select_at_a, b_on_at_a})
  );

  fbc_sync #(.WIDTH(2)) u_b_sync (
    .clk (clk_b_flops),
    .d   ({select_b, a_on}),
    .q   ({select_at_b, a_on_at_b})
  );

  // a side turns on only after b is seen off, and the reverse
  always_ff @(posedge clk_a_flops) begin
    if (!a_rst_n) begin
      a_on <= 1'b0;
    end else begin
      a_on <= !select_at_a && !b_on_at_a;
    end
  end

  always_ff @(posedge clk_b_flops) begin
    if (!b_rst_n) begin
      b_on <= 1'b0;
    end else begin
      b_on <= select_at_b && !a_on_at_b;
    end
  end

  // both sides are held off in scan mode
  logic a_enable;
  logic b_enable;
  logic test_clock;

  assign a_enable = a_on && !scan_mode;
  assign b_enable = b_on && !scan_mode;

  logic a_gated;
  logic b_gated;

  ICGx2_ASAP7_75t_L u_a_gate (
    .CLK  (clk_a),
    .ENA  (a_enable),
    .SE   (1'b0),
    .GCLK (a_gated)
  );

  ICGx2_ASAP7_75t_L u_b_gate (
    .CLK  (clk_b),
    .ENA  (b_enable),
    .SE   (1'b0),
    .GCLK (b_gated)
  );

  AND2x2_ASAP7_75t_L u_test_and (
    .A (tclk),
    .B (scan_mode),
    .Y (test_clock)
  );

  OR3x2_ASAP7_75t_L u_root (
    .A (a_gated),
    .B (b_gated),
    .C (test_clock),
    .Y (clk_out)
  );

endmodule
