module tb_clocks (
  output logic cdclk_a,
  output logic cdclk_b,
  output logic fclk,
  output logic rclk,
  output logic tclk,
  output logic core_rst_n,
  output logic fab_rst_n,
  output logic reg_rst_n
);

  realtime a_half = 0.5;
  realtime b_half = 0.8;
  realtime fabric_half = 0.625;
  realtime register_half = 2.5;
  bit a_running = 1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      a_half = period / 2.0;
    end
    cdclk_a = 0;
    cdclk_b = 0;
    fclk = 0;
    rclk = 0;
    tclk = 0;
  end

  // a stopped clock rests low
  always begin
    #(a_half);
    cdclk_a = a_running ? !cdclk_a : 1'b0;
  end

  always begin
    #(b_half);
    cdclk_b = !cdclk_b;
  end

  always begin
    #(fabric_half);
    fclk = !fclk;
  end

  always begin
    #(register_half);
    rclk = !rclk;
  end

  // resets fall at 0.3 ns, so every synchronizer sees an assertion edge
  initial begin
    core_rst_n = 1;
    fab_rst_n = 1;
    reg_rst_n = 1;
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

  task automatic stop_a();
    a_running = 0;
  endtask

  task automatic start_a();
    a_running = 1;
  endtask

endmodule
