module tb_handshake_checker #(
  parameter int WIDTH = 1,
  parameter string NAME = "port",
  parameter bit DUT_SOURCE = 1
) (
  input logic             clk,
  input logic             own_rst_n,
  input logic             all_rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);

  import tb_pkg::*;

  logic [WIDTH-1:0] held_data = '0;
  bit waiting = 0;
  int quiet = 0;

  // valid and data held until the transfer, unless a reset of any domain drops them
  always @(negedge clk) begin
    #0.005;
    if (!all_rst_n) begin
      quiet = 0;
    end else if (quiet < 1000) begin
      quiet++;
    end
    if (DUT_SOURCE && waiting && quiet > 8) begin
      if (!valid) begin
        fail($sformatf("%s valid fell before its transfer", NAME));
      end else if (data !== held_data) begin
        fail($sformatf("%s data changed before its transfer", NAME));
      end
    end
    waiting = valid && !ready;
    held_data = data;
  end

  // nothing is accepted while the port's own reset is asserted
  always @(posedge clk) begin
    if (!own_rst_n && (DUT_SOURCE ? valid : ready)) begin
      fail($sformatf("%s %s high while its reset is asserted", NAME, DUT_SOURCE ? "valid" : "ready"));
    end
  end

endmodule
