module tb_passthrough (
  input  logic         clk,
  output logic [279:0] pt_in,
  input  logic [279:0] pt_out
);

  import tb_pkg::*;

  // a generator of its own, so the other models draw the same numbers with or without it
  logic [31:0] state = 32'h1357_9bdf;
  logic [279:0] stage_north = '0;
  logic [279:0] stage_south = '0;
  int edges = 0;
  longint checked = 0;

  function automatic logic [279:0] next_word();
    logic [279:0] word;
    for (int k = 0; k < 9; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[32 * k +: 32] = state;
    end
    return word;
  endfunction

  initial begin
    pt_in = next_word();
  end

  // the bus has no reset: every edge moves it, and pt_out shows pt_in of two edges before, bit for bit
  always @(posedge clk) begin
    stage_south = stage_north;
    stage_north = pt_in;
    edges++;
    #0.1;
    if (edges >= 2) begin
      checked++;
      if (pt_out !== stage_south) begin
        fail($sformatf("pt_out differs from pt_in of two clock edges before in bits 0x%070h", pt_out ^ stage_south));
      end
    end
    #0.2;
    pt_in = next_word();
  end

endmodule
