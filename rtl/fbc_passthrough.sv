module fbc_passthrough
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic [279:0] pt_in,
  output logic [279:0] pt_out
);

  // placed north and south of the line-history macros
  logic [279:0] stage_north;
  logic [279:0] stage_south;

  always_ff @(posedge clk) begin
    stage_north <= pt_in;
    stage_south <= stage_north;
  end

  assign pt_out = stage_south;

endmodule
