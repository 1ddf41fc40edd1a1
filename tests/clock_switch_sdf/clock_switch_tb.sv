`timescale 1ps/1ps
`include "names.vh"

module clock_switch_tb;

  // register map
  localparam logic [15:0] CTRL = 16'h00;
  localparam logic [15:0] STATUS = 16'h04;
  localparam logic [15:0] PLANE_BASE_LO = 16'h08;
  localparam logic [15:0] PLANE_BASE_HI = 16'h0C;
  localparam logic [15:0] PLANE_STRIDE = 16'h10;
  localparam logic [15:0] PLANE_SIZE = 16'h14;
  localparam logic [15:0] CBUF_BASE_LO = 16'h18;
  localparam logic [15:0] CBUF_BASE_HI = 16'h1C;
  localparam logic [15:0] COMPRESSED_COUNT = 16'h24;
  localparam logic [15:0] RAW_COUNT = 16'h28;

  // rclk runs at 8 ns, a common multiple of both PLL periods, so every rclk edge meets each PLL clock at the
  // phase that the bench set
  localparam longint A_PERIOD = 1000;
  localparam longint B_PERIOD = 1600;
  localparam longint F_PERIOD = 1250;
  localparam longint R_PERIOD = 8000;

  // select offsets at the synchronizer flops, ps after the clock edge there, one pair for each switch
  localparam int SWITCHES = 8;
  longint a_offsets [SWITCHES] = '{-30, -10, -3, 0, 3, 10, 30, 500};
  longint b_offsets [SWITCHES] = '{3, 30, 800, -30, -10, 0, -3, 10};

  logic cdclk_a;
  logic cdclk_b;
  logic fclk;
  logic rclk;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;
  logic reg_rst_n = 1;

  logic         fab_rd_req_valid;
  logic         fab_rd_req_ready = 0;
  logic [39:7]  fab_rd_req_addr;
  logic [4:0]   fab_rd_req_tag;
  logic         fab_rd_rsp_valid = 0;
  logic         fab_rd_rsp_ready;
  logic [4:0]   fab_rd_rsp_tag = 0;
  logic [1:0]   fab_rd_rsp_beat = 0;
  logic [255:0] fab_rd_rsp_data = 0;
  logic         fab_wr_req_valid;
  logic         fab_wr_req_ready = 0;
  logic [39:5]  fab_wr_req_addr;
  logic [255:0] fab_wr_req_data;
  logic         fab_wr_req_last;
  logic         fab_wr_ack_valid = 0;
  logic         fab_wr_ack_ready;
  logic         fab_snp_valid = 0;
  logic         fab_snp_ready;
  logic [39:6]  fab_snp_addr = 0;
  logic         pln_clk;
  logic         pln_valid;
  logic         pln_ready = 0;
  logic [127:0] pln_data;
  logic         pln_line_end;
  logic         pln_frame_start;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic [31:0]  reg_rdata;
  logic [279:0] pt_in = 0;
  logic [279:0] pt_out;
  logic         tclk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  mynah_fbc dut (
    .cdclk_a          (cdclk_a),
    .cdclk_b          (cdclk_b),
    .fclk             (fclk),
    .rclk             (rclk),
    .tclk             (tclk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .reg_rst_n        (reg_rst_n),
    .fab_rd_req_valid (fab_rd_req_valid),
    .fab_rd_req_ready (fab_rd_req_ready),
    .fab_rd_req_addr  (fab_rd_req_addr),
    .fab_rd_req_tag   (fab_rd_req_tag),
    .fab_rd_rsp_valid (fab_rd_rsp_valid),
    .fab_rd_rsp_ready (fab_rd_rsp_ready),
    .fab_rd_rsp_tag   (fab_rd_rsp_tag),
    .fab_rd_rsp_beat  (fab_rd_rsp_beat),
    .fab_rd_rsp_data  (fab_rd_rsp_data),
    .fab_wr_req_valid (fab_wr_req_valid),
    .fab_wr_req_ready (fab_wr_req_ready),
    .fab_wr_req_addr  (fab_wr_req_addr),
    .fab_wr_req_data  (fab_wr_req_data),
    .fab_wr_req_last  (fab_wr_req_last),
    .fab_wr_ack_valid (fab_wr_ack_valid),
    .fab_wr_ack_ready (fab_wr_ack_ready),
    .fab_snp_valid    (fab_snp_valid),
    .fab_snp_ready    (fab_snp_ready),
    .fab_snp_addr     (fab_snp_addr),
    .pln_clk          (pln_clk),
    .pln_valid        (pln_valid),
    .pln_ready        (pln_ready),
    .pln_data         (pln_data),
    .pln_line_end     (pln_line_end),
    .pln_frame_start  (pln_frame_start),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pt_in            (pt_in),
    .pt_out           (pt_out),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  clock_source #(.PERIOD(A_PERIOD)) u_a_clock (.clk(cdclk_a));
  clock_source #(.PERIOD(B_PERIOD)) u_b_clock (.clk(cdclk_b));
  clock_source #(.PERIOD(F_PERIOD)) u_f_clock (.clk(fclk));
  clock_source #(.PERIOD(R_PERIOD)) u_r_clock (.clk(rclk));

  // the OR3 root of the clock mux, armed once the first reset is over
  logic armed = 0;

  pulse_check #(.NAME("core clock root"), .LIMIT(450)) u_root_check (
    .clk   (dut.`CLOCK_ROOT.Y),
    .armed (armed)
  );

  // verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0d ps: %s", $time, message);
    end
  endfunction

  // xorshift, seeded from +seed
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // case: plane 0 of the case folder and its image
  logic [31:0] info [0:127];
  logic [31:0] image [0:65535];
  logic [31:0] slot_words [0:262143];
  int width;
  int height;
  int stride;
  logic [39:0] base;
  logic [39:0] cbuf;
  int model_compressed;
  int model_raw;

  task automatic load_case(string folder);
    foreach (info[i]) info[i] = 0;
    foreach (image[i]) image[i] = 0;
    foreach (slot_words[i]) slot_words[i] = 0;
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/image0.hex"}, image);
    width = int'(info[0]);
    height = int'(info[1]);
    stride = int'(info[2]);
    base = {info[4][7:0], info[3]};
    cbuf = {info[6][7:0], info[5]};
    model_compressed = int'(info[7]);
    model_raw = int'(info[8]);
    if (width == 0 || {info[65][5:0], info[64], 2'b0} != base || width > 256 || height * stride > 4 * 65536
        || height * 16 * 512 > 4 * 262144) begin
      $display("FAIL case %s is not a plane of one segment a line from its image at the base", folder);
      $finish;
    end
  endtask

  // memory: the plane image, read only, and the compressed buffer
  function automatic logic [255:0] read_beat(logic [39:0] address);
    logic [255:0] data;
    longint offset;
    data = 0;
    if (address >= base && address < base + 40'(height * stride)) begin
      offset = longint'(address - base) / 4;
      for (int w = 0; w < 8; w++) data[32 * w +: 32] = image[offset + w];
    end else if (address >= cbuf && address < cbuf + 40'(height * 16 * 512)) begin
      offset = longint'(address - cbuf) / 4;
      for (int w = 0; w < 8; w++) data[32 * w +: 32] = slot_words[offset + w];
    end else begin
      fail($sformatf("read of 0x%010h outside the plane and its buffer", address));
    end
    return data;
  endfunction

  function automatic void write_beat(logic [39:0] address, logic [255:0] data);
    longint offset;
    if (address < cbuf || address >= cbuf + 40'(height * 16 * 512)) begin
      fail($sformatf("write of 0x%010h outside the compressed buffer", address));
      return;
    end
    offset = longint'(address - cbuf) / 4;
    for (int w = 0; w < 8; w++) slot_words[offset + w] = data[32 * w +: 32];
  endfunction

  // fabric: outputs sampled at the fclk edge, inputs driven 500 ps after it, inside the 690 ps budget from the
  // port registers' clock
  logic [39:0] read_address [64];
  logic [4:0] read_tag [64];
  longint read_due [64];
  int read_head = 0;
  int read_tail = 0;
  int beat = 0;
  longint ack_due [256];
  int ack_head = 0;
  int ack_tail = 0;
  longint fclk_cycle = 0;
  longint reads = 0;
  longint bursts = 0;

  always @(posedge fclk) begin
    bit request_taken;
    bit return_taken;
    bit write_taken;
    bit ack_taken;
    logic [39:0] request_address;
    logic [4:0] request_tag;
    logic [39:0] write_address;
    logic [255:0] write_data;
    bit write_last;
    fclk_cycle++;
    request_taken = fab_rd_req_valid === 1'b1 && fab_rd_req_ready;
    return_taken = fab_rd_rsp_valid && fab_rd_rsp_ready === 1'b1;
    write_taken = fab_wr_req_valid === 1'b1 && fab_wr_req_ready;
    ack_taken = fab_wr_ack_valid && fab_wr_ack_ready === 1'b1;
    request_address = {fab_rd_req_addr, 7'b0};
    request_tag = fab_rd_req_tag;
    write_address = {fab_wr_req_addr, 5'b0};
    write_data = fab_wr_req_data;
    write_last = fab_wr_req_last;
    #500;

    if (request_taken) begin
      read_address[read_tail % 64] = request_address;
      read_tag[read_tail % 64] = request_tag;
      read_due[read_tail % 64] = fclk_cycle + random_range(20, 60);
      read_tail++;
      reads++;
    end
    if (return_taken) begin
      beat++;
      if (beat == 4) begin
        beat = 0;
        read_head++;
      end
    end
    if (write_taken) begin
      write_beat(write_address, write_data);
      if (write_last) begin
        ack_due[ack_tail % 256] = fclk_cycle + random_range(10, 40);
        ack_tail++;
        bursts++;
      end
    end
    if (ack_taken) begin
      ack_head++;
    end

    if (!fab_rst_n) begin
      fab_rd_rsp_valid = 0;
      fab_wr_ack_valid = 0;
    end else begin
      fab_rd_rsp_valid = read_head != read_tail && read_due[read_head % 64] <= fclk_cycle;
      if (fab_rd_rsp_valid) begin
        fab_rd_rsp_tag = read_tag[read_head % 64];
        fab_rd_rsp_beat = 2'(beat);
        fab_rd_rsp_data = read_beat(read_address[read_head % 64] + 40'(32 * beat));
      end
      fab_wr_ack_valid = ack_head != ack_tail && ack_due[ack_head % 256] <= fclk_cycle;
    end
    fab_rd_req_ready = read_tail - read_head < 40 && random_range(0, 99) < 90;
    fab_wr_req_ready = random_range(0, 99) < 90;
  end

  // plane: outputs sampled at the pln_clk edge, pln_ready driven 100 ps after it
  longint beats = 0;
  int frames_done = 0;
  int frames_started = 0;
  int line = 0;
  int x = 0;
  bit in_frame = 0;
  bit held = 0;
  logic [130:0] held_beat;
  int drop_frame = -1;
  int drop_pixel = 0;

  function automatic logic [31:0] expected_pixel(int frame, int pixel_line, int pixel_x);
    int index;
    index = pixel_line * width + pixel_x;
    if (frame == drop_frame && index >= drop_pixel) begin
      index++;
    end
    return image[(index / width) * stride / 4 + index % width];
  endfunction

  function automatic void take_beat(logic [127:0] data, logic line_end, logic frame_start);
    logic [31:0] expected;
    beats++;
    if (frame_start) begin
      if (in_frame) begin
        fail($sformatf("frame %0d restarted at line %0d pixel %0d", frames_started, line, x));
      end
      in_frame = 1;
      frames_started++;
      line = 0;
      x = 0;
    end else if (!in_frame) begin
      fail("beat without pln_frame_start outside a frame");
      return;
    end
    for (int p = 0; p < 4; p++) begin
      expected = expected_pixel(frames_started, line, x + p);
      if (data[32 * p +: 32] !== expected) begin
        fail($sformatf("frame %0d line %0d pixel %0d is %08h, the model's %08h", frames_started, line, x + p,
                       data[32 * p +: 32], expected));
      end
    end
    if (line_end !== (x + 4 == width)) begin
      fail($sformatf("frame %0d line %0d: pln_line_end %b after %0d pixels", frames_started, line, line_end,
                     x + 4));
    end
    x += 4;
    if (x >= width) begin
      x = 0;
      line++;
      if (line == height) begin
        in_frame = 0;
        frames_done++;
        $display("frame %0d done at %0d ps", frames_done, $time);
      end
    end
  endfunction

  always @(posedge pln_clk) begin
    logic [130:0] now;
    now = {pln_valid, pln_line_end, pln_frame_start, pln_data};
    if (core_rst_n && armed) begin
      if ($isunknown(pln_valid)) begin
        fail("pln_valid unknown");
      end else if (held && now !== held_beat) begin
        fail("pln_valid or the beat changed before it was taken");
      end
      if (pln_valid === 1'b1 && pln_ready) begin
        take_beat(pln_data, pln_line_end, pln_frame_start);
        held = 0;
      end else begin
        held = pln_valid === 1'b1;
        held_beat = now;
      end
    end
    #100;
    pln_ready = random_range(0, 99) < 90;
  end

  // register port, driven and sampled on the falling edge of rclk
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge rclk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge rclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("register access to 0x%02h got no acknowledgment", address));
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge rclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("acknowledgment of 0x%02h stayed high", address));
        break;
      end
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    register_access(0, address, 0, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // the select as the synchronizer flops of each side see it: pin arrival times from the SDF
  longint a_rise = 0;
  longint b_rise = 0;
  longint r_rise = 0;
  longint a_flop_clock = 0;
  longint b_flop_clock = 0;
  longint a_latency = 0;
  longint b_latency = 0;
  longint a_select_time = -1;
  longint b_select_time = -1;
  longint a_select_delay [2] = '{150, 150};
  longint b_select_delay [2] = '{150, 150};
  bit a_calibrated = 0;
  bit b_calibrated = 0;

  always @(posedge cdclk_a) a_rise = $time;
  always @(posedge cdclk_b) b_rise = $time;
  always @(posedge rclk) r_rise = $time;

  // a select change is placed against the flop clock edges on either side of it
  longint a_previous_edge = 0;
  longint b_previous_edge = 0;
  bit a_pending = 0;
  bit b_pending = 0;
  longint a_seen = 0;
  longint b_seen = 0;
  bit a_placed = 0;
  bit b_placed = 0;

  function automatic longint nearest(longint change, longint previous_edge, longint next_edge);
    return next_edge - change < change - previous_edge ? change - next_edge : change - previous_edge;
  endfunction

  always @(posedge dut.`A_SELECT.CLK) begin
    a_latency = $time - a_rise;
    if (a_pending) begin
      a_seen = nearest(a_select_time, a_previous_edge, $time);
      a_pending = 0;
      a_placed = 1;
    end
    a_flop_clock = $time;
  end

  always @(posedge dut.`B_SELECT.CLK) begin
    b_latency = $time - b_rise;
    if (b_pending) begin
      b_seen = nearest(b_select_time, b_previous_edge, $time);
      b_pending = 0;
      b_placed = 1;
    end
    b_flop_clock = $time;
  end

  always @(dut.`A_SELECT.D) begin
    if (armed) begin
      a_select_time = $time;
      a_previous_edge = a_flop_clock;
      a_pending = 1;
      a_select_delay[dut.`A_SELECT.D === 1'b1] = $time - r_rise;
      if (!a_calibrated) a_select_delay[dut.`A_SELECT.D !== 1'b1] = $time - r_rise;
      a_calibrated = 1;
    end
  end

  always @(dut.`B_SELECT.D) begin
    if (armed) begin
      b_select_time = $time;
      b_previous_edge = b_flop_clock;
      b_pending = 1;
      b_select_delay[dut.`B_SELECT.D === 1'b1] = $time - r_rise;
      if (!b_calibrated) b_select_delay[dut.`B_SELECT.D !== 1'b1] = $time - r_rise;
      b_calibrated = 1;
    end
  end

  int switches = 0;

  task automatic switch_to(bit use_b, int index);
    longint a_target;
    longint b_target;
    logic [31:0] status;
    int polls;

    // rclk edges lie on multiples of R_PERIOD, so the PLL phases place both flop clocks against the select
    a_target = a_select_delay[use_b] - a_offsets[index] - a_latency;
    b_target = b_select_delay[use_b] - b_offsets[index] - b_latency;
    u_a_clock.phase = ((a_target % A_PERIOD) + A_PERIOD) % A_PERIOD;
    u_b_clock.phase = ((b_target % B_PERIOD) + B_PERIOD) % B_PERIOD;
    repeat (3) @(posedge rclk);

    a_placed = 0;
    b_placed = 0;
    write_register(CTRL, {30'b0, use_b, 1'b1});
    wait (a_placed && b_placed);
    switches++;
    $display("switch %0d to %s at %0d ps: select %0d ps from the a-side flop clock (aimed %0d), %0d ps from the b-side (aimed %0d)",
             switches, use_b ? "cdclk_b" : "cdclk_a", a_select_time, a_seen, a_offsets[index], b_seen,
             b_offsets[index]);
    $fflush();

    polls = 0;
    do begin
      register_access(0, STATUS, 0, status);
      polls++;
      if (polls > 20) begin
        fail($sformatf("STATUS 0x%08h: the mux did not settle on side %s", status, use_b ? "b" : "a"));
        break;
      end
    end while (status[1:0] !== (use_b ? 2'b10 : 2'b01));
  endtask

  // a few hundred ns of traffic between switches
  task automatic run_for(int pixels);
    longint target;
    target = beats + pixels / 4;
    while (beats < target) @(posedge fclk);
  endtask

  initial begin
    string folder;
    int seed;
    int target;
    longint limit;
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/narrow";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if ($value$plusargs("drop_pixel=%d", drop_pixel)) drop_frame = 3;
    load_case(folder);

    // resets fall at 300 ps so every synchronizer sees the edge, and are released together
    #300;
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    #60000;
    @(negedge fclk);
    core_rst_n = 1;
    fab_rst_n = 1;
    reg_rst_n = 1;
    armed = 1;
    #20000;

    write_register(PLANE_BASE_LO, base[31:0]);
    write_register(PLANE_BASE_HI, 32'(base[39:32]));
    write_register(PLANE_STRIDE, 32'(stride));
    write_register(PLANE_SIZE, 32'(height) << 16 | 32'(width));
    write_register(CBUF_BASE_LO, cbuf[31:0]);
    write_register(CBUF_BASE_HI, 32'(cbuf[39:32]));
    write_register(CTRL, 32'h1);

    // the first frame compresses, the switches run during the refetch of the frames after it
    wait (frames_done >= 1);
    run_for(width * 2);

    // the first pair measures the select's delay from rclk to each flop, which places the pairs after it
    for (int i = -1; i < SWITCHES; i++) begin
      switch_to(1, i < 0 ? 0 : i);
      run_for(width);
      switch_to(0, i < 0 ? 0 : i);
      run_for(width);
    end

    // the frame in progress ends, then one more whole frame
    limit = fclk_cycle + 16000;
    target = frames_started + 1;
    while (frames_done < target) begin
      @(posedge fclk);
      if (fclk_cycle > limit) begin
        fail("frames stopped after the last switch");
        break;
      end
    end
    expect_register(COMPRESSED_COUNT, model_compressed);
    expect_register(RAW_COUNT, model_raw);

    u_root_check.report();
    errors += u_root_check.violations + u_root_check.unknowns;
    $display("frames %0d, beats %0d, reads %0d, bursts %0d", frames_done, beats, reads, bursts);
    if (errors == 0) begin
      $display("CLOCK SWITCH PASS");
    end else begin
      $display("CLOCK SWITCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // progress, for the run time of each simulated microsecond
  initial begin
    forever begin
      #1000000;
      $display("at %0d us", $time / 1000000);
      $fflush();
    end
  end

  // watchdog
  initial begin
    #60000000;
    $display("CLOCK SWITCH FAIL watchdog: no verdict after 60 us");
    $finish;
  end

endmodule
