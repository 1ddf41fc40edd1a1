module fbc_snoop
  import fbc_pkg::*;
(
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_port_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fab_snp_valid,
  output logic fab_snp_ready,
  input  logic [39:6] fab_snp_addr,
  input  logic cfg_enable,
  input  logic [39:7] cfg_base,
  input  logic [14:7] cfg_stride,
  input  logic [11:0] cfg_height,
  input  logic cfg_req,
  output logic cfg_ack,
  output logic [7:0] snq_valid,
  output logic [95:0] snq_line,
  output logic snq_head_valid,
  output logic [11:0] snq_head_line,
  output logic [2:0] snq_head_macro,
  output logic [7:0] snq_head_address,
  input  logic snq_pop,
  output logic [31:0] snoop_count
);

  typedef enum logic [1:0] {
    MAP_RUN,
    MAP_DRAIN,
    MAP_COMPUTE
  } map_state_t;

  map_state_t   map_state;
  map_state_t   map_next;
  logic         request_fab;
  logic         request_seen;
  logic         ack_toggle;
  logic         plane_enable;
  logic [39:7]  plane_base;
  logic [7:0]   plane_stride;
  logic [11:0]  plane_height;
  logic         reciprocal_start;
  logic         reciprocal_busy;
  logic [27:0]  reciprocal;
  logic [19:0]  limit;

  logic         ready;
  logic         accept;
  logic [3:0]   used;
  logic [3:0]   reserved;
  logic         room;
  logic         room_after_accept;

  logic         s1_valid;
  logic [39:7]  s1_addr;
  logic         s2_valid;
  logic [33:0]  s2_offset;
  logic         s3_valid;
  logic [33:0]  product_low;
  logic [33:0]  product_high;
  logic [19:0]  s3_low;
  logic [25:0]  s3_high;
  logic         s4_valid;
  logic [25:0]  s4_sum;
  logic [11:0]  s4_line;
  logic [2:0]   s4_macro;
  logic [7:0]   s4_address;
  logic         pipe_busy;

  // configuration handshake: take new values only with the pipeline empty
  fbc_sync u_request_sync (
    .clk (fab_clk),
    .d   (cfg_req),
    .q   (request_fab)
  );

  assign pipe_busy = s1_valid || s2_valid || s3_valid || s4_valid;

  always_comb begin
    map_next = map_state;
    case (map_state)
      MAP_RUN: begin
        if (request_fab != request_seen) begin
          map_next = MAP_DRAIN;
        end
      end
      MAP_DRAIN: begin
        if (!pipe_busy) begin
          map_next = MAP_COMPUTE;
        end
      end
      default: begin
        if (!reciprocal_start && !reciprocal_busy) begin
          map_next = MAP_RUN;
        end
      end
    endcase
  end

  assign reciprocal_start = map_state == MAP_DRAIN && !pipe_busy;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      map_state <= MAP_RUN;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      plane_enable <= 1'b0;
      plane_base <= '0;
      plane_stride <= '0;
      plane_height <= '0;
    end else begin
      map_state <= map_next;
      if (reciprocal_start) begin
        request_seen <= request_fab;
        plane_enable <= cfg_enable;
        plane_base <= cfg_base;
        plane_stride <= cfg_stride;
        plane_height <= cfg_height;
      end
      if (map_state == MAP_COMPUTE && map_next == MAP_RUN) begin
        ack_toggle <= request_seen;
      end
    end
  end

  fbc_snoop_reciprocal u_reciprocal (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .start      (reciprocal_start),
    .stride     (plane_stride),
    .height     (plane_height),
    .busy       (reciprocal_busy),
    .reciprocal (reciprocal),
    .limit      (limit)
  );

  fbc_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (cfg_ack)
  );

  // port: an entry is reserved for every snoop from acceptance on
  assign reserved = used + 4'(s1_valid) + 4'(s2_valid) + 4'(s3_valid) + 4'(s4_valid);
  assign room = reserved < 4'd8;
  assign room_after_accept = reserved < 4'd7;
  assign fab_snp_ready = ready && fab_port_rst_n;
  assign accept = fab_snp_valid && fab_snp_ready;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= map_next == MAP_RUN && (accept ? room_after_accept : room);
    end
  end

  // counted a cycle after acceptance, off the port's input budget
  fbc_counter u_snoop_count (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .increment (s1_valid),
    .count     (snoop_count)
  );

  // capture
  logic capture_clk;

  fbc_clock_gate u_capture_gate (
    .clk         (fab_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s1_addr <= fab_snp_addr[39:7];
  end

  // offset from the plane base in 128 B units; bit 6 of the address stays within one unit
  always_ff @(posedge fab_clk) begin
    if (s1_valid) begin
      s2_offset <= {1'b0, s1_addr} - {1'b0, plane_base};
    end
  end

  // range check beside the partial products
  logic product_clk;

  fbc_clock_gate u_product_gate (
    .clk         (fab_clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // line = offset x reciprocal / 2^28, so only bits 14 and up of each half matter
  assign product_low = s2_offset[19:0] * reciprocal[13:0];
  assign product_high = s2_offset[19:0] * reciprocal[27:14];

  always_ff @(posedge product_clk) begin
    s3_low <= product_low[33:14];
    s3_high <= product_high[25:0];
  end

  assign s4_sum = s3_high + {6'd0, s3_low};

  always_ff @(posedge fab_clk) begin
    if (s3_valid) begin
      s4_line <= s4_sum[25:14];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid && plane_enable;
      s3_valid <= s2_valid && !s2_offset[33] && s2_offset[32:20] == '0 && s2_offset[19:0] < limit;
      s4_valid <= s3_valid;
    end
  end

  // FIFO write with the table word of the line
  fbc_segment_table_map u_map (
    .line    (s4_line),
    .macro   (s4_macro),
    .address (s4_address)
  );

  fbc_snoop_fifo u_fifo (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (s4_valid),
    .write_line    (s4_line),
    .write_macro   (s4_macro),
    .write_address (s4_address),
    .used          (used),
    .entry_valid   (snq_valid),
    .entry_line    (snq_line),
    .head_valid    (snq_head_valid),
    .head_line     (snq_head_line),
    .head_macro    (snq_head_macro),
    .head_address  (snq_head_address),
    .pop           (snq_pop)
  );

endmodule
