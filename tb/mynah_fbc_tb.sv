module mynah_fbc_tb;

  import tb_pkg::*;

  // register map
  localparam logic [15:0] CTRL = 16'h00;
  localparam logic [15:0] STATUS = 16'h04;
  localparam logic [15:0] PLANE_BASE_LO = 16'h08;
  localparam logic [15:0] PLANE_BASE_HI = 16'h0C;
  localparam logic [15:0] PLANE_STRIDE = 16'h10;
  localparam logic [15:0] PLANE_SIZE = 16'h14;
  localparam logic [15:0] CBUF_BASE_LO = 16'h18;
  localparam logic [15:0] CBUF_BASE_HI = 16'h1C;
  localparam logic [15:0] FRAME_COUNT = 16'h20;
  localparam logic [15:0] COMPRESSED_COUNT = 16'h24;
  localparam logic [15:0] RAW_COUNT = 16'h28;
  localparam logic [15:0] SNOOP_COUNT = 16'h2C;
  localparam logic [31:0] STATUS_A_ON = 32'h1;
  localparam logic [31:0] STATUS_B_ON = 32'h2;

  // per-channel increment of every write, as the case generator applies it
  localparam logic [31:0] WRITE_DELTA = 32'h0103_0205;

  logic cdclk_a;
  logic cdclk_b;
  logic fclk;
  logic rclk;
  logic tclk;
  logic core_rst_n;
  logic fab_rst_n;
  logic reg_rst_n;
  logic all_rst_n;

  logic         fab_rd_req_valid;
  logic         fab_rd_req_ready;
  logic [39:7]  fab_rd_req_addr;
  logic [4:0]   fab_rd_req_tag;
  logic         fab_rd_rsp_valid;
  logic         fab_rd_rsp_ready;
  logic [4:0]   fab_rd_rsp_tag;
  logic [1:0]   fab_rd_rsp_beat;
  logic [255:0] fab_rd_rsp_data;
  logic         fab_wr_req_valid;
  logic         fab_wr_req_ready;
  logic [39:5]  fab_wr_req_addr;
  logic [255:0] fab_wr_req_data;
  logic         fab_wr_req_last;
  logic         fab_wr_ack_valid;
  logic         fab_wr_ack_ready;
  logic         fab_snp_valid;
  logic         fab_snp_ready;
  logic [39:6]  fab_snp_addr;
  logic         pln_clk;
  logic         pln_valid;
  logic         pln_ready;
  logic [127:0] pln_data;
  logic         pln_line_end;
  logic         pln_frame_start;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [279:0] pt_in;
  logic [279:0] pt_out;
  logic         scan_mode = 0;
  logic [15:0]  scan_out;

  // clocks as the test muxes pass them, tclk in scan mode
  logic         pass_clock;
  logic         register_clock;

  assign all_rst_n = core_rst_n && fab_rst_n && reg_rst_n;
  assign pass_clock = scan_mode ? tclk : fclk;
  assign register_clock = scan_mode ? tclk : rclk;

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
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  tb_clocks u_clocks (
    .cdclk_a    (cdclk_a),
    .cdclk_b    (cdclk_b),
    .fclk       (fclk),
    .rclk       (rclk),
    .tclk       (tclk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .reg_rst_n  (reg_rst_n)
  );

  tb_fabric u_fabric (
    .fclk             (fclk),
    .fab_rst_n        (fab_rst_n),
    .other_rst_n      (core_rst_n && reg_rst_n),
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
    .fab_wr_ack_ready (fab_wr_ack_ready)
  );

  tb_passthrough u_passthrough (
    .clk    (pass_clock),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  tb_snoop_source u_snoop (
    .fclk          (fclk),
    .fab_rst_n     (fab_rst_n),
    .fab_snp_valid (fab_snp_valid),
    .fab_snp_ready (fab_snp_ready),
    .fab_snp_addr  (fab_snp_addr)
  );

  tb_plane_sink u_sink (
    .pln_clk         (pln_clk),
    .core_rst_n      (core_rst_n),
    .all_rst_n       (all_rst_n),
    .pln_valid       (pln_valid),
    .pln_ready       (pln_ready),
    .pln_data        (pln_data),
    .pln_line_end    (pln_line_end),
    .pln_frame_start (pln_frame_start)
  );

  tb_register_driver u_registers (
    .rclk      (register_clock),
    .reg_rst_n (reg_rst_n),
    .all_rst_n (all_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // protocol assertions, one for each handshake
  tb_handshake_checker #(.WIDTH(38), .NAME("fab_rd_req"), .DUT_SOURCE(1)) u_read_request_check (
    .clk       (fclk),
    .own_rst_n (fab_rst_n),
    .all_rst_n (all_rst_n),
    .valid     (fab_rd_req_valid),
    .ready     (fab_rd_req_ready),
    .data      ({fab_rd_req_addr, fab_rd_req_tag})
  );

  tb_handshake_checker #(.WIDTH(1), .NAME("fab_rd_rsp"), .DUT_SOURCE(0)) u_read_return_check (
    .clk       (fclk),
    .own_rst_n (fab_rst_n),
    .all_rst_n (all_rst_n),
    .valid     (fab_rd_rsp_valid),
    .ready     (fab_rd_rsp_ready),
    .data      (1'b0)
  );

  tb_handshake_checker #(.WIDTH(292), .NAME("fab_wr_req"), .DUT_SOURCE(1)) u_write_check (
    .clk       (fclk),
    .own_rst_n (fab_rst_n),
    .all_rst_n (all_rst_n),
    .valid     (fab_wr_req_valid),
    .ready     (fab_wr_req_ready),
    .data      ({fab_wr_req_addr, fab_wr_req_data, fab_wr_req_last})
  );

  tb_handshake_checker #(.WIDTH(1), .NAME("fab_wr_ack"), .DUT_SOURCE(0)) u_ack_check (
    .clk       (fclk),
    .own_rst_n (fab_rst_n),
    .all_rst_n (all_rst_n),
    .valid     (fab_wr_ack_valid),
    .ready     (fab_wr_ack_ready),
    .data      (1'b0)
  );

  tb_handshake_checker #(.WIDTH(1), .NAME("fab_snp"), .DUT_SOURCE(0)) u_snoop_check (
    .clk       (fclk),
    .own_rst_n (fab_rst_n),
    .all_rst_n (all_rst_n),
    .valid     (fab_snp_valid),
    .ready     (fab_snp_ready),
    .data      (1'b0)
  );

  tb_handshake_checker #(.WIDTH(130), .NAME("pln"), .DUT_SOURCE(1)) u_plane_check (
    .clk       (pln_clk),
    .own_rst_n (core_rst_n),
    .all_rst_n (all_rst_n),
    .valid     (pln_valid),
    .ready     (pln_ready),
    .data      ({pln_data, pln_line_end, pln_frame_start})
  );

  // the core clock stops in a core reset, so the plane port is also watched on fclk
  always @(negedge fclk) begin
    #0.005;
    if (!core_rst_n && pln_valid) begin
      fail("pln_valid high while core_rst_n is asserted");
    end
  end

  // the running side of the clock mux sees a core reset at its next edge, so pln_clk gives one more pulse and
  // then rests until the release
  int core_reset_pulses = 0;

  always @(negedge core_rst_n) begin
    core_reset_pulses = 0;
  end

  always @(posedge pln_clk) begin
    if (!core_rst_n && !scan_mode && $realtime > 10.0) begin
      core_reset_pulses++;
      if (core_reset_pulses == 2) begin
        fail("pln_clk ran on for more than one pulse after core_rst_n was asserted");
      end
    end
  end

  // core clock side selected by the last CTRL write
  bit clock_b = 0;

  // every reset is held 20 ns or more with fclk, rclk and the selected core clock running
  longint fclk_edges = 0;
  longint rclk_edges = 0;
  longint core_edges = 0;
  realtime reset_start [3] = '{-1.0, -1.0, -1.0};
  longint reset_edges [3][3];
  bit first_snoop_check = 0;
  bit first_register_check = 0;
  bit first_plane_check = 0;

  always @(posedge fclk) fclk_edges++;
  always @(posedge rclk) rclk_edges++;
  always @(posedge cdclk_a) if (!clock_b) core_edges++;
  always @(posedge cdclk_b) if (clock_b) core_edges++;

  function automatic void reset_asserted(int which);
    reset_start[which] = $realtime;
    reset_edges[which] = '{fclk_edges, rclk_edges, core_edges};
  endfunction

  function automatic void reset_released(int which, string name);
    if (reset_start[which] < 0.0) begin
      return;
    end
    if ($realtime - reset_start[which] < 20.0) begin
      fail($sformatf("%s held for %0.3f ns, under 20 ns", name, $realtime - reset_start[which]));
    end
    if (fclk_edges - reset_edges[which][0] < 3 || rclk_edges - reset_edges[which][1] < 3
        || core_edges - reset_edges[which][2] < 3) begin
      fail($sformatf("%s held while a clock was stopped (%0d fclk, %0d rclk, %0d core clock edges)", name,
                     fclk_edges - reset_edges[which][0], rclk_edges - reset_edges[which][1],
                     core_edges - reset_edges[which][2]));
    end
    case (which)
      0: first_plane_check = 1;
      1: first_snoop_check = 1;
      default: first_register_check = 1;
    endcase
  endfunction

  always @(negedge core_rst_n) reset_asserted(0);
  always @(negedge fab_rst_n) reset_asserted(1);
  always @(negedge reg_rst_n) reset_asserted(2);
  always @(posedge core_rst_n) reset_released(0, "core_rst_n");
  always @(posedge fab_rst_n) reset_released(1, "fab_rst_n");
  always @(posedge reg_rst_n) reset_released(2, "reg_rst_n");

  // and the ports of the domain have an access up in the first cycle after its reset ends
  always @(posedge fclk) begin
    if (first_snoop_check && all_rst_n) begin
      first_snoop_check = 0;
      if (!fab_snp_valid) begin
        fail("no snoop offered in the first fclk cycle after a reset");
      end
    end
  end

  always @(posedge rclk) begin
    if (first_register_check && all_rst_n) begin
      first_register_check = 0;
      if (!reg_req) begin
        fail("no register request in the first rclk cycle after a reset");
      end
    end
  end

  always @(posedge pln_clk) begin
    if (first_plane_check && all_rst_n) begin
      first_plane_check = 0;
      if (!pln_ready) begin
        fail("pln_ready low in the first pln_clk cycle after a reset");
      end
      u_sink.force_ready = 0;
    end
  end

  always @(posedge fclk) begin
    if (u_sink.frames_started != u_fabric.frame_now) begin
      u_fabric.frame_now = u_sink.frames_started;
    end
  end

  // case files
  logic [31:0] info [0:127];
  logic [31:0] file_words [0:65535];
  logic [31:0] slot_words [0:262143];
  logic [31:0] segment_words [0:4095];

  function automatic void clear_file_words();
    foreach (file_words[i]) begin
      file_words[i] = 0;
    end
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // the bench's own encoder against the model's slots, so both read the format alike
  function automatic void check_encoder(int config_index);
    plane_t plane;
    logic [31:0] pixels [256];
    logic [31:0] above [256];
    logic [4095:0] slot;
    int bits;
    int count;
    int key;
    plane = planes[config_index];
    for (int line = 0; line < plane.height; line++) begin
      for (int segment = 0; segment < segments_of(plane.width); segment++) begin
        count = plane.width - 256 * segment < 256 ? plane.width - 256 * segment : 256;
        for (int k = 0; k < 256; k++) begin
          pixels[k] = 0;
          above[k] = 0;
          if (k < count) begin
            pixels[k] = read_word(line_address(plane, line) + 40'(1024 * segment + 4 * k));
            if (line > 0) begin
              above[k] = read_word(line_address(plane, line - 1) + 40'(1024 * segment + 4 * k));
            end
          end
        end
        slot = encode_segment(pixels, above, count, bits);
        key = segment_key(config_index, line, segment);
        if (bits != model_bits[key] || (bits <= 3072) != (model_state[key] == 2)) begin
          fail($sformatf("bench encoder gives %0d bits for line %0d segment %0d, the model %0d", bits, line, segment,
                         model_bits[key]));
        end else if (bits <= 3072 && slot != model_slot[key]) begin
          fail($sformatf("bench encoder and model differ in the slot of line %0d segment %0d", line, segment));
        end
      end
    end
  endfunction

  // images into memory, configurations and model results into the tables
  function automatic int load_case(string folder);
    int first;
    int index;
    plane_t plane;
    string path;
    logic [39:0] origin;
    first = planes.size();
    foreach (info[i]) begin
      info[i] = 0;
    end
    $readmemh({folder, "/info.hex"}, info);

    for (int r = 0; r < 4; r++) begin
      if (info[66 + 4 * r] != 0) begin
        clear_file_words();
        $readmemh($sformatf("%s/image%0d.hex", folder, r), file_words);
        origin = {info[65 + 4 * r][5:0], info[64 + 4 * r], 2'b0};
        for (int k = 0; k < int'(info[66 + 4 * r]); k++) begin
          write_word(origin + 40'(4 * k), file_words[k]);
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (info[16 * k] != 0) begin
        plane.width = int'(info[16 * k]);
        plane.height = int'(info[16 * k + 1]);
        plane.stride = int'(info[16 * k + 2]);
        plane.base = {info[16 * k + 4][7:0], info[16 * k + 3]};
        plane.cbuf = {info[16 * k + 6][7:0], info[16 * k + 5]};
        plane.compressed = int'(info[16 * k + 7]);
        plane.raw = int'(info[16 * k + 8]);
        plane.padded = info[16 * k + 10][0];
        plane.raw_issued = int'(info[16 * k + 11]);
        plane.folder = folder;
        index = planes.size();
        planes.push_back(plane);

        foreach (slot_words[i]) begin
          slot_words[i] = 0;
        end
        foreach (segment_words[i]) begin
          segment_words[i] = 0;
        end
        $readmemh($sformatf("%s/slots%0d.hex", folder, k), slot_words);
        $readmemh($sformatf("%s/segments%0d.hex", folder, k), segment_words);
        for (int line = 0; line < plane.height; line++) begin
          for (int segment = 0; segment < segments_of(plane.width); segment++) begin
            logic [4095:0] slot;
            for (int w = 0; w < 128; w++) begin
              slot[32 * w +: 32] = slot_words[128 * (line * segments_of(plane.width) + segment) + w];
            end
            model_slot[segment_key(index, line, segment)] = slot;
            model_bits[segment_key(index, line, segment)] =
              int'(segment_words[line * segments_of(plane.width) + segment][31:16]);
            model_state[segment_key(index, line, segment)] =
              int'(segment_words[line * segments_of(plane.width) + segment][1:0]);
          end
        end

        path = $sformatf("%s/frame%0d.hex", folder, k);
        if (plane.padded) begin
          load_frame(path, plane, 2 * index);
        end
        path = $sformatf("%s/final%0d.hex", folder, k);
        if (file_exists(path)) begin
          load_frame(path, plane, 2 * index + 1);
        end
      end
    end

    for (int k = first; k < planes.size(); k++) begin
      check_encoder(k);
    end
    return first;
  endfunction

  function automatic void load_frame(string path, plane_t plane, int key);
    clear_file_words();
    $readmemh(path, file_words);
    model_frame[key] = {};
    for (int k = 0; k < plane.width * plane.height; k++) begin
      model_frame[key].push_back(file_words[k]);
    end
  endfunction

  // register accesses, served in order by the register driver
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int ticket;
    ticket = u_registers.submit(write, address, data);
    wait (u_registers.completed > ticket);
    rdata = u_registers.results[ticket];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    register_access(0, address, 0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    register_access(0, address, 0, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic program_plane(int index);
    plane_t plane;
    plane = planes[index];
    write_register(PLANE_BASE_LO, plane.base[31:0]);
    write_register(PLANE_BASE_HI, 32'(plane.base[39:32]));
    write_register(PLANE_STRIDE, 32'(plane.stride));
    write_register(PLANE_SIZE, 32'(plane.height) << 16 | 32'(plane.width));
    write_register(CBUF_BASE_LO, plane.cbuf[31:0]);
    write_register(CBUF_BASE_HI, 32'(plane.cbuf[39:32]));
  endtask

  task automatic start(int index, bit use_b);
    u_sink.config_change(index);
    program_plane(index);
    clock_b = use_b;
    write_register(CTRL, {30'b0, use_b, 1'b1});
  endtask

  // waits, each bounded
  task automatic wait_frames(int count);
    int target;
    realtime limit;
    target = u_sink.frames_done + count;
    limit = $realtime + 200000.0;
    while (u_sink.frames_done < target) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("no frame done within 200 us (%0d of %0d)", u_sink.frames_done, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_line(int lines);
    realtime limit;
    limit = $realtime + 200000.0;
    while (!(u_sink.in_frame && u_sink.lines_done >= lines)) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("line %0d not reached within 200 us", lines));
        finish_run();
      end
    end
  endtask

  task automatic wait_snoops_taken();
    realtime limit;
    limit = $realtime + 100000.0;
    while (snoop_queue.size() > 0 || u_snoop.offering) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail("snoops not taken within 100 us");
        finish_run();
      end
    end
  endtask

  task automatic wait_hold();
    realtime limit;
    limit = $realtime + 200000.0;
    while (!u_fabric.hold_hit) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("no request for 0x%010h within 200 us", {u_fabric.hold_address, 7'b0}));
        finish_run();
      end
    end
  endtask

  task automatic wait_return_hold();
    realtime limit;
    limit = $realtime + 200000.0;
    while (!u_fabric.return_hold_hit) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("no read of 0x%010h within 200 us", {u_fabric.return_hold_address, 7'b0}));
        finish_run();
      end
    end
  endtask

  task automatic wait_watch();
    realtime limit;
    limit = $realtime + 200000.0;
    while (!u_fabric.watch_hit) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("no request for 0x%010h within 200 us", {u_fabric.watch_address, 7'b0}));
        finish_run();
      end
    end
  endtask

  task automatic wait_ack_hold();
    realtime limit;
    limit = $realtime + 200000.0;
    while (!u_fabric.ack_hold_hit) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("no burst at 0x%010h within 200 us", {u_fabric.ack_hold_address, 5'b0}));
        finish_run();
      end
    end
  endtask

  task automatic wait_started(int frame);
    realtime limit;
    limit = $realtime + 200000.0;
    while (u_sink.frames_started < frame) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("frame %0d not started within 200 us", frame));
        finish_run();
      end
    end
  endtask

  task automatic wait_raw_fetches(string message);
    realtime limit;
    limit = $realtime + 20000.0;
    while (raw_expected.size() > 0) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail(message);
        finish_run();
      end
    end
  endtask

  task automatic hold_request(logic [39:0] address, logic [39:0] alternate = address);
    u_fabric.hold_address = address[39:7];
    u_fabric.hold_alternate = alternate[39:7];
    u_fabric.hold_hit = 0;
    u_fabric.hold_armed = 1;
  endtask

  task automatic release_request();
    u_fabric.hold_armed = 0;
  endtask

  // clear ENABLE, let the frame in progress end, then wait for quiet
  task automatic stop();
    longint seen;
    write_register(CTRL, {30'b0, clock_b, 1'b0});
    do begin
      seen = u_sink.beats;
      #3000;
    end while (u_sink.beats != seen);
    if (u_sink.in_frame) begin
      fail($sformatf("scanout stopped inside frame %0d", u_sink.frames_started));
    end
  endtask

  task automatic check_counters(int frames, int compressed, int raw, int snoops);
    if (frames >= 0) begin
      expect_register(FRAME_COUNT, frames);
    end
    if (compressed >= 0) begin
      expect_register(COMPRESSED_COUNT, compressed);
    end
    if (raw >= 0) begin
      expect_register(RAW_COUNT, raw);
    end
    if (snoops >= 0) begin
      expect_register(SNOOP_COUNT, snoops);
    end
  endtask

  task automatic wait_clock_side(bit use_b);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 20000.0;
    do begin
      read_register(STATUS, status);
      if ($realtime > limit) begin
        fail($sformatf("STATUS 0x%08h: the clock mux did not settle on side %s", status, use_b ? "b" : "a"));
        finish_run();
      end
    end while ((status & (STATUS_A_ON | STATUS_B_ON)) != (use_b ? STATUS_B_ON : STATUS_A_ON));
  endtask

  function automatic void strict_line(int index, int line, int first_pixel = 0);
    plane_t plane;
    logic [39:0] address;
    plane = planes[index];
    address = line_address(plane, line);
    for (int chunk = first_pixel / 32; chunk < (plane.width + 31) / 32; chunk++) begin
      strict_after[address[39:7] + 33'(chunk)] = $realtime;
    end
  endfunction

  function automatic void write_line(int index, int line, int pixels = 0, int repeat_snoops = 1);
    plane_t plane;
    plane = planes[index];
    write_pixels(line_address(plane, line), pixels > 0 ? pixels : plane.width, WRITE_DELTA, repeat_snoops);
  endfunction

  function automatic real throughput(int frame, int first_line, int last_line, int width);
    longint cycles;
    cycles = u_sink.line_last_cycle[frame * 4096 + last_line] - u_sink.line_first_cycle[frame * 4096 + first_line] + 1;
    return 1000.0 * real'(width * (last_line - first_line + 1)) / real'(cycles);
  endfunction

  // the verdict comes from one process; a caller that ends the run waits here for good
  bit run_done = 0;

  task automatic finish_run();
    run_done = 1;
    wait (!run_done);
  endtask

  always begin
    wait (run_done);
    resolve_slot_writes(u_sink.frames_started, 1);
    if (errors == 0) begin
      $display("slot writes checked %0d, model frames compared %0d, reads %0d, snoops %0d", slot_writes_checked,
               u_sink.expected_frames_checked, u_fabric.requests, snoops_accepted);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // common start: all resets at once, with a snoop and a register read waiting on the ports
  task automatic bring_up();
    logic [31:0] value;
    queue_snoop(34'h0, -1);
    fork
      begin
        #20;
        read_register(CTRL, value);
        if (value != 0) begin
          fail($sformatf("CTRL reads 0x%08h after reset", value));
        end
      end
      begin
        #60;
        u_sink.ready_now();
        u_clocks.set_resets(1, 1, 1);
      end
    join
    wait_snoops_taken();
    #100;
  endtask

  function automatic int case_config(string folder);
    foreach (planes[k]) begin
      if (planes[k].folder == folder) begin
        return k;
      end
    end
    fail($sformatf("case %s not loaded", folder));
    return 0;
  endfunction

  // runs
  task automatic run_workload();
    int k;
    real compress;
    real expand;
    k = case_config("tests/cases/workload");
    u_fabric.static_config = k;

    // latencies up to 160 fclk stay within the 230 ns round trip that 32 tags carry at full rate
    u_fabric.latency_max = 160;
    start(k, 0);
    wait_frames(3);
    stop();

    // lines 1 to 5 of the first frame and of the third, the first already compressed
    compress = throughput(1, 1, 5, planes[k].width);
    expand = throughput(3, 1, 5, planes[k].width);
    check_counters(u_sink.frames_done, planes[k].compressed, planes[k].raw, snoops_accepted);
    $display("FIGURE compress_px_per_kcycle %0.1f", compress);
    $display("FIGURE expand_px_per_kcycle %0.1f", expand);
    $display("FIGURE lanes %0d", fbc_pkg::LANES);
    expand_narrow_plane();
  endtask

  // A 256-pixel plane has one segment a line, so every recheck waits for the line just before. The fabric answers
  // in order after a fixed 40 ns, well inside what 32 tags carry at full rate, so the figure is the unit's own.
  task automatic expand_narrow_plane();
    int k;
    int frame;
    int compressed;
    int raw;
    longint cycles;
    real rate;
    k = case_config("tests/cases/expand");
    compressed = planes[case_config("tests/cases/workload")].compressed + planes[k].compressed;
    raw = planes[case_config("tests/cases/workload")].raw + planes[k].raw;
    u_fabric.static_config = k;
    u_fabric.latency_min = 32;
    u_fabric.latency_max = 32;
    u_fabric.beat_spread = 0;
    u_fabric.in_order = 1;
    frame = u_sink.frames_started + 2;
    start(k, 0);
    for (int f = 0; f < 2; f++) begin
      u_sink.expect_frame(k, 2 * k + 1);
      wait_frames(1);
    end
    stop();
    check_counters(u_sink.frames_done, compressed, raw, snoops_accepted);

    // the second frame, the first to expand
    cycles = u_sink.line_last_cycle[frame * 4096 + planes[k].height - 1] - u_sink.line_first_cycle[frame * 4096]
             + 1;
    rate = 1000.0 * real'(planes[k].width * planes[k].height) / real'(cycles) / real'(fbc_pkg::LANES);
    $display("expansion of the 256-pixel plane: %0d core cycles for %0d lines", cycles, planes[k].height);
    $display("FIGURE expand256_px_per_lane_kcycle %0.1f", rate);
    if (rate < 800.0) begin
      fail($sformatf("expansion of a 256-pixel plane at %0.1f pixels per lane per 1000 core cycles (%0d cycles for %0d lines), under the 800.0 required",
                     rate, cycles, planes[k].height));
    end
  endtask

  task automatic run_snoop_refetch();
    int wide;
    int narrow;
    int single;
    int started;
    wide = case_config("tests/cases/workload");
    narrow = case_config("tests/cases/narrow");
    u_sink.ready_percent = 85;
    u_fabric.request_ready_percent = 90;

    // line 2 written and snooped once its fetch is done, before line 3 is looked up
    start(wide, 0);
    wait_frames(2);
    hold_request(line_address(planes[wide], 3), planes[wide].cbuf + 40'(512 * 16 * 3));
    wait_hold();
    write_line(wide, 2);
    release_request();
    wait_frames(2);

    // the same on line 4, with the requests held while the mark lands
    hold_request(line_address(planes[wide], 5), planes[wide].cbuf + 40'(512 * 16 * 5));
    wait_hold();
    write_line(wide, 4);
    repeat (300) @(posedge fclk);
    release_request();
    wait_frames(2);

    // line 4 written before its own first request, raw or slot, is taken
    hold_request(line_address(planes[wide], 4), planes[wide].cbuf + 40'(512 * 16 * 4));
    wait_hold();
    write_line(wide, 4);
    release_request();
    wait_frames(2);
    u_sink.expect_frame(wide, 2 * wide + 1);
    wait_frames(1);
    stop();

    // narrow plane: line 10 written while its raw read waits and lines below are looked up
    start(narrow, 0);
    wait_frames(2);
    hold_request(line_address(planes[narrow], 10), planes[narrow].cbuf + 40'(512 * 16 * 10));
    wait_hold();
    repeat (400) @(posedge fclk);
    write_line(narrow, 10);
    wait_snoops_taken();
    #100;
    strict_line(narrow, 10);
    release_request();
    wait_frames(2);

    // mark bound: line 12's slot request waits until its snoop is marked, so it must be shown new
    hold_request(planes[narrow].cbuf + 40'(512 * 16 * 12), line_address(planes[narrow], 12));
    wait_hold();
    write_line(narrow, 12);
    wait_snoops_taken();
    #(mark_bound);
    strict_line(narrow, 12);
    release_request();
    wait_frames(2);
    u_sink.expect_frame(narrow, 2 * narrow + 1);
    wait_frames(1);
    stop();

    // a plane of one line: frame F's header burst is written, line 0 is written and marked, and the burst's
    // acknowledgment waits for 2 us, long enough for several frames, so frame F + 1 must wait for F's update
    single = narrow + 1;
    u_fabric.ack_hold_address = planes[single].cbuf[39:5];
    u_fabric.ack_hold_hit = 0;
    u_fabric.ack_hold_armed = 1;
    start(single, 0);
    wait_ack_hold();
    write_line(single, 0);
    wait_snoops_taken();
    #(mark_bound);

    // frame F stays open at the plane until the next frame start, since the configuration before it shows alike
    wait_line(1);
    started = u_sink.frames_started;
    strict_line(single, 0);
    repeat (1600) @(posedge fclk);
    if (u_sink.frames_started != started) begin
      fail($sformatf("%0d frames started while the update of frame %0d waited for its acknowledgment",
                     u_sink.frames_started - started, started));
    end
    raw_expected_config = single;
    raw_expected[0] = 2;
    u_fabric.ack_hold_armed = 0;
    wait_started(started + 1);
    u_sink.expect_frame(single, 2 * single + 1);
    wait_frames(1);
    u_sink.expect_frame(single, 2 * single + 1);
    wait_frames(1);
    stop();
    if (raw_expected.size() != 0) begin
      fail("line 0 was not fetched raw in the two frames after the held acknowledgment");
    end
    raw_expected_config = -1;
    check_counters(u_sink.frames_done, -1, -1, snoops_accepted);

    short_slot_rewinds();
  endtask

  // short-rewind planes: lines whose short slot is rewound, first with its beats held and then streamed
  localparam int HELD_LINE = 4;
  localparam int STREAMED_LINE = 8;

  function automatic logic [39:0] short_raw(int k, int line);
    return line_address(planes[k], line) + 40'd1024;
  endfunction

  function automatic logic [39:0] short_slot(int k, int line);
    return planes[k].cbuf + 40'(8192 * line + 512);
  endfunction

  // the plane has taken pixel x of the line in the given frame, or a later one
  function automatic bit plane_past(int frame, int line, int x);
    return u_sink.frames_started > frame
           || (u_sink.frames_started == frame && u_sink.in_frame
               && (u_sink.line > line || (u_sink.line == line && u_sink.x > x)));
  endfunction

  // Segment 0 of every line is noise and never fits, so the short segment holds the only slot of a line. Lines
  // L - 2 are written while the plane holds the last line of the compressing frame, so lines L - 2 and L - 1 are
  // fetched raw in the next frame while line L still expands. There the raw read of (L - 1, 1) is held while the
  // lookups run ahead, and line L - 1 is written and marked. A slot read of (L, 1) after that shows that its lookup
  // came before the mark, so its recheck, which follows the delivery of (L - 1, 1), must fail and fetch (L, 1)
  // again raw. Without the rewind (L, 1) would expand against the new pixels above it.
  task automatic short_slot_rewinds();
    int first;
    int frame;
    first = case_config("tests/cases/short_rewind");
    for (int k = first; k < first + 2; k++) begin
      if (k == first) begin
        frame = u_sink.frames_started + 1;
        start(k, 0);
      end else begin
        u_sink.config_change(k);
        program_plane(k);
        check_frame_left(k - 1, "the next short-rewind plane");
        frame += 3;
      end

      // The plane stops inside the last line of the compressing frame, so that the next frame looks nothing up
      // before the marks land. The wait lets the updates of the lines above land first.
      wait_started(frame);
      wait_line(planes[k].height - 1);
      u_sink.hold = 1;
      repeat (100) @(posedge fclk);
      write_line(k, HELD_LINE - 2);
      write_line(k, STREAMED_LINE - 2);
      wait_snoops_taken();
      #(mark_bound);
      if (u_sink.frames_started != frame || u_sink.lines_done != planes[k].height - 1) begin
        fail($sformatf("the writes of lines %0d and %0d were not taken inside the last line of the compressing frame",
                       HELD_LINE - 2, STREAMED_LINE - 2));
      end
      hold_request(short_raw(k, HELD_LINE - 1));
      u_sink.hold = 0;
      held_short_rewind(k, frame + 1);
      hold_request(short_raw(k, STREAMED_LINE - 1));
      streamed_short_rewind(k, frame + 1);
      raw_expected_config = -1;

      // the frame after shows memory
      wait_started(frame + 2);
      u_sink.expect_frame(k, 2 * k + 1);
    end
    write_register(CTRL, {30'b0, clock_b, 1'b0});
    check_frame_left(first + 1, "ENABLE = 0");
    wait_frames(1);
    check_counters(u_sink.frames_done, -1, -1, snoops_accepted);
  endtask

  // line L - 1 written and marked while the raw read of its short segment waits at the port
  task automatic write_above_short(int k, int line);
    wait_hold();
    repeat (100) @(posedge fclk);
    write_line(k, line - 1);
    wait_snoops_taken();
    #(mark_bound);
    strict_line(k, line - 1, 256);
  endtask

  // the slot read of (L, 1) once the raw read above is released, after which (L, 1) is owed a raw fetch
  task automatic expect_short_refetch(int k, int line, int frame);
    u_fabric.watch_hit = 0;
    release_request();
    while (!u_fabric.watch_hit) begin
      @(posedge fclk);
      if (plane_past(frame, line, planes[k].width - 1)) begin
        fail($sformatf("no slot read of line %0d segment 1 after the write above it, so no recheck was made to fail",
                       line));
        return;
      end
    end
    raw_expected_config = k;
    raw_expected[16 * line + 1] = 1;
  endtask

  // The slot's returns wait until the plane has taken segment 0 of line L, so the recheck fails before any beat
  // of the slot is back.
  task automatic held_short_rewind(int k, int frame);
    logic [39:0] slot;
    realtime limit;
    slot = short_slot(k, HELD_LINE);
    write_above_short(k, HELD_LINE);
    u_fabric.return_hold_address = slot[39:7];
    u_fabric.return_hold_blocks = 4;
    u_fabric.return_hold_hit = 0;
    u_fabric.return_hold_armed = 1;
    u_fabric.watch_address = slot[39:7];
    u_fabric.watch_blocks = 4;
    expect_short_refetch(k, HELD_LINE, frame);

    limit = $realtime + 20000.0;
    while (!plane_past(frame, HELD_LINE, 255)) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("segment 0 of line %0d not delivered while the slot below it was held", HELD_LINE));
        finish_run();
      end
    end
    repeat (100) @(posedge fclk);
    u_fabric.return_hold_armed = 0;
    wait_raw_fetches($sformatf("line %0d segment 1 of the %0d-pixel plane was not fetched again raw after its held slot",
                               HELD_LINE, planes[k].width));
  endtask

  // The raw read above is held back until every beat of the slot has returned, so the slot streams toward the
  // decompressor as soon as the line above is delivered, and its recheck fails with beats taken.
  task automatic streamed_short_rewind(int k, int frame);
    logic [39:0] slot;
    logic [39:0] above;
    realtime limit;
    slot = short_slot(k, STREAMED_LINE);
    above = short_raw(k, STREAMED_LINE - 1);
    write_above_short(k, STREAMED_LINE);
    u_fabric.return_hold_address = above[39:7];
    u_fabric.return_hold_blocks = (planes[k].width - 256 + 31) / 32;
    u_fabric.return_hold_hit = 0;
    u_fabric.return_hold_armed = 1;
    u_fabric.watch_address = slot[39:7];
    u_fabric.watch_blocks = 4;
    u_fabric.watch_returned = 0;
    expect_short_refetch(k, STREAMED_LINE, frame);

    limit = $realtime + 20000.0;
    while (u_fabric.watch_returned < 4) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("the slot of line %0d segment 1 did not return while the line above was held", STREAMED_LINE));
        finish_run();
      end
    end
    u_fabric.return_hold_armed = 0;
    wait_raw_fetches($sformatf("line %0d segment 1 of the %0d-pixel plane was not fetched again raw after its streamed slot",
                               STREAMED_LINE, planes[k].width));
  endtask

  // The first lookup of frame 1 comes after the update of the last line is written, so after the acknowledgment of
  // that slot's header burst, which is held until 5 fclk plus 3 core cycles after a snoop of line 0 is taken behind
  // filler snoops. Lines 0 and 1 must then be fetched raw. The fillers mark odd lines in one macro pair that neither
  // the lookup of line 0 nor the update of the last line reads, so both go to the table without waiting.
  task automatic first_lookup_meets_queue(int k);
    plane_t plane;
    logic [39:0] address;
    int fillers[$];
    int next;
    longint refused;
    realtime window;
    realtime taken;
    realtime limit;
    plane = planes[k];
    window = 10.0 * u_clocks.fabric_half + 6.0 * (clock_b ? u_clocks.b_half : u_clocks.a_half);
    for (int f = 7; f < plane.height; f += 10) begin
      fillers.push_back(f);
    end

    // frame 0 delivered, its last update waiting
    wait_ack_hold();
    limit = $realtime + 20000.0;
    while (u_sink.lines_done < plane.height) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail("frame 0 not delivered while its last acknowledgment was held");
        finish_run();
      end
    end

    // fillers until the FIFO has refused some, then line 0
    next = 0;
    refused = u_snoop.refused;
    while (u_snoop.refused - refused < 16) begin
      if (snoop_queue.size() < 2) begin
        address = line_address(plane, fillers[next % fillers.size()]);
        queue_snoop(address[39:6], -1);
        next++;
      end
      @(posedge fclk);
    end
    address = line_address(plane, 0);
    queue_snoop(address[39:6], -1);
    wait_snoops_taken();
    taken = u_snoop.taken_time;

    // the acknowledgment once the snoop is in the lookups' view
    raw_expected_config = k;
    raw_expected[0] = 1;
    raw_expected[16] = 1;
    while ($realtime < taken + window) begin
      @(posedge fclk);
    end
    @(negedge fclk);
    u_fabric.ack_hold_armed = 0;
    wait_raw_fetches("lines 0 and 1 were not fetched raw in the frame after the held acknowledgment");
    $display("first lookup of frame 1: snoop of line 0 taken at %0.3f ns, acknowledgment at %0.3f ns", taken,
             u_fabric.ack_hold_done);
    raw_expected_config = -1;
  endtask

  // Line L's recheck comes 16 core cycles or more after the last beat of line L - 1 leaves the return buffer. The
  // last block of that slot is held back, with lines up to L - 1 delivered, while filler snoops that read and write
  // one macro pair back the FIFO up. The write of L is offered delay fclk cycles after the block is back, so its
  // snoop queues behind fillers close to the recheck. A snoop taken up to 13 core cycles less 5 fclk after the
  // block is in the lookups' view at the recheck, which must then fetch L again raw; a later one expects nothing.
  task automatic recheck_meets_queue(int k, int line, int delay, inout int counted);
    plane_t plane;
    logic [39:0] address;
    int fillers[$];
    int next;
    int id;
    int cycles;
    longint refused;
    realtime core_period;
    realtime latest;
    realtime limit;
    plane = planes[k];
    core_period = clock_b ? 2.0 * u_clocks.b_half : 2.0 * u_clocks.a_half;
    for (int f = 1; f < plane.height; f += 10) begin
      if (f < line - 2 || f > line + 1) begin
        fillers.push_back(f);
      end
    end

    address = plane.cbuf + 40'(8192 * (line - 1) + 384);
    u_fabric.return_hold_address = address[39:7];
    u_fabric.return_hold_blocks = 1;
    u_fabric.return_hold_hit = 0;
    u_fabric.return_hold_done = 0;
    u_fabric.return_hold_armed = 1;
    address = plane.cbuf + 40'(8192 * (line + 1) + 384);
    u_fabric.watch_address = address[39:7];
    u_fabric.watch_hit = 0;
    wait_watch();
    limit = $realtime + 20000.0;
    while (u_sink.lines_done < line) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("line %0d not delivered while the last block of its slot was held", line - 1));
        finish_run();
      end
    end

    // fillers until the FIFO has refused some, then the block goes, and the write of L follows
    next = 0;
    cycles = 0;
    refused = u_snoop.refused;
    id = -1;
    while (id < 0 || write_done[id] >= forever_time) begin
      if (u_fabric.return_hold_armed && u_snoop.refused - refused >= 16) begin
        u_fabric.return_hold_armed = 0;
      end
      if (u_fabric.return_hold_done > 0.0) begin
        cycles++;
      end
      if (id < 0 && cycles > delay) begin
        write_pixels(line_address(plane, line), 16, WRITE_DELTA);
        id = write_count - 1;
      end else if (snoop_queue.size() < 2) begin
        address = line_address(plane, fillers[next % fillers.size()]);
        queue_snoop(address[39:6], -1);
        next++;
      end
      @(posedge fclk);
    end

    // the recheck owes L a raw fetch if the snoop was in the lookups' view by then
    latest = u_fabric.return_hold_done + 13.0 * core_period - 10.0 * u_clocks.fabric_half;
    $display("recheck of line %0d: block back at %0.3f ns, snoop taken at %0.3f ns, latest %0.3f ns", line,
             u_fabric.return_hold_done, write_done[id], latest);
    if (write_done[id] <= latest) begin
      raw_expected[16 * line] = 1;
      raw_expected[16 * (line + 1)] = 1;
      counted++;
    end
    wait_snoops_taken();
  endtask

  task automatic run_snoop_fifo();
    int k;
    int counted;
    logic [39:0] address;
    int recheck_lines[2] = '{36, 76};
    int recheck_delays[2] = '{0, 2};
    k = case_config("tests/cases/tall");
    u_sink.ready_percent = 90;
    u_fabric.request_ready_percent = 90;
    address = planes[k].cbuf + 40'(8192 * (planes[k].height - 1));
    u_fabric.ack_hold_address = address[39:5];
    u_fabric.ack_hold_hit = 0;
    u_fabric.ack_hold_armed = 1;
    start(k, 1);
    wait_clock_side(1);
    first_lookup_meets_queue(k);

    // a burst of 64 snoops for line 40 fills the snoop FIFO while its slot request waits
    hold_request(planes[k].cbuf + 40'(512 * 16 * 40), line_address(planes[k], 40));
    wait_hold();
    write_line(k, 40, 0, 4);
    wait_snoops_taken();
    #(mark_bound);
    strict_line(k, 40);
    release_request();
    wait_frames(1);

    // one snoop an fclk for lines 0, 10, ..., 90, all in one table macro, with lines 40 and 41 in flight
    wait_line(36);
    for (int line = 0; line < 96; line += 10) begin
      write_line(k, line, 16);
    end
    wait_snoops_taken();
    raw_expected_config = k;
    for (int line = 0; line < 96; line += 10) begin
      if (line != 40) begin
        raw_expected[16 * line] = 1;
        raw_expected[16 * (line + 1)] = 1;
      end
    end
    wait_frames(1);

    // in the frame after, a snoop queued behind others when its line is rechecked, at two distances
    wait_line(2);
    counted = 0;
    foreach (recheck_lines[i]) begin
      recheck_meets_queue(k, recheck_lines[i], recheck_delays[i], counted);
    end
    wait_frames(1);
    if (counted == 0) begin
      fail("no snoop was taken early enough to be owed to the recheck of its line");
    end
    if (raw_expected.size() != 0) begin
      fail($sformatf("%0d snooped lines were not fetched again raw", raw_expected.size()));
    end
    raw_expected_config = -1;
    u_sink.expect_frame(k, 2 * k + 1);
    wait_frames(1);
    stop();
    check_counters(u_sink.frames_done, -1, -1, snoops_accepted);
  endtask

  // snoop_stream writes, as the case generator applies them: 64 B each, over 37 lines of 48 in turn, the block
  // advancing once per round
  localparam int STREAM_WRITES = 37 * 16 * 14;

  function automatic logic [39:0] stream_address(plane_t plane, int write);
    return line_address(plane, (7 * (write % 37) + 3) % 48) + 40'(64 * (write / 37 % 16));
  endfunction

  task automatic run_snoop_stream();
    int k;
    int first;
    int last;
    int written;
    longint refused;
    longint cycles;
    real rate;
    k = case_config("tests/cases/tall") + 1;
    start(k, 1);
    wait_clock_side(1);
    wait_frames(1);

    // in FUNC_LO a snoop offered every fclk is 1.28 a core cycle, and the snoops in the FIFO never share a line, so marks take the table
    first = u_sink.frames_started + 1;
    written = 0;
    refused = u_snoop.refused;
    cycles = fclk_edges;
    while (written < STREAM_WRITES) begin
      if (snoop_queue.size() < 8) begin
        write_pixels(stream_address(planes[k], written), 16, WRITE_DELTA);
        written++;
      end
      @(posedge fclk);
    end
    wait_snoops_taken();
    last = u_sink.frames_done;
    refused = u_snoop.refused - refused;
    cycles = fclk_edges - cycles;
    $display("stream: %0d snoops accepted in %0d fclk cycles, %0d refused, frames %0d to %0d inside the stream",
             snoops_accepted, cycles, refused, first, last);
    if (refused == 0) begin
      fail("the snoop FIFO never filled during the stream, so no lookup or update waited for marks");
    end
    if (last - first + 1 < 2) begin
      fail($sformatf("only %0d whole frames inside the snoop stream, 2 needed for the rate", last - first + 1));
    end else begin
      rate = 1000.0 * real'(planes[k].width * planes[k].height * (last - first + 1))
             / real'(u_sink.line_last_cycle[last * 4096 + planes[k].height - 1] - u_sink.line_first_cycle[first * 4096] + 1);
      $display("FIGURE snoop_stream_px_per_kcycle %0.1f", rate);
      if (rate < 750.0 * fbc_pkg::LANES) begin
        fail($sformatf("throughput under a full snoop stream is %0.1f pixels per 1000 cycles", rate));
      end
    end

    // once the last mark has landed, the frame after the one in progress must be the model's
    wait_frames(2);
    u_sink.expect_frame(k, 2 * k + 1);
    wait_frames(1);
    stop();
    check_counters(u_sink.frames_done, -1, -1, snoops_accepted);

    // a plane of 646 lines, whose lines from 640 on are the first at table macro address 64; one frame, checked
    // against memory
    first = u_sink.frames_done;
    start(k + 1, 0);
    wait_line(1);
    stop();
    if (u_sink.frames_done != first + 1) begin
      fail($sformatf("%0d frames of the 646-line plane, 1 expected", u_sink.frames_done - first));
    end
  endtask

  task automatic run_uncompressible();
    int k;
    int wide;
    logic [39:0] segment;
    k = case_config("tests/cases/uncompressible");
    wide = k + 1;
    u_fabric.static_config = k;
    u_sink.ready_percent = 70;
    u_fabric.request_ready_percent = 80;
    u_fabric.write_ready_percent = 70;
    start(k, 0);
    for (int frame = 0; frame < 3; frame++) begin
      u_sink.expect_frame(k, 2 * k);
      wait_frames(1);
    end
    stop();
    check_counters(u_sink.frames_done, planes[k].compressed, planes[k].raw, snoops_accepted);

    // line 0 segment 0 does not fit and line 1 segment 0 does; line 0 is written after its raw reads and before any
    // of their data returns, so the RAW update must keep the mark and line 1 must be fetched raw again
    u_fabric.static_config = -1;
    segment = line_address(planes[wide], 0);
    u_fabric.return_hold_address = segment[39:7];
    u_fabric.return_hold_blocks = 8;
    u_fabric.return_hold_hit = 0;
    u_fabric.return_hold_armed = 1;
    start(wide, 0);
    wait_return_hold();
    write_line(wide, 0, 256);
    wait_snoops_taken();
    #(mark_bound);
    raw_expected_config = wide;
    raw_expected[16] = 2;
    u_fabric.return_hold_armed = 0;
    wait_frames(1);
    u_sink.expect_frame(wide, 2 * wide + 1);
    wait_frames(1);
    u_sink.expect_frame(wide, 2 * wide + 1);
    wait_frames(1);
    stop();
    if (raw_expected.size() != 0) begin
      fail("line 1 segment 0 was not fetched raw in the frame with the write and the frame after it");
    end
    raw_expected_config = -1;
    check_counters(u_sink.frames_done, -1, planes[k].raw + planes[wide].raw_issued, snoops_accepted);
    close_wait_under_back_pressure();
  endtask

  // The compressor has two close entries. The write port stops on header beat i of (L - 1, 1), so the eight beats
  // behind it fill the write path and the compressor's output stops on header beat i of (L, 1), which keeps the
  // first entry. The full segment below closes into the second, and (L + 1, 1) must then wait to close. (L, 1)
  // repeats the line above and writes one burst where (L + 1, 1) writes two, so an overwritten entry would leave an
  // update waiting for an acknowledgment that never comes. The plane is always ready, so that the two groups of
  // (L + 1, 1) close before its first header meets a full row, which would hold it back anyway.
  task automatic close_wait_under_back_pressure();
    int k;
    int frame;
    int compressed;
    int raw;
    logic [39:0] beat;
    logic [31:0] value;
    int lines[3] = '{3, 5, 7};
    k = case_config("tests/cases/close_wait");
    read_register(COMPRESSED_COUNT, value);
    compressed = int'(value) + planes[k].compressed;
    read_register(RAW_COUNT, value);
    raw = int'(value) + planes[k].raw;

    // the compressing frame, with a stop on header beats 0, 1 and 2
    foreach (lines[i]) begin
      beat = planes[k].cbuf + 40'(8192 * (lines[i] - 1) + 512 + 32 * i);
      u_fabric.write_hold_beats.push_back(beat[39:5]);
    end
    u_fabric.write_hold_cycles = 400;
    u_fabric.static_config = k;
    u_sink.ready_percent = 100;
    frame = u_sink.frames_started + 1;
    start(k, 0);
    u_sink.expect_frame(k, 2 * k);
    wait_frames(1);
    if (u_fabric.write_hold_beats.size() != 0) begin
      fail($sformatf("%0d write port stops of the close-wait plane not reached in its compressing frame",
                     u_fabric.write_hold_beats.size()));
    end

    // the expanding frame, with ENABLE cleared inside it
    wait_started(frame + 1);
    u_sink.expect_frame(k, 2 * k);
    write_register(CTRL, {30'b0, clock_b, 1'b0});
    check_frame_left(k, "ENABLE = 0");
    wait_frames(1);
    check_counters(u_sink.frames_done, compressed, raw, snoops_accepted);
  endtask

  task automatic run_page_flip();
    int first;
    first = case_config("tests/cases/flip");
    u_sink.ready_percent = 85;
    u_fabric.request_ready_percent = 90;
    start(first, 0);
    wait_frames(3);

    // the second buffer is written while the first is shown, so its snoops are dropped, then flipped to
    wait_line(3);
    write_line(first + 1, 1);
    write_line(first + 1, 4);
    wait_snoops_taken();
    u_sink.config_change(first + 1);
    write_register(PLANE_BASE_LO, planes[first + 1].base[31:0]);
    wait_frames(4);
    u_sink.expect_frame(first + 1, 2 * (first + 1) + 1);
    wait_frames(1);

    // a new stride, then a write that only the new stride maps into the plane
    u_sink.config_change(first + 2);
    write_register(PLANE_STRIDE, 32'(planes[first + 2].stride));
    wait_frames(4);
    wait_line(2);
    write_line(first + 2, 9);
    wait_frames(3);
    u_sink.expect_frame(first + 2, 2 * (first + 2) + 1);
    wait_frames(1);

    // a new height, then a write below the old last line
    u_sink.config_change(first + 3);
    write_register(PLANE_SIZE, 32'(planes[first + 3].height) << 16 | 32'(planes[first + 3].width));
    wait_frames(4);
    wait_line(3);
    write_line(first + 3, 15);
    wait_frames(3);
    u_sink.expect_frame(first + 3, 2 * (first + 3) + 1);
    wait_frames(1);
    stop();
    if (u_sink.committed != first + 3) begin
      fail("the last configuration was never shown");
    end
    check_counters(u_sink.frames_done, -1, -1, snoops_accepted);
  endtask

  // a register access, a snoop and plane ready raised while the resets are asserted, so that each is up in the
  // first cycle after their release
  task automatic release_with_access(int index, int line, bit write, logic [15:0] address, logic [31:0] data,
                                     output logic [31:0] rdata);
    int ticket;
    ticket = u_registers.submit(write, address, data);
    write_line(index, line);
    u_sink.hold = 0;
    u_sink.ready_now();
    #10;
    u_clocks.set_resets(1, 1, 1);
    wait (u_registers.completed > ticket);
    rdata = u_registers.results[ticket];
  endtask

  // a reset alone in mid-frame, held 40 ns
  task automatic reset_alone(bit core, bit fabric, bit registers, int index, int line);
    logic [31:0] unused;
    u_clocks.set_resets(!core, !fabric, !registers);
    u_sink.reset_seen();
    #30;
    release_with_access(index, line, 1, CTRL, {30'b0, clock_b, !registers}, unused);
  endtask

  task automatic run_reset_core();
    int k;
    k = case_config("tests/cases/workload");
    u_sink.ready_percent = 85;
    start(k, 0);
    wait_frames(2);
    wait_line(2);
    u_sink.hold = 1;
    repeat (40) @(posedge fclk);
    if (!pln_valid) begin
      fail("no plane beat waiting before the core reset");
    end
    reset_alone(1, 0, 0, k, 1);
    reset_inside_burst(k);
    wait_frames(3);

    // again in FUNC_LO, where the cdclk_b side of the mux must stop the core clock
    write_register(CTRL, 32'h3);
    clock_b = 1;
    wait_clock_side(1);
    wait_line(2);
    reset_alone(1, 0, 0, k, 1);
    wait_frames(1);
    stop();
    check_counters(u_sink.frames_since_reset, -1, -1, -1);
  endtask

  // The table was swept, so the frame after the reset compresses. The write port stops on beat 1 of the header
  // burst of (2, 0), and a core reset then cuts that burst short.
  task automatic reset_inside_burst(int k);
    int cut;
    realtime limit;
    logic [39:0] beat;
    beat = planes[k].cbuf + 40'(8192 * 2 + 32);
    u_fabric.write_hold_beats.push_back(beat[39:5]);
    u_fabric.write_hold_cycles = 200;
    cut = u_fabric.cut_bursts;
    limit = $realtime + 20000.0;
    while (u_fabric.write_hold_beats.size() > 0) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("no write of header beat 0x%010h within 20 us of the core reset", beat));
        finish_run();
      end
    end
    reset_alone(1, 0, 0, k, 3);
    wait (u_fabric.write_hold_left == 0);
    repeat (20) @(posedge fclk);
    if (u_fabric.cut_bursts != cut + 1) begin
      fail($sformatf("%0d bursts ended with a repeated beat after a core reset inside a header burst, 1 expected",
                     u_fabric.cut_bursts - cut));
    end
  endtask

  task automatic run_reset_fab();
    int k;
    k = case_config("tests/cases/workload");
    u_sink.ready_percent = 85;
    u_fabric.ack_delay_min = 100;
    u_fabric.ack_delay_max = 200;
    start(k, 0);

    // in the first frame, with writes and acknowledgments outstanding
    wait_line(2);
    write_line(k, 5);
    reset_alone(0, 1, 0, k, 3);
    wait_frames(3);

    // in mid-refetch
    wait_line(3);
    write_line(k, 0);
    reset_alone(0, 1, 0, k, 4);
    wait_frames(3);
    stop();
    check_counters(u_sink.frames_since_reset, -1, -1, -1);
  endtask

  task automatic run_reset_reg();
    int k;
    longint beats;
    longint cycles;
    logic [31:0] value;
    k = case_config("tests/cases/workload");
    u_sink.ready_percent = 85;
    start(k, 0);
    wait_frames(2);

    // a counter read waits while the register reset comes, then CTRL reads 0 and scanout stops
    wait_line(2);
    u_registers.start_read(FRAME_COUNT);
    u_clocks.set_resets(1, 1, 0);
    u_sink.reset_seen();
    u_registers.drop_request();
    #25;
    release_with_access(k, 2, 0, CTRL, 0, value);
    if (value != 0) begin
      fail($sformatf("CTRL reads 0x%08h after a register reset", value));
    end
    beats = u_sink.beats;
    #4000;
    if (u_sink.beats != beats) begin
      fail("scanout went on after a register reset cleared ENABLE");
    end
    start(k, 0);
    wait_frames(3);

    // in FUNC_LO with cdclk_a stopped, the clock select survives a register reset alone
    write_register(CTRL, 32'h3);
    clock_b = 1;
    wait_clock_side(1);
    wait_frames(1);
    u_clocks.stop_a();
    #100;
    u_clocks.set_resets(1, 1, 0);
    u_sink.reset_seen();
    #30;
    release_with_access(k, 3, 0, CTRL, 0, value);
    if (value != 32'h2) begin
      fail($sformatf("CTRL reads 0x%08h after a register reset in FUNC_LO, expected 0x00000002", value));
    end
    expect_register(STATUS, STATUS_B_ON, STATUS_A_ON | STATUS_B_ON);
    cycles = u_sink.cycle;
    beats = u_sink.beats;
    #200;
    if (u_sink.cycle - cycles < 100) begin
      fail($sformatf("the core clock ran %0d cycles in 200 ns after the register reset", u_sink.cycle - cycles));
    end
    #2000;
    if (u_sink.beats != beats) begin
      fail("scanout went on after a register reset cleared ENABLE");
    end
    start(k, 1);
    wait_frames(3);
    stop();
    check_counters(u_sink.frames_since_reset, -1, -1, -1);
    u_clocks.start_a();
  endtask

  task automatic run_clock_switch();
    int k;
    k = case_config("tests/cases/workload");
    u_sink.ready_percent = 90;
    start(k, 0);
    wait_frames(2);
    wait_line(1);
    write_register(CTRL, 32'h3);
    clock_b = 1;
    wait_clock_side(1);
    wait_frames(2);
    wait_line(3);
    write_register(CTRL, 32'h1);
    clock_b = 0;
    wait_clock_side(0);
    wait_frames(2);
    stop();
    check_counters(u_sink.frames_done, planes[k].compressed, planes[k].raw, snoops_accepted);
  endtask

  task automatic run_odd_widths();
    int first;
    int compressed;
    int raw;
    first = case_config("tests/cases/odd_widths");
    u_sink.ready_percent = 80;
    u_fabric.request_ready_percent = 85;
    u_fabric.write_ready_percent = 85;
    compressed = 0;
    raw = 0;
    for (int k = first; k < first + 4; k++) begin
      u_fabric.static_config = k;
      start(k, 0);
      for (int frame = 0; frame < 3; frame++) begin
        u_sink.expect_frame(k, 2 * k);
        wait_frames(1);
      end
      stop();
      compressed += planes[k].compressed;
      raw += planes[k].raw;
      check_counters(u_sink.frames_done, compressed, raw, snoops_accepted);
    end
    reset_with_line_end_queued(first + 3);
    short_tail_rates();
    watch_cases();
  endtask

  // The plane queue's storage takes no reset, and a reset returns its head to entry 0. The plane is stopped two
  // beats before a line end that lands in entry 0, so a fabric reset leaves the queue empty with that line end at
  // its head. The sink's beat count gives the entry of each beat because the run has had no reset since bring-up
  // and every frame so far was delivered whole.
  task automatic reset_with_line_end_queued(int k);
    int line_beats;
    longint line_end_beat;
    line_beats = planes[k].width / 4;
    line_end_beat = u_sink.beats + line_beats - 1;
    for (int n = 0; n < 4 && line_end_beat % 4 != 0; n++) begin
      line_end_beat += line_beats;
    end
    if (line_end_beat % 4 != 0) begin
      fail($sformatf("no line end of a %0d-pixel plane lands in queue entry 0", planes[k].width));
      return;
    end

    // stopped with the line end queued
    u_fabric.static_config = -1;
    start(k, 0);
    wait (u_sink.beats == line_end_beat - 2);
    u_sink.hold = 1;
    repeat (40) @(posedge fclk);
    if (!pln_valid) begin
      fail("no plane beat waiting before the fabric reset");
    end

    reset_alone(0, 1, 0, k, 0);
    wait_frames(1);
    stop();
    check_counters(u_sink.frames_since_reset, -1, -1, -1);
  endtask

  // base of the first frame of every short-tail plane, where memory holds only zeros
  localparam logic [39:0] BLANK_BASE = 40'h1_6000_0000;

  // pixels per lane per 1000 core cycles, from the first beat of a frame to its last
  function automatic real lane_rate(int frame, int index);
    longint cycles;
    cycles = u_sink.line_last_cycle[frame * 4096 + planes[index].height - 1] - u_sink.line_first_cycle[frame * 4096]
             + 1;
    return 1000.0 * real'(planes[index].width * planes[index].height) / real'(cycles) / real'(fbc_pkg::LANES);
  endfunction

  // A register write inside a frame is taken at its end only if acknowledged 25 ns before it, and a line takes
  // longer than that.
  function automatic void check_frame_left(int index, string what);
    if (!u_sink.in_frame || u_sink.lines_done >= planes[index].height - 1) begin
      fail($sformatf("%s written too late in frame %0d to be taken at its end", what, u_sink.frames_started));
    end
  endfunction

  // Planes whose lines end in a short segment must reach the full rate, or 960 where that segment is one group.
  // Reads return in order after 32 fclk (40 ns), bursts are acknowledged 32 fclk after their last beat, and every
  // ready stays high. Each plane is written with ENABLE set and first shown from a blank buffer, so that the sink
  // can tell the two buffers apart. A new base then sweeps the table, and the second compressing frame and the
  // expanding frame after it are measured.
  task automatic short_tail_rates();
    int first;
    int blank;
    int frame;
    int compressed;
    int raw;
    int checked;
    int width;
    int measured[$];
    string direction;
    real rate;
    real required;
    logic [31:0] value;
    plane_t plane;
    first = case_config("tests/cases/short_tail");
    u_sink.ready_percent = 100;
    u_fabric.request_ready_percent = 100;
    u_fabric.write_ready_percent = 100;
    u_fabric.latency_min = 32;
    u_fabric.latency_max = 32;
    u_fabric.beat_spread = 0;
    u_fabric.in_order = 1;
    u_fabric.ack_delay_min = 32;
    u_fabric.ack_delay_max = 32;
    read_register(COMPRESSED_COUNT, value);
    compressed = int'(value);
    read_register(RAW_COUNT, value);
    raw = int'(value);
    checked = u_sink.expected_frames_checked;

    for (int k = first; k < first + 4; k++) begin
      plane = planes[k];
      plane.base = BLANK_BASE;
      blank = planes.size();
      planes.push_back(plane);

      // every segment fits, in the blank frame as in the measured one
      compressed += 2 * planes[k].compressed;

      // the blank buffer, from the next frame start
      u_fabric.static_config = -1;
      frame = u_sink.frames_started + 1;
      if (k == first) begin
        start(blank, 0);
      end else begin
        u_sink.config_change(blank);
        program_plane(blank);
        check_frame_left(k - 1, "the next plane");
      end

      // the new base, compressed again
      wait_started(frame);
      u_sink.config_change(k);
      write_register(PLANE_BASE_LO, planes[k].base[31:0]);
      check_frame_left(blank, "the new base");
      u_sink.expect_frame(k, 2 * k + 1);
      wait_started(frame + 1);
      u_fabric.static_config = k;

      // then expanded
      wait_started(frame + 2);
      if (u_sink.committed != k) begin
        fail($sformatf("frame %0d was not taken from the new base of the %0d-pixel plane", frame + 1,
                       planes[k].width));
      end
      u_sink.expect_frame(k, 2 * k + 1);
      measured.push_back(frame + 1);
    end

    // ENABLE cleared inside the last expanding frame, so scanout ends with it
    write_register(CTRL, {30'b0, clock_b, 1'b0});
    check_frame_left(first + 3, "ENABLE = 0");
    wait_frames(1);
    u_fabric.static_config = -1;
    check_counters(u_sink.frames_since_reset, compressed, raw, -1);
    if (u_sink.expected_frames_checked - checked != 8) begin
      fail($sformatf("%0d short-tail frames compared with the model, 8 expected",
                     u_sink.expected_frames_checked - checked));
    end

    foreach (measured[i]) begin
      width = planes[first + i].width;
      required = width % 256 == 4 ? 960.0 : 980.0;
      for (int expanding = 0; expanding < 2; expanding++) begin
        direction = expanding ? "expand" : "compress";
        rate = lane_rate(measured[i] + expanding, first + i);
        $display("FIGURE short_tail_%0d_%s_px_per_lane_kcycle %0.1f", width, direction, rate);
        if (rate < required) begin
          fail($sformatf("%s frame of the %0d-pixel plane, %0d pixels in the last segment, at %0.1f pixels per lane per 1000 core cycles, under the %0.1f required",
                         direction, width, width % 256, rate, required));
        end
      end
    end
  endtask

  // watched lookups of (L, 0)
  // On the 256-pixel plane the watched lookup of (L, 0) is made as line L - 1 starts, so the run can hold back line
  // L - 1's last block around a snoop. On the 264-pixel plane it follows the last beat of (L - 1, 0) and leaves
  // about 18 cycles to the recheck, so the writes are made at set positions of the plane in line L - 1.
  localparam int WATCH_MARKED = 6;
  localparam int WATCH_OWN = 14;
  localparam int WATCH_TWO_WORDS = 17;
  localparam int WATCH_QUEUED = 26;
  localparam int WATCH_SETTLE = 50;
  localparam int WATCH_HOLD = 80;
  localparam int ROUND_TRIP = 4;

  // Plane position in line L - 1 at which each write is made, on the 264- and the 256-pixel plane. The queued case
  // needs its snoop in the lookups' view at the recheck but not yet marked, a window of a few cycles.
  int watch_position [4][2] = '{'{204, 0}, '{220, 216}, '{204, 0}, '{204, 0}};

  // filler lines, whose marks share one macro pair and no word with line 26
  int watch_fillers [9] = '{0, 1, 2, 10, 11, 12, 20, 21, 22};

  function automatic logic [39:7] watch_block(int k, int line);
    logic [39:0] address;
    address = line_address(planes[k], line) + 40'd896;
    return address[39:7];
  endfunction

  function automatic logic [39:7] watch_slot(int k, int line);
    logic [39:0] address;
    address = planes[k].cbuf + 40'(8192 * line);
    return address[39:7];
  endfunction

  // last 128 B of segment 0 written, its snoops held back until the run offers them
  function automatic int deferred_write(int k, int line);
    defer_snoops = 1;
    write_pixels(line_address(planes[k], line) + 40'd896, 32, WRITE_DELTA);
    defer_snoops = 0;
    return write_count - 1;
  endfunction

  function automatic int refusals(int write_id);
    return u_snoop.refused_for.exists(write_id) ? u_snoop.refused_for[write_id] : 0;
  endfunction

  // core cycles from the last beat of line L - 1 to the first of line L
  function automatic longint line_gap(int frame, int line);
    return u_sink.line_first_cycle[frame * 4096 + line] - u_sink.line_last_cycle[frame * 4096 + line - 1];
  endfunction

  task automatic wait_plane(int frame, int line, int x);
    realtime limit;
    limit = $realtime + 50000.0;
    while (!plane_past(frame, line, x)) begin
      @(posedge fclk);
      if ($realtime > limit) begin
        fail($sformatf("frame %0d line %0d pixel %0d not reached within 50 us", frame, line, x));
        finish_run();
      end
    end
  endtask

  // the point in line L - 1 at which a case's snoop is offered
  task automatic watch_point(int k, int frame, int line, int case_index);
    if (planes[k].width == 256) begin
      wait_plane(frame, line - 1, 223);
      repeat (WATCH_SETTLE) @(posedge fclk);
    end else begin
      wait_plane(frame, line - 1, watch_position[case_index][0]);
    end
  endtask

  // the slot of (L, 0) is requested in this frame, and (L, 0) is then owed a raw fetch
  function automatic void expect_rewind(int k, int line, realtime frame_time);
    if (!u_fabric.request_time.exists(watch_slot(k, line)) || u_fabric.request_time[watch_slot(k, line)] < frame_time) begin
      fail($sformatf("slot of line %0d not requested before its recheck, so no rewind can be seen", line));
    end
    raw_expected_config = k;
    raw_expected[16 * line] = 1;
  endfunction

  // the raw read of the written block was taken after the write and has not returned
  function automatic void observed(int k, int line, int write_id);
    logic [39:7] block;
    block = watch_block(k, line);
    if (!u_fabric.request_time.exists(block) || u_fabric.request_time[block] < write_time[write_id]) begin
      fail($sformatf("the raw read of line %0d's last block was not taken after its write", line));
    end else if (u_fabric.returned_time.exists(block) && u_fabric.returned_time[block] > u_fabric.request_time[block]) begin
      fail($sformatf("the raw read of line %0d's last block returned before its snoop was offered", line));
    end
  endfunction

  // the raw fetch comes before the plane leaves line L
  task automatic rewound(int frame, int line, output bit seen);
    while (raw_expected.exists(16 * line) && !plane_past(frame, line, 255)) begin
      @(posedge fclk);
    end
    seen = !raw_expected.exists(16 * line);
    if (!seen) begin
      fail($sformatf("line %0d segment 0 was not fetched again raw after its slot", line));
      raw_expected.delete(16 * line);
    end
  endtask

  // A write of line L - 1, marked before the recheck. On the 256-pixel plane the raw read of line L - 1 observed it,
  // and that block returns a mark bound after the snoop is taken.
  task automatic watch_marked(int k, int frame, int write_id, realtime frame_time, inout int count);
    int line;
    bit seen;
    line = WATCH_MARKED;
    watch_point(k, frame, line, 0);
    expect_rewind(k, line, frame_time);
    if (write_id >= 0) begin
      observed(k, line - 1, write_id);
      offer_deferred(write_id);
    end else begin
      write_line(k, line - 1, 16);
      write_id = write_count - 1;
    end
    wait_snoops_taken();
    #(mark_bound);
    u_fabric.held_blocks.delete(watch_block(k, line - 1));
    rewound(frame, line, seen);
    $display("watch %0d: snoop of line %0d taken at %0.3f ns, line %0d rewound %0d", planes[k].width, line - 1,
             write_done[write_id], line, seen);
    count += seen && refusals(write_id) == 0;
  endtask

  // A write of line L - 1 after its read, whose snoop is taken late in the watch behind fillers, so that it is still
  // queued at the recheck. The snoop goes ahead of the fillers that wait at the port.
  task automatic watch_queued(int k, int frame, realtime frame_time, inout int count);
    int line;
    int next;
    int id;
    bit seen;
    logic [39:0] address;
    line = WATCH_QUEUED;
    wait_plane(frame, line - 1, 0);
    next = 0;
    id = -1;
    while (id < 0 || write_done[id] >= forever_time) begin
      if (id < 0 && plane_past(frame, line - 1, watch_position[1][planes[k].width == 256])) begin
        expect_rewind(k, line, frame_time);
        write_line(k, line - 1, 16);
        id = write_count - 1;
        snoop_queue.push_front(snoop_queue.pop_back());
      end else if (snoop_queue.size() < 2) begin
        address = line_address(planes[k], watch_fillers[next % $size(watch_fillers)]);
        queue_snoop(address[39:6], -1);
        next++;
      end
      @(posedge fclk);
    end
    wait_snoops_taken();
    rewound(frame, line, seen);
    $display("watch %0d: snoop of line %0d refused %0d times and taken at %0.3f ns, line %0d rewound %0d",
             planes[k].width, line - 1, refusals(id), write_done[id], line, seen);
    count += seen;
  endtask

  // a write of line L itself
  task automatic watch_own_line(int k, int frame, realtime frame_time, inout int count);
    int line;
    bit seen;
    line = WATCH_OWN;
    watch_point(k, frame, line, 2);
    expect_rewind(k, line, frame_time);
    write_line(k, line, 16);
    wait_snoops_taken();
    #(mark_bound);
    strict_line(k, line);
    u_fabric.held_blocks.delete(watch_block(k, line - 1));
    rewound(frame, line, seen);
    count += seen;
  endtask

  // A write of line L - 2 marks lines L - 2 and L - 1, and with L odd the second word is L's own. On the 256-pixel
  // plane line L - 1's last block is held for the same time as in the frame before, which had no write.
  task automatic watch_two_words(int k, int frame, bit write);
    realtime start;
    int line;
    line = WATCH_TWO_WORDS;
    watch_point(k, frame, line, 3);
    start = $realtime;
    if (write) begin
      write_line(k, line - 2, 16);
    end
    if (planes[k].width == 256) begin
      if (write) begin
        wait_snoops_taken();
        #(mark_bound);
      end
      while ($realtime < start + real'(WATCH_HOLD) * 2.0 * u_clocks.fabric_half) begin
        @(posedge fclk);
      end
      if (write && write_done[write_count - 1] + mark_bound > $realtime) begin
        fail($sformatf("snoop of line %0d not marked within the hold of line %0d", line - 2, line - 1));
      end
      u_fabric.held_blocks.delete(watch_block(k, line - 1));
    end
  endtask

  task automatic watch_cases();
    int first;
    int frame;
    int marked_id;
    int counts[5];
    int sites[5];
    bit narrow;
    longint gap;
    longint control;
    realtime frame_time;
    string names[5] = '{"no snoop, the watch passes", "snoop of L - 1 queued at the recheck",
                        "snoop of L - 1 marked before the recheck", "snoop of L itself",
                        "snoop of L - 2, marked in two words"};
    first = case_config("tests/cases/watch");
    counts = '{default: 0};
    sites = '{default: 0};
    for (int k = first; k < first + 2; k++) begin
      narrow = planes[k].width == 256;
      frame = u_sink.frames_started + 1;
      start(k, 0);

      // the compressing frame, then a frame with no write
      wait_started(frame);
      wait_line(WATCH_TWO_WORDS + 1);
      if (narrow) begin
        u_fabric.held_blocks[watch_block(k, WATCH_TWO_WORDS - 1)] = 1;
      end
      wait_started(frame + 1);
      watch_two_words(k, frame + 1, 0);

      // the first write of the next frame, before its raw read
      wait_line(planes[k].height - 1);
      marked_id = -1;
      if (narrow) begin
        marked_id = deferred_write(k, WATCH_MARKED - 1);
        u_fabric.held_blocks[watch_block(k, WATCH_MARKED - 1)] = 1;
      end

      // The frame of the writes. A rewind discards every read issued after the slot and waits for their returns, so
      // each hold and deferred write is set up once the rewind before it has fetched its line again.
      wait_started(frame + 2);
      frame_time = $realtime;
      watch_marked(k, frame + 2, marked_id, frame_time, counts[2]);
      if (narrow) begin
        u_fabric.held_blocks[watch_block(k, WATCH_OWN - 1)] = 1;
      end
      watch_own_line(k, frame + 2, frame_time, counts[3]);
      if (narrow) begin
        u_fabric.held_blocks[watch_block(k, WATCH_TWO_WORDS - 1)] = 1;
      end
      watch_two_words(k, frame + 2, 1);
      watch_queued(k, frame + 2, frame_time, counts[1]);
      raw_expected_config = -1;

      // the frame after shows memory
      wait_started(frame + 3);
      u_sink.expect_frame(k, 2 * k + 1);
      wait_frames(1);
      stop();

      // a round trip that the watch saves shows between the two frames
      gap = line_gap(frame + 2, WATCH_TWO_WORDS);
      control = line_gap(frame + 1, WATCH_TWO_WORDS);
      $display("watch %0d: line %0d starts %0d cycles after the line above with the write of line %0d, %0d without",
               planes[k].width, WATCH_TWO_WORDS, gap, WATCH_TWO_WORDS - 2, control);
      if (gap >= control + longint'(ROUND_TRIP)) begin
        counts[0]++;
        counts[4]++;
      end
      for (int i = 0; i < 5; i++) begin
        sites[i]++;
      end
    end

    foreach (names[i]) begin
      $display("watched lookups, %s: %0d of %0d", names[i], counts[i], sites[i]);
      if (counts[i] == 0) begin
        fail($sformatf("the watched-lookup case \"%s\" never took its path", names[i]));
      end
    end
  endtask

  task automatic run_registers();
    int k;
    int other;
    plane_t plane;
    logic [15:0] unmapped [8] = '{16'h0030, 16'h0034, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};

    // reset values
    expect_register(CTRL, 0);
    expect_register(STATUS, STATUS_A_ON, STATUS_A_ON | STATUS_B_ON);
    for (logic [15:0] address = 16'h08; address <= 16'h28; address += 4) begin
      expect_register(address, 0);
    end
    expect_register(SNOOP_COUNT, snoops_accepted);

    // reserved bits read 0, read-only registers and unmapped addresses ignore writes
    write_register(CTRL, 32'hFFFF_FFFC);
    expect_register(CTRL, 0);
    for (logic [15:0] address = 16'h08; address <= 16'h1C; address += 4) begin
      write_register(address, 32'hFFFF_FFFF);
    end
    for (logic [15:0] address = 16'h20; address <= 16'h2C; address += 4) begin
      write_register(address, 32'hFFFF_FFFF);
    end
    write_register(STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0);
    end
    expect_register(CTRL, 0);
    expect_register(STATUS, STATUS_A_ON);
    expect_register(PLANE_BASE_LO, 32'hFFFF_FF80);
    expect_register(PLANE_BASE_HI, 32'h0000_00FF);
    expect_register(PLANE_STRIDE, 32'h0000_7F80);
    expect_register(PLANE_SIZE, 32'h0FFF_1FFF);
    expect_register(CBUF_BASE_LO, 32'hFFFF_FE00);
    expect_register(CBUF_BASE_HI, 32'h0000_00FF);
    expect_register(FRAME_COUNT, 0);
    expect_register(COMPRESSED_COUNT, 0);
    expect_register(RAW_COUNT, 0);
    expect_register(SNOOP_COUNT, snoops_accepted);

    // a second compressed buffer, written against frame starts at a spread of distances
    k = case_config("tests/cases/workload");
    plane = planes[k];
    plane.cbuf = plane.cbuf + 40'h10_0000;
    other = planes.size();
    planes.push_back(plane);
    u_sink.ready_percent = 75;
    u_fabric.request_ready_percent = 85;
    u_fabric.write_ready_percent = 85;
    start(k, 0);
    wait_frames(2);
    for (int i = 0; i < 4; i++) begin
      wait_line(planes[k].height - 1);
      #(real'(i * 97));
      u_sink.config_change(i % 2 == 0 ? other : k);
      write_register(CBUF_BASE_LO, planes[i % 2 == 0 ? other : k].cbuf[31:0]);
      wait_frames(2);
    end
    stop();
    check_counters(u_sink.frames_done, -1, -1, snoops_accepted);
    scan_capture(k);
  endtask

  // Scan mode with scan_en low, as in a capture cycle: tclk alone clocks every domain, so the pass-through moves
  // on its edges and a register is written and read back. A reset of all three domains then returns the unit to
  // functional mode on cdclk_a, although CLK_SEL was set before.
  task automatic scan_capture(int k);
    longint checked;
    logic [31:0] value;
    write_register(CTRL, 32'h2);
    clock_b = 1;
    wait_clock_side(1);
    u_clocks.hold_functional(1);
    #5;
    scan_mode = 1;
    u_clocks.run_tester(1);
    checked = u_passthrough.checked;
    write_register(PLANE_SIZE, 32'h0123_0456);
    expect_register(PLANE_SIZE, 32'h0123_0456);
    repeat (8) @(posedge tclk);
    if (u_passthrough.checked - checked < 8) begin
      fail($sformatf("pt_out checked on only %0d tclk edges in scan mode", u_passthrough.checked - checked));
    end

    // tclk rests low before scan_mode falls, so no clock root sees a short pulse
    u_clocks.run_tester(0);
    #10;
    u_clocks.set_resets_now(0, 0, 0);
    u_sink.reset_seen();
    #1;
    scan_mode = 0;
    #1;
    u_clocks.hold_functional(0);
    #40;
    release_with_access(k, 0, 0, PLANE_SIZE, 0, value);
    if (value != 0) begin
      fail($sformatf("PLANE_SIZE reads 0x%08h after the reset that ends scan mode", value));
    end
    expect_register(CTRL, 0);
    clock_b = 0;
    wait_clock_side(0);
    check_counters(0, 0, 0, -1);
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 2000.0;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: no verdict after %0.0f us", limit_us);
    $finish;
  end

  initial begin
    string test;
    string folders[$];
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);

    // every case a run uses is loaded once, before the resets end
    case (test)
      "snoop_refetch": folders = '{"tests/cases/workload", "tests/cases/narrow", "tests/cases/short_rewind"};
      "snoop_fifo", "snoop_stream": folders = '{"tests/cases/tall"};
      "uncompressible": folders = '{"tests/cases/uncompressible", "tests/cases/close_wait"};
      "page_flip": folders = '{"tests/cases/flip"};
      "odd_widths": folders = '{"tests/cases/odd_widths", "tests/cases/short_tail", "tests/cases/watch"};
      "workload": folders = '{"tests/cases/workload", "tests/cases/expand"};
      default: folders = '{"tests/cases/workload"};
    endcase
    foreach (folders[i]) begin
      void'(load_case(folders[i]));
    end
    bring_up();
    case (test)
      "workload": run_workload();
      "snoop_refetch": run_snoop_refetch();
      "snoop_fifo": run_snoop_fifo();
      "snoop_stream": run_snoop_stream();
      "uncompressible": run_uncompressible();
      "page_flip": run_page_flip();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_reg": run_reset_reg();
      "clock_switch": run_clock_switch();
      "odd_widths": run_odd_widths();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
