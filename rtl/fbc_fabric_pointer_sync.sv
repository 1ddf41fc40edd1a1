module fbc_fabric_pointer_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_synced;
  logic [WIDTH-1:0] converted;

  fbc_sync #(.WIDTH(WIDTH)) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_synced)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign converted[i] = ^gray_synced[WIDTH-1:i];
  end

  // the extra stage also lets a peer's reset arrive before its pointer jumps to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary <= '0;
    end else begin
      binary <= converted;
    end
  end

endmodule
