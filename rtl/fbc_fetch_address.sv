module fbc_fetch_address #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  input  logic             add,
  input  logic [7:0]       increment,
  output logic [WIDTH-1:0] value,
  output logic             settled
);

  // A carry out of a byte is applied to the byte above in the next cycle, so no add is wider than 8 bits. The
  // value is exact only while settled is high, at most one cycle a byte after the last add. The low byte's sum
  // is formed whether or not add is high, so that add, which comes late, only selects it. load and add are never
  // high together.
  localparam int BYTES = (WIDTH + 7) / 8;

  logic [BYTES*8-1:0] current;
  logic [BYTES*8-1:0] sum;
  logic [BYTES-1:0]   carry;
  logic [BYTES-1:0]   carry_out;
  logic [BYTES-1:0]   carry_next;

  always_comb begin
    {carry_out[0], sum[7:0]} = {1'b0, current[7:0]} + increment;
    for (int i = 1; i < BYTES; i++) begin
      {carry_out[i], sum[8*i +: 8]} = {1'b0, current[8*i +: 8]} + carry[i];
    end
  end

  assign carry_next = {carry_out[BYTES-2:1], carry_out[0] && add, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      carry <= '0;
      settled <= 1'b1;
    end else begin
      carry <= carry_next;
      settled <= carry_next == '0;
    end
    if (load) begin
      current <= (BYTES*8)'(load_value);
    end else begin
      current <= {sum[BYTES*8-1:8], add ? sum[7:0] : current[7:0]};
    end
  end

  assign value = current[WIDTH-1:0];

endmodule
