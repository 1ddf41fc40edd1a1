module fbc_clock_test_mux (
  input  logic clk,
  input  logic tclk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional;

  INVx2_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional),
    .B1 (tclk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
