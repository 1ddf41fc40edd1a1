`timescale 1ps/1ps

// Rising edges fall on phase + k x PERIOD. A new phase takes effect by stretching one low phase, so no pulse is
// ever shortened.
module clock_source #(
  parameter longint PERIOD = 1000
) (
  output logic clk
);

  longint phase = 0;
  longint last_fall = 0;
  longint last_rise = -1;

  initial clk = 0;

  always begin
    longint earliest;
    longint rise;
    earliest = last_fall + PERIOD / 2;
    rise = earliest + ((phase - earliest) % PERIOD + PERIOD) % PERIOD;
    #(rise - $time);
    clk = 1;
    last_rise = $time;
    #(PERIOD / 2);
    clk = 0;
    last_fall = $time;
  end

endmodule
