module fbc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  // each byte steps when every byte below it is full, and the full flags leave flops, so no carry runs
  // through more than one byte in a cycle
  logic [3:0] full;
  logic [3:0] step;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    if (i == 0) begin : g_low
      assign step[i] = increment;
    end else begin : g_high
      assign step[i] = increment && full[i-1:0] == '1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[8*i +: 8] <= '0;
        full[i] <= 1'b0;
      end else if (step[i]) begin
        count[8*i +: 8] <= count[8*i +: 8] + 1'b1;
        full[i] <= count[8*i +: 8] == 8'hfe;
      end
    end
  end

endmodule
