module fbc_clock_buffer (
  input  logic clk,
  output logic clk_out
);

  BUFx6f_ASAP7_75t_L u_buf (
    .A (clk),
    .Y (clk_out)
  );

endmodule
