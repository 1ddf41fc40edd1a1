// Clocks and resets start by their declarations rather than by an assignment at time 0, which a start with every
// variable at one, or at random, would see as an edge ahead of the first reset.
module tb_clocks (
  output logic cdclk_a = 0,
  output logic cdclk_b = 0,
  output logic fclk = 0,
  output logic rclk = 0,
  output logic tclk = 0,
  output logic core_rst_n = 1,
  output logic fab_rst_n = 1,
  output logic reg_rst_n = 1
);

  realtime a_half = 0.5;
  realtime b_half = 0.8;
  realtime fabric_half = 0.625;
  realtime register_half = 2.5;
  bit a_running = 1;

  // In scan mode the tester owns every clock and tclk runs at 100 MHz. fclk and rclk rest high, so only the test
  // muxes keep them off their trees. The PLL clocks rest low, because a clock gate's latch would pass a high one.
  bit functional_held = 0;
  bit tester_running = 0;
  realtime tester_half = 5.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      a_half = period / 2.0;
    end
  end

  // a stopped clock rests low
  always begin
    #(a_half);
    cdclk_a = functional_held ? 1'b0 : a_running ? !cdclk_a : 1'b0;
  end

  always begin
    #(b_half);
    cdclk_b = functional_held ? 1'b0 : !cdclk_b;
  end

  always begin
    #(fabric_half);
    fclk = functional_held ? 1'b1 : !fclk;
  end

  always begin
    #(register_half);
    rclk = functional_held ? 1'b1 : !rclk;
  end

  always begin
    #(tester_half);
    tclk = tester_running ? !tclk : 1'b0;
  end

  // resets fall at 0.3 ns, so every synchronizer sees an assertion edge
  initial begin
    #0.312;
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
  end

  // reset edges fall 12 ps after an fclk fall, off every clock edge, whose times are multiples of 25 ps
  task automatic align();
    @(negedge fclk);
    #0.012;
  endtask

  task automatic set_resets(bit core, bit fabric, bit registers);
    align();
    core_rst_n = core;
    fab_rst_n = fabric;
    reg_rst_n = registers;
  endtask

  // while the functional clocks are held there is no edge to align to
  task automatic set_resets_now(bit core, bit fabric, bit registers);
    core_rst_n = core;
    fab_rst_n = fabric;
    reg_rst_n = registers;
  endtask

  task automatic stop_a();
    a_running = 0;
  endtask

  task automatic start_a();
    a_running = 1;
  endtask

  task automatic hold_functional(bit held);
    functional_held = held;
  endtask

  task automatic run_tester(bit running);
    tester_running = running;
  endtask

endmodule
