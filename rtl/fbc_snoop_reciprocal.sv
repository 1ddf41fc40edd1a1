module fbc_snoop_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  stride,
  input  logic [11:0] height,
  output logic        busy,
  output logic [27:0] reciprocal,
  output logic [19:0] limit
);

  // ceil(2^28 / stride) = floor((2^28 - 1) / stride) + 1, one quotient bit a cycle
  logic [4:0]  step;
  logic [8:0]  remainder;
  logic [27:0] quotient;
  logic [8:0]  trial;
  logic        fits;

  assign trial = {remainder[7:0], 1'b1};
  assign fits = trial >= {1'b0, stride};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      remainder <= '0;
      quotient <= '0;
      reciprocal <= '0;
      limit <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      remainder <= '0;
      quotient <= '0;
      limit <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == 5'd28) begin
        busy <= 1'b0;
        reciprocal <= quotient + 28'd1;
      end else begin
        quotient <= {quotient[26:0], fits};
        if (fits) begin
          remainder <= trial - {1'b0, stride};
        end else begin
          remainder <= trial;
        end
      end

      // plane size in 128 B units, height x stride by shift and add
      if (step < 5'd8 && stride[step[2:0]]) begin
        limit <= limit + ({8'd0, height} << step[2:0]);
      end
    end
  end

endmodule
