`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

// SETN wins when both are low, as in the library's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule

// enable latched while the clock is low
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

// the clock tree's gates take the larger size
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
