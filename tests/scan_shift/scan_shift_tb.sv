`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;

  logic tclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: resets released, functional clocks and every other input quiet
  mynah_fbc u_fbc (
    .cdclk_a          (1'b0),
    .cdclk_b          (1'b0),
    .fclk             (1'b0),
    .rclk             (1'b0),
    .tclk             (tclk),
    .core_rst_n       (1'b1),
    .fab_rst_n        (1'b1),
    .reg_rst_n        (1'b1),
    .fab_rd_req_valid (),
    .fab_rd_req_ready (1'b0),
    .fab_rd_req_addr  (),
    .fab_rd_req_tag   (),
    .fab_rd_rsp_valid (1'b0),
    .fab_rd_rsp_ready (),
    .fab_rd_rsp_tag   (5'd0),
    .fab_rd_rsp_beat  (2'd0),
    .fab_rd_rsp_data  (256'd0),
    .fab_wr_req_valid (),
    .fab_wr_req_ready (1'b0),
    .fab_wr_req_addr  (),
    .fab_wr_req_data  (),
    .fab_wr_req_last  (),
    .fab_wr_ack_valid (1'b0),
    .fab_wr_ack_ready (),
    .fab_snp_valid    (1'b0),
    .fab_snp_ready    (),
    .fab_snp_addr     (34'd0),
    .pln_clk          (),
    .pln_valid        (),
    .pln_ready        (1'b0),
    .pln_data         (),
    .pln_line_end     (),
    .pln_frame_start  (),
    .reg_req          (1'b0),
    .reg_ack          (),
    .reg_write        (1'b0),
    .reg_addr         (16'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (),
    .pt_in            (280'd0),
    .pt_out           (),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // expected length and inversion of each chain, traced in the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int count;
    int flops;
    int inversion;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d\n", index, flops, inversion);
      if (count != 3 || index != chain || flops < 1) begin
        $display("FAIL %s: no entry for chain %0d", path, chain);
        $fatal(1);
      end
      length[chain] = flops;
      inverted[chain] = inversion[0];
    end
    $fclose(file);
  end

  // Every chain gets the same flush (zeros, then ones, each longer than the longest chain) and then a pseudo-random
  // stream of its own, so that a chain which takes another chain's flops shows a wrong length or wrong bits.
  logic [CHAINS-1:0] stream [$];

  function automatic logic [31:0] advance(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  int flush;
  int shifts;

  task automatic build_stream();
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] word;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    flush = longest + 16;
    shifts = 3 * flush + longest;
    for (int step = 0; step < shifts; step++) begin
      if (step < flush) begin
        word = '0;
      end else if (step < 2 * flush) begin
        word = '1;
      end else begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          word[chain] = state[chain][0];
          state[chain] = advance(state[chain]);
        end
      end
      stream.push_back(word);
    end
  endtask

  // results per chain
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int measured [CHAINS];
  logic flushed_level [CHAINS];

  // scan_in changes while tclk is low, and scan_out is read while it is high, after the edge settled
  initial begin
    int passed;
    int failed;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] sent;
    logic expected;

    #1;
    build_stream();
    $display("shifting %0d cycles of tclk, flush of %0d, longest chain %0d", shifts, flush, longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      measured[chain] = -1;
    end

    for (int edges = 1; edges <= shifts; edges++) begin
      scan_in = stream[edges - 1];
      #HALF_PERIOD;
      tclk = 1'b1;
      #(HALF_PERIOD / 2);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < flush) begin
          continue;
        end
        if (edges == flush) begin
          flushed_level[chain] = seen[chain];
        end else if (measured[chain] < 0 && seen[chain] !== flushed_level[chain]) begin
          measured[chain] = edges - flush;
        end
        sent = stream[edges - length[chain]];
        expected = sent[chain] ^ inverted[chain];
        if ($isunknown(seen[chain])) begin
          unknowns[chain]++;
        end else if (seen[chain] !== expected) begin
          mismatches[chain]++;
        end
        if (first_bad[chain] < 0 && seen[chain] !== expected) begin
          first_bad[chain] = edges;
        end
      end
      #(HALF_PERIOD / 2);
      tclk = 1'b0;
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string faults;
      string kind;
      faults = "";
      if (unknowns[chain] > 0) begin
        faults = {faults, $sformatf(", %0d unknown bits", unknowns[chain])};
      end
      if (flushed_level[chain] !== inverted[chain]) begin
        faults = {faults, $sformatf(", flushed with zeros it reads %b", flushed_level[chain])};
      end
      if (measured[chain] < 0) begin
        faults = {faults, ", scan_out never toggles after the flush"};
      end else if (measured[chain] != length[chain]) begin
        faults = {faults, $sformatf(", ones arrive after %0d cycles", measured[chain])};
      end
      if (mismatches[chain] > 0) begin
        faults = {faults, $sformatf(", %0d wrong bits from cycle %0d on", mismatches[chain], first_bad[chain])};
      end
      kind = "not inverting";
      if (inverted[chain]) begin
        kind = "inverting";
      end
      if (faults == "") begin
        passed++;
        $display("PASS chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain], kind, shifts - flush + 1);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s expected%s", chain, length[chain], kind, faults);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
