`timescale 1ps/1ps

// every high and low pulse of a clock net against a minimum width, once armed
module pulse_check #(
  parameter string  NAME = "clock",
  parameter longint LIMIT = 450
) (
  input logic clk,
  input logic armed
);

  longint last_edge = -1;
  longint shortest_high = -1;
  longint shortest_low = -1;
  longint high_pulses = 0;
  longint low_pulses = 0;
  int violations = 0;
  int unknowns = 0;

  always @(clk) begin
    longint width;
    if (armed) begin
      if (clk !== 1'b0 && clk !== 1'b1) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("FAIL %s is %b at %0d ps", NAME, clk, $time);
        end
      end else if (last_edge >= 0) begin
        width = $time - last_edge;
        if (clk == 1'b0) begin
          high_pulses++;
          if (shortest_high < 0 || width < shortest_high) shortest_high = width;
        end else begin
          low_pulses++;
          if (shortest_low < 0 || width < shortest_low) shortest_low = width;
        end
        if (width < LIMIT) begin
          violations++;
          if (violations <= 10) begin
            $display("FAIL %s %s pulse of %0d ps ending at %0d ps, under %0d ps", NAME, clk ? "low" : "high", width,
                     $time, LIMIT);
          end
        end
      end
    end
    last_edge = $time;
  end

  function automatic void report();
    $display("pulse check: %s, %0d high and %0d low pulses, shortest high %0d ps, shortest low %0d ps, limit %0d ps",
             NAME, high_pulses, low_pulses, shortest_high, shortest_low, LIMIT);
  endfunction

endmodule
