module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // read before write; the output is unknown after a cycle without a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
