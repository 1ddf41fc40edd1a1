module fbc_sram_128x64 (
  input  logic        write_clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        read_clk,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata)
  );

endmodule
