`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_ASSERT = 1.0;
  localparam realtime RESET_RELEASE = 31.0;
  localparam realtime CHECK_END = 431.0;

  // Every clock edge lies on a 0.025 ns grid. Samples are taken 10 ps off that grid, so never on an edge.
  localparam realtime SAMPLE_OFFSET = 0.01;
  localparam realtime SAMPLE_STEP = 0.1;

  localparam int OUTPUTS = 12;
  localparam int HANDSHAKES = 7;

  // clocks
  logic cdclk_a = 1'b0;
  logic cdclk_b = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;

  always #0.5 cdclk_a = !cdclk_a;
  always #0.8 cdclk_b = !cdclk_b;
  always #0.625 fclk = !fclk;
  always #2.5 rclk = !rclk;

  // resets start unknown, as at power-up, so that the assertion is a real falling edge
  logic core_rst_n = 1'bx;
  logic fab_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  // unit outputs
  logic         fab_rd_req_valid;
  logic [39:7]  fab_rd_req_addr;
  logic [4:0]   fab_rd_req_tag;
  logic         fab_rd_rsp_ready;
  logic         fab_wr_req_valid;
  logic [39:5]  fab_wr_req_addr;
  logic [255:0] fab_wr_req_data;
  logic         fab_wr_req_last;
  logic         fab_wr_ack_ready;
  logic         fab_snp_ready;
  logic         pln_clk;
  logic         pln_valid;
  logic [127:0] pln_data;
  logic         pln_line_end;
  logic         pln_frame_start;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [279:0] pt_out;
  logic [15:0]  scan_out;

  // every valid and request low, every ready high
  mynah_fbc u_fbc (
    .cdclk_a          (cdclk_a),
    .cdclk_b          (cdclk_b),
    .fclk             (fclk),
    .rclk             (rclk),
    .tclk             (tclk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .reg_rst_n        (reg_rst_n),
    .fab_rd_req_valid (fab_rd_req_valid),
    .fab_rd_req_ready (1'b1),
    .fab_rd_req_addr  (fab_rd_req_addr),
    .fab_rd_req_tag   (fab_rd_req_tag),
    .fab_rd_rsp_valid (1'b0),
    .fab_rd_rsp_ready (fab_rd_rsp_ready),
    .fab_rd_rsp_tag   (5'd0),
    .fab_rd_rsp_beat  (2'd0),
    .fab_rd_rsp_data  (256'd0),
    .fab_wr_req_valid (fab_wr_req_valid),
    .fab_wr_req_ready (1'b1),
    .fab_wr_req_addr  (fab_wr_req_addr),
    .fab_wr_req_data  (fab_wr_req_data),
    .fab_wr_req_last  (fab_wr_req_last),
    .fab_wr_ack_valid (1'b0),
    .fab_wr_ack_ready (fab_wr_ack_ready),
    .fab_snp_valid    (1'b0),
    .fab_snp_ready    (fab_snp_ready),
    .fab_snp_addr     (34'd0),
    .pln_clk          (pln_clk),
    .pln_valid        (pln_valid),
    .pln_ready        (1'b1),
    .pln_data         (pln_data),
    .pln_line_end     (pln_line_end),
    .pln_frame_start  (pln_frame_start),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         (16'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (reg_rdata),
    .pt_in            (280'd0),
    .pt_out           (pt_out),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // control outputs, ready, valid and acknowledge first
  function automatic string output_name(int index);
    case (index)
      0: return "fab_rd_req_valid";
      1: return "fab_rd_rsp_ready";
      2: return "fab_wr_req_valid";
      3: return "fab_wr_ack_ready";
      4: return "fab_snp_ready";
      5: return "pln_valid";
      6: return "reg_ack";
      7: return "fab_wr_req_last";
      8: return "pln_clk";
      9: return "pln_line_end";
      10: return "pln_frame_start";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [15:0] output_value(int index);
    case (index)
      0: return {15'd0, fab_rd_req_valid};
      1: return {15'd0, fab_rd_rsp_ready};
      2: return {15'd0, fab_wr_req_valid};
      3: return {15'd0, fab_wr_ack_ready};
      4: return {15'd0, fab_snp_ready};
      5: return {15'd0, pln_valid};
      6: return {15'd0, reg_ack};
      7: return {15'd0, fab_wr_req_last};
      8: return {15'd0, pln_clk};
      9: return {15'd0, pln_line_end};
      10: return {15'd0, pln_frame_start};
      default: return scan_out;
    endcase
  endfunction

  int      reset_bad [HANDSHAKES];
  realtime reset_first [HANDSHAKES];
  logic [15:0] reset_seen [HANDSHAKES];
  int      run_bad [OUTPUTS];
  realtime run_first [OUTPUTS];
  logic [15:0] run_seen [OUTPUTS];
  int      samples_in_reset;
  int      samples_after;

  // the selected side turns on again after the release, so the core logic is seen clocked
  localparam int CORE_EDGES_MIN = 300;

  int      core_edges;
  logic    counting;

  initial begin
    core_edges = 0;
    counting = 1'b0;
  end

  always @(posedge pln_clk) begin
    if (counting) begin
      core_edges++;
    end
  end

  initial begin
    int passed;
    int failed;
    logic [15:0] value;

    samples_in_reset = 0;
    samples_after = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      run_bad[i] = 0;
      if (i < HANDSHAKES) begin
        reset_bad[i] = 0;
      end
    end

    #(RESET_ASSERT);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // in reset: every ready, valid and acknowledge low
    #(SAMPLE_OFFSET);
    while ($realtime < RESET_RELEASE) begin
      samples_in_reset++;
      for (int i = 0; i < HANDSHAKES; i++) begin
        value = output_value(i);
        if (value[0] !== 1'b0) begin
          if (reset_bad[i] == 0) begin
            reset_first[i] = $realtime;
            reset_seen[i] = value;
          end
          reset_bad[i]++;
        end
      end
      #(SAMPLE_STEP);
    end

    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // after release: every control output known
    counting = 1'b1;
    #(SAMPLE_OFFSET);
    while ($realtime < CHECK_END) begin
      samples_after++;
      for (int i = 0; i < OUTPUTS; i++) begin
        value = output_value(i);
        if ($isunknown(value)) begin
          if (run_bad[i] == 0) begin
            run_first[i] = $realtime;
            run_seen[i] = value;
          end
          run_bad[i]++;
        end
      end
      #(SAMPLE_STEP);
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < HANDSHAKES; i++) begin
      if (reset_bad[i] == 0) begin
        passed++;
        $display("PASS %s low in reset (%0d samples)", output_name(i), samples_in_reset);
      end else begin
        failed++;
        $display("FAIL %s low in reset: %0d of %0d samples, first %b at %0.2f ns", output_name(i), reset_bad[i],
                 samples_in_reset, reset_seen[i][0], reset_first[i]);
      end
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (run_bad[i] == 0) begin
        passed++;
        $display("PASS %s known after reset (%0d samples)", output_name(i), samples_after);
      end else begin
        failed++;
        if (i == OUTPUTS - 1) begin
          $display("FAIL %s known after reset: %0d of %0d samples, first %b at %0.2f ns", output_name(i),
                   run_bad[i], samples_after, run_seen[i], run_first[i]);
        end else begin
          $display("FAIL %s known after reset: %0d of %0d samples, first %b at %0.2f ns", output_name(i),
                   run_bad[i], samples_after, run_seen[i][0], run_first[i]);
        end
      end
    end
    if (core_edges >= CORE_EDGES_MIN) begin
      passed++;
      $display("PASS pln_clk running after reset (%0d rising edges)", core_edges);
    end else begin
      failed++;
      $display("FAIL pln_clk running after reset: %0d rising edges, at least %0d expected", core_edges, CORE_EDGES_MIN);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
