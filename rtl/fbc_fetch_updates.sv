module fbc_fetch_updates #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        segment_start,
  output logic        segment_credit,
  output logic        idle,
  input  logic        cmp_res_valid,
  input  logic        cmp_res_fit,
  input  logic [11:0] cmp_res_line,
  input  logic [3:0]  cmp_res_seg,
  input  logic [4:0]  cmp_res_bursts,
  input  logic [7:0]  wr_ack_count,
  output logic        tbl_up_valid,
  input  logic        tbl_up_ready,
  output logic [11:0] tbl_up_line,
  output logic [3:0]  tbl_up_seg,
  output logic        tbl_up_fit,
  output logic [31:0] compressed_count,
  output logic [31:0] raw_count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // segments given to the compressor and not yet updated, which bounds both queues
  // because a result has no ready
  logic [INDEX_BITS:0] in_progress;
  logic                update_sent;

  assign segment_credit = in_progress < DEPTH;
  assign idle = in_progress == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_progress <= '0;
    end else begin
      in_progress <= in_progress + segment_start - update_sent;
    end
  end

  // running total of bursts handed to the write path
  logic [7:0] burst_total;
  logic [7:0] burst_total_next;

  assign burst_total_next = burst_total + cmp_res_bursts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_total <= '0;
    end else if (cmp_res_valid) begin
      burst_total <= burst_total_next;
    end
  end

  // raw updates go out at once
  logic [15:0]           raw_entry [DEPTH];
  logic [INDEX_BITS-1:0] raw_head;
  logic [INDEX_BITS-1:0] raw_tail;
  logic [INDEX_BITS:0]   raw_count_queued;
  logic                  raw_push;
  logic                  raw_pop;

  assign raw_push = cmp_res_valid && !cmp_res_fit;

  always_ff @(posedge clk) begin
    if (raw_push) begin
      raw_entry[raw_tail] <= {cmp_res_line, cmp_res_seg};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_head <= '0;
      raw_tail <= '0;
      raw_count_queued <= '0;
    end else begin
      if (raw_push) begin
        raw_tail <= raw_tail + 1'b1;
      end
      if (raw_pop) begin
        raw_head <= raw_head + 1'b1;
      end
      raw_count_queued <= raw_count_queued + raw_push - raw_pop;
    end
  end

  // compressed updates wait for the acknowledgment of their last burst
  logic [23:0]           fit_entry [DEPTH];
  logic [INDEX_BITS-1:0] fit_head;
  logic [INDEX_BITS-1:0] fit_tail;
  logic [INDEX_BITS:0]   fit_count_queued;
  logic                  fit_push;
  logic                  fit_pop;
  logic [7:0]            ack_count;
  logic [7:0]            ack_margin;
  logic                  fit_acknowledged;

  assign fit_push = cmp_res_valid && cmp_res_fit;

  always_ff @(posedge clk) begin
    if (fit_push) begin
      fit_entry[fit_tail] <= {cmp_res_line, cmp_res_seg, burst_total_next};
    end
    ack_count <= wr_ack_count;
  end

  // reached when the acknowledged count is at or past the total, modulo 256. The flag is a cycle late and is
  // cleared for the cycle after a pop, so it never speaks for an entry that has left.
  assign ack_margin = ack_count - fit_entry[fit_head][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_acknowledged <= 1'b0;
    end else begin
      fit_acknowledged <= fit_count_queued != 0 && !ack_margin[7] && !fit_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_head <= '0;
      fit_tail <= '0;
      fit_count_queued <= '0;
    end else begin
      if (fit_push) begin
        fit_tail <= fit_tail + 1'b1;
      end
      if (fit_pop) begin
        fit_head <= fit_head + 1'b1;
      end
      fit_count_queued <= fit_count_queued + fit_push - fit_pop;
    end
  end

  // update register
  logic load;

  assign load = !tbl_up_valid || tbl_up_ready;
  assign raw_pop = load && raw_count_queued != 0;
  assign fit_pop = load && raw_count_queued == 0 && fit_acknowledged;
  assign update_sent = tbl_up_valid && tbl_up_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_up_valid <= 1'b0;
    end else if (load) begin
      tbl_up_valid <= raw_pop || fit_pop;
    end
    if (raw_pop) begin
      {tbl_up_line, tbl_up_seg} <= raw_entry[raw_head];
      tbl_up_fit <= 1'b0;
    end else if (fit_pop) begin
      {tbl_up_line, tbl_up_seg} <= fit_entry[fit_head][23:8];
      tbl_up_fit <= 1'b1;
    end
  end

  // counters
  fbc_counter u_compressed_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (update_sent && tbl_up_fit),
    .count     (compressed_count)
  );

  fbc_counter u_raw_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (update_sent && !tbl_up_fit),
    .count     (raw_count)
  );

endmodule
