module fbc_compressor
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [LANES*32-1:0] in_pixels,
  input  logic [LANES*32-1:0] in_above,
  input  logic in_first,
  input  logic in_last,
  input  logic [39:9] in_slot,
  input  logic [11:0] in_line,
  input  logic [3:0] in_seg,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [39:5] wr_addr,
  output logic [255:0] wr_data,
  output logic wr_last,
  output logic res_valid,
  output logic res_fit,
  output logic [11:0] res_line,
  output logic [3:0] res_seg,
  output logic [4:0] res_bursts
);

  localparam int PARTS = 4 / LANES;
  localparam int LIMIT_NIBBLES = RESIDUAL_LIMIT_BITS / 4;
  localparam int QUEUE_DEPTH = 3;
  localparam int INFO_DEPTH = 4;
  localparam int CLOSE_DEPTH = 2;

  // header writes trail the packer by three stages, so a segment that follows a full one
  // writes its first row after the closing segment's first header beat is read
  localparam int HEADER_DELAY = 3;

  logic advance;
  logic info_full;

  // zigzag residuals of one beat
  logic [LANES*32-1:0] beat_residual;

  for (genvar i = 0; i < LANES * 4; i++) begin : g_zigzag
    logic [7:0] difference;
    assign difference = in_pixels[8*i +: 8] - in_above[8*i +: 8];
    assign beat_residual[8*i +: 8] = {difference[6:0], 1'b0} ^ {8{difference[7]}};
  end

  // input handshake and group collection
  logic [1:0] in_part;
  logic       in_accept;
  logic       group_complete;

  assign in_ready = rst_n && advance && !info_full;
  assign in_accept = in_valid && in_ready;
  assign group_complete = in_accept && (in_part == 2'(PARTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_part <= '0;
    end else if (group_complete) begin
      in_part <= '0;
    end else if (in_accept) begin
      in_part <= in_part + 2'd1;
    end
  end

  logic [127:0] s1_residual;
  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;

  for (genvar p = 0; p < PARTS; p++) begin : g_collect
    logic                part_clk;
    logic [LANES*32-1:0] residual;

    fbc_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (in_accept && in_part == 2'(p)),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      residual <= beat_residual;
    end

    assign s1_residual[p*LANES*32 +: LANES*32] = residual;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= group_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept && in_part == '0) begin
      s1_first <= in_first;
    end
    if (group_complete) begin
      s1_last <= in_last;
    end
  end

  // channel widths
  logic [3:0][3:0] group_width;

  for (genvar c = 0; c < 4; c++) begin : g_width
    logic [7:0] combined;
    assign combined = s1_residual[8*(3-c) +: 8] | s1_residual[32 + 8*(3-c) +: 8]
                    | s1_residual[64 + 8*(3-c) +: 8] | s1_residual[96 + 8*(3-c) +: 8];
    always_comb begin
      group_width[c] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (combined[b]) begin
          group_width[c] = 4'(b + 1);
        end
      end
    end
  end

  logic [127:0]    s2_residual;
  logic [3:0][3:0] s2_width;
  logic            s2_valid;
  logic            s2_first;
  logic            s2_last;
  logic            s2_clk;

  fbc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_residual <= s1_residual;
    s2_width <= group_width;
    s2_first <= s1_first;
    s2_last <= s1_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  // fields of each channel packed from bit 0, pixel 0 lowest
  logic [3:0][31:0] channel_packed;

  for (genvar c = 0; c < 4; c++) begin : g_pack
    always_comb begin
      channel_packed[c] = '0;
      for (int w = 1; w <= 8; w++) begin
        if (s2_width[c] == 4'(w)) begin
          for (int i = 0; i < 4; i++) begin
            for (int b = 0; b < w; b++) begin
              channel_packed[c][i*w + b] = s2_residual[32*i + 8*(3-c) + b];
            end
          end
        end
      end
    end
  end

  // channel offsets within the group, in nibbles
  logic [4:0] offset_red;
  logic [4:0] offset_green;
  logic [4:0] offset_blue;
  logic [5:0] group_nibbles;

  assign offset_red = 5'(s2_width[0]);
  assign offset_green = offset_red + 5'(s2_width[1]);
  assign offset_blue = offset_green + 5'(s2_width[2]);
  assign group_nibbles = 6'(offset_blue) + 6'(s2_width[3]);

  logic [3:0][31:0] s3_packed;
  logic [4:0]       s3_offset_red;
  logic [4:0]       s3_offset_green;
  logic [4:0]       s3_offset_blue;
  logic [5:0]       s3_nibbles;
  logic [15:0]      s3_header;
  logic             s3_valid;
  logic             s3_first;
  logic             s3_last;
  logic             s3_clk;

  fbc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance && s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_packed <= channel_packed;
    s3_offset_red <= offset_red;
    s3_offset_green <= offset_green;
    s3_offset_blue <= offset_blue;
    s3_nibbles <= group_nibbles;
    s3_header <= {s2_width[3], s2_width[2], s2_width[1], s2_width[0]};
    s3_first <= s2_first;
    s3_last <= s2_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  // group assembly in channel order A, R, G, B
  logic [127:0] group_bits;

  assign group_bits = {96'b0, s3_packed[0]}
                    | ({96'b0, s3_packed[1]} << {s3_offset_red, 2'b00})
                    | ({96'b0, s3_packed[2]} << {s3_offset_green, 2'b00})
                    | ({96'b0, s3_packed[3]} << {s3_offset_blue, 2'b00});

  // residual position in nibbles and group index
  logic [11:0] position;
  logic [11:0] group_start;
  logic [11:0] group_end;
  logic [5:0]  group_count;
  logic [5:0]  group_index;

  assign group_start = s3_first ? 12'd0 : position;
  assign group_end = group_start + 12'(s3_nibbles);
  assign group_index = s3_first ? 6'd0 : group_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      group_count <= '0;
    end else if (advance && s3_valid) begin
      position <= group_end;
      group_count <= group_index + 6'd1;
    end
  end

  logic [127:0] s4_group;
  logic [11:0]  s4_start;
  logic [11:0]  s4_end;
  logic [15:0]  s4_header;
  logic [5:0]   s4_index;
  logic         s4_valid;
  logic         s4_first;
  logic         s4_last;
  logic         s4_clk;

  fbc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance && s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_group <= group_bits;
    s4_start <= group_start;
    s4_end <= group_end;
    s4_header <= s3_header;
    s4_index <= group_index;
    s4_first <= s3_first;
    s4_last <= s3_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  // placement within the beat being filled; bits past 255 belong to the next beat
  logic [383:0] placed;

  assign placed = {256'b0, s4_group} << {s4_start[5:0], 2'b00};

  logic [383:0] s5_placed;
  logic [11:0]  s5_start;
  logic [11:0]  s5_end;
  logic [15:0]  s5_header;
  logic [5:0]   s5_index;
  logic         s5_valid;
  logic         s5_first;
  logic         s5_last;
  logic         s5_clk;

  fbc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (advance && s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_placed <= placed;
    s5_start <= s4_start;
    s5_end <= s4_end;
    s5_header <= s4_header;
    s5_index <= s4_index;
    s5_first <= s4_first;
    s5_last <= s4_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  // packing register; a beat that fills exactly is held until more bits arrive or the
  // segment closes, so its burst can still be ended on it
  logic [255:0] pack;
  logic [255:0] pack_low;
  logic [255:0] pack_next;
  logic         merge;
  logic         straddle;
  logic         held_out;
  logic         beat_send;
  logic [3:0]   beat_index;
  logic [11:0]  end_last_nibble;
  logic         pack_clk;

  assign merge = advance && s5_valid;
  assign straddle = s5_end[11:6] != s5_start[11:6] && s5_end[5:0] != 6'd0;
  assign held_out = s5_start[5:0] == 6'd0 && s5_start != 12'd0 && s5_end != s5_start;
  assign beat_index = straddle ? s5_start[9:6] : s5_start[9:6] - 4'd1;
  assign beat_send = (straddle && s5_start < 12'(LIMIT_NIBBLES)) || (held_out && s5_start <= 12'(LIMIT_NIBBLES));
  assign end_last_nibble = s5_end - 12'd1;
  assign pack_low = (s5_first ? 256'b0 : pack) | s5_placed[255:0];

  always_comb begin
    if (straddle) begin
      pack_next = {128'b0, s5_placed[383:256]};
    end else if (held_out) begin
      pack_next = s5_placed[255:0];
    end else begin
      pack_next = pack_low;
    end
  end

  fbc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (merge),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= pack_next;
  end

  // segment tags, counted modulo four, tell the output which segment a queued beat belongs
  // to; no segment closes into a full close queue, so at most three segments have beats queued
  logic [1:0] merge_tag;
  logic [1:0] segment_tag;

  assign segment_tag = s5_first ? merge_tag + 2'd1 : merge_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_tag <= 2'd3;
    end else if (merge) begin
      merge_tag <= segment_tag;
    end
  end

  // segment close, one cycle after its last group merges
  logic       closing;
  logic       close_fit;
  logic       close_partial;
  logic [3:0] close_beat;
  logic [2:0] close_bursts;
  logic [6:0] close_groups;
  logic [1:0] close_tag;
  logic [3:0] close_kept;
  logic       flush;
  logic       end_fit;
  logic [3:0] kept_rows;
  logic [3:0] kept_next;
  logic       row_end;

  assign flush = advance && closing;
  assign end_fit = s5_end <= 12'(LIMIT_NIBBLES);
  assign row_end = s5_index[3:0] == 4'hf || s5_last;

  // rows completed while the segment still fitted; only these are marked full
  always_comb begin
    kept_next = s5_first ? 4'd0 : kept_rows;
    if (row_end) begin
      kept_next[s5_index[5:4]] = end_fit;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      kept_rows <= kept_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else if (advance) begin
      closing <= s5_valid && s5_last;
    end
  end

  always_ff @(posedge clk) begin
    if (merge && s5_last) begin
      close_fit <= end_fit;
      close_partial <= end_fit && s5_end != 12'd0;
      close_beat <= end_last_nibble[9:6];
      close_bursts <= end_fit ? 3'(s5_end[11:8]) + 3'(s5_end[7:0] != 8'd0) + 3'd1 : 3'd3;
      close_groups <= 7'(s5_index) + 7'd1;
      close_tag <= segment_tag;
      close_kept <= kept_next;
    end
  end

  // residual beat queue
  logic                       queue_push;
  logic                       queue_pop;
  logic [255:0]               queue_push_data;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic [1:0]                 queue_write;
  logic [1:0]                 queue_read;
  logic [QUEUE_DEPTH-1:0][255:0] queue_data;
  logic [QUEUE_DEPTH-1:0][3:0]   queue_index;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_tag;
  logic [3:0]                 queue_push_index;
  logic                       queue_push_last;
  logic [1:0]                 queue_push_tag;

  assign queue_push = (merge && beat_send) || (flush && close_partial);
  assign queue_push_data = (flush || held_out) ? pack : pack_low;
  assign queue_push_index = flush ? close_beat : beat_index;
  assign queue_push_last = flush || beat_index[1:0] == 2'd3;
  assign queue_push_tag = flush ? close_tag : segment_tag;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic         entry_clk;
    logic [255:0] data;
    logic [3:0]   index;
    logic         last;
    logic [1:0]   tag;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= queue_push_data;
      index <= queue_push_index;
      last <= queue_push_last;
      tag <= queue_push_tag;
    end

    assign queue_data[e] = data;
    assign queue_index[e] = index;
    assign queue_last[e] = last;
    assign queue_tag[e] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // close queue
  logic       close_push;
  logic       close_pop;
  logic [1:0] close_count;
  logic       close_write;
  logic       close_read;
  logic [CLOSE_DEPTH-1:0]      close_entry_fit;
  logic [CLOSE_DEPTH-1:0][2:0] close_entry_bursts;
  logic [CLOSE_DEPTH-1:0][6:0] close_entry_groups;
  logic [CLOSE_DEPTH-1:0][3:0] close_entry_kept;

  assign close_push = flush;

  always_ff @(posedge clk) begin
    if (close_push) begin
      close_entry_fit[close_write] <= close_fit;
      close_entry_bursts[close_write] <= close_bursts;
      close_entry_groups[close_write] <= close_groups;
      close_entry_kept[close_write] <= close_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_write <= 1'b0;
      close_read <= 1'b0;
      close_count <= '0;
    end else begin
      if (close_push) begin
        close_write <= !close_write;
      end
      if (close_pop) begin
        close_read <= !close_read;
      end
      close_count <= close_count + 2'(close_push) - 2'(close_pop);
    end
  end

  // segment addresses and numbers, in input order
  logic        info_push;
  logic        info_pop;
  logic [2:0]  info_count;
  logic [1:0]  info_write;
  logic [1:0]  info_read;
  logic [INFO_DEPTH-1:0][39:9] info_slot;
  logic [INFO_DEPTH-1:0][11:0] info_line;
  logic [INFO_DEPTH-1:0][3:0]  info_seg;

  assign info_push = in_accept && in_part == '0 && in_first;
  assign info_full = info_count == 3'(INFO_DEPTH);

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_slot[info_write] <= in_slot;
      info_line[info_write] <= in_line;
      info_seg[info_write] <= in_seg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read <= '0;
      info_count <= '0;
    end else begin
      if (info_push) begin
        info_write <= info_write + 2'd1;
      end
      if (info_pop) begin
        info_read <= info_read + 2'd1;
      end
      info_count <= info_count + 3'(info_push) - 3'(info_pop);
    end
  end

  // header write pipeline; it drains while the packer waits, because the output may be
  // waiting for these writes
  logic delay_advance;

  logic [HEADER_DELAY:1][15:0] delay_header;
  logic [HEADER_DELAY:1][3:0]  delay_column;
  logic [HEADER_DELAY:1]       delay_last;
  logic [HEADER_DELAY:1]       delay_discard;
  logic [HEADER_DELAY:1]       delay_valid;
  logic                        delay_clk;

  fbc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_advance),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_header[1] <= s5_header;
    delay_column[1] <= s5_index[3:0];
    delay_last[1] <= s5_last;
    delay_discard[1] <= !end_fit;
    for (int k = 2; k <= HEADER_DELAY; k++) begin
      delay_header[k] <= delay_header[k-1];
      delay_column[k] <= delay_column[k-1];
      delay_last[k] <= delay_last[k-1];
      delay_discard[k] <= delay_discard[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (delay_advance) begin
      delay_valid <= {delay_valid[HEADER_DELAY-1:1], s5_valid && advance};
    end
  end

  // header store, four rows of 16 groups
  logic [63:0][15:0] header_store;
  logic [3:0]        write_column;
  logic [1:0]        write_row;
  logic              write_row_end;
  logic              header_write;
  logic [3:0]        row_full;
  logic [3:0]        row_clear;
  logic              write_blocked;

  assign write_column = delay_column[HEADER_DELAY];
  assign write_row_end = write_column == 4'hf || delay_last[HEADER_DELAY];
  assign write_blocked = delay_valid[HEADER_DELAY] && row_full[write_row];
  assign header_write = delay_advance && delay_valid[HEADER_DELAY];

  // rows are used as a ring: a segment starts in the row after the previous segment's last
  // row, so the segment after a short one writes rows whose headers have already left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
    end else if (header_write && write_row_end) begin
      write_row <= write_row + 2'd1;
    end
  end

  for (genvar g = 0; g < 64; g++) begin : g_header
    logic        entry_clk;
    logic [15:0] header;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (header_write && {write_row, write_column} == 6'(g)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= delay_header[HEADER_DELAY];
    end

    assign header_store[g] = header;
  end

  // a row is full from its last write until the output has taken it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (header_write && write_row == 2'(r) && write_row_end && !delay_discard[HEADER_DELAY]) begin
          row_full[r] <= 1'b1;
        end else if (row_clear[r]) begin
          row_full[r] <= 1'b0;
        end
      end
    end
  end

  assign delay_advance = !write_blocked;

  // only a segment about to close waits for a close entry, so a short segment that waits
  // for its header burst does not hold up the groups behind it
  assign advance = delay_advance && queue_count < 3'(QUEUE_DEPTH) && !(closing && close_count == 2'(CLOSE_DEPTH));

  // output register
  logic         out_valid;
  logic [39:5]  out_addr;
  logic [255:0] out_data;
  logic         out_last;
  logic         out_close;
  logic         out_free;
  logic [1:0]   out_tag;
  logic [1:0]   header_row;
  logic [1:0]   read_row;

  assign out_free = !out_valid || wr_ready;

  logic       head_fit;
  logic [2:0] head_bursts;
  logic [6:0] head_groups;
  logic [3:0] head_kept;
  logic [1:0] head_rows;
  logic [3:0] head_kept_rows;
  logic       head_ours;
  logic       close_ready;
  logic [3:0] row_used;
  logic       load_queue;
  logic       load_header;
  logic       drop_close;
  logic       header_done;
  logic       header_select;

  assign head_fit = close_entry_fit[close_read];
  assign head_bursts = close_entry_bursts[close_read];
  assign head_groups = close_entry_groups[close_read];
  assign head_kept = close_entry_kept[close_read];
  assign head_rows = 2'((head_groups + 7'd15) >> 4);
  assign head_ours = queue_count != '0 && queue_tag[queue_read] == out_tag;
  assign close_ready = close_count != '0 && !head_ours;

  for (genvar r = 0; r < 4; r++) begin : g_used
    assign row_used[r] = head_groups > 7'(16 * r);
    assign head_kept_rows[r] = head_kept[2'(r) - read_row];
  end

  assign load_queue = out_free && head_ours;
  assign load_header = out_free && close_ready && head_fit && (!row_used[header_row] || row_full[read_row]);
  assign header_done = load_header && header_row == 2'd3;

  // data select for the output register, equal to load_header whenever a load happens
  assign header_select = close_ready && head_fit;
  assign drop_close = out_free && close_ready && !head_fit && !(out_valid && out_close)
                   && (row_full & head_kept_rows) == head_kept_rows;
  assign queue_pop = load_queue;
  assign close_pop = header_done || drop_close;
  assign info_pop = close_pop;

  always_comb begin
    row_clear = '0;
    if (load_header) begin
      row_clear[read_row] = row_used[header_row];
    end
    if (drop_close) begin
      row_clear = head_kept_rows;
    end
  end

  // header beat with the groups past a partial segment's end cleared
  logic [255:0] header_beat;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      header_beat[16*j +: 16] = ({1'b0, header_row, 4'(j)} < head_groups) ? header_store[{read_row, 4'(j)}] : 16'd0;
    end
  end

  logic out_clk;

  fbc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_queue || load_header),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (header_select) begin
      out_data <= header_beat;
      out_addr <= {info_slot[info_read], 2'b00, header_row};
      out_last <= header_row == 2'd3;
    end else begin
      out_data <= queue_data[queue_read];
      out_addr <= {info_slot[info_read], queue_index[queue_read] + 4'd4};
      out_last <= queue_last[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_close <= 1'b0;
      out_tag <= '0;
      header_row <= '0;
      read_row <= '0;
    end else begin
      if (load_queue || load_header) begin
        out_valid <= 1'b1;
        out_close <= header_done;
      end else if (wr_ready) begin
        out_valid <= 1'b0;
        out_close <= 1'b0;
      end
      if (load_header) begin
        header_row <= header_row + 2'd1;
      end
      if (load_header && row_used[header_row]) begin
        read_row <= read_row + 2'd1;
      end else if (drop_close) begin
        read_row <= read_row + head_rows;
      end
      if (close_pop) begin
        out_tag <= out_tag + 2'd1;
      end
    end
  end

  assign wr_valid = out_valid;
  assign wr_addr = out_addr;
  assign wr_data = out_data;
  assign wr_last = out_last;

  // result, after the segment's last burst is handed over
  logic [11:0] pending_line;
  logic [3:0]  pending_seg;
  logic [2:0]  pending_bursts;
  logic        result_sent;

  assign result_sent = out_valid && wr_ready && out_close;

  always_ff @(posedge clk) begin
    if (header_done) begin
      pending_line <= info_line[info_read];
      pending_seg <= info_seg[info_read];
      pending_bursts <= head_bursts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_sent || drop_close;
    end
  end

  always_ff @(posedge clk) begin
    if (result_sent) begin
      res_fit <= 1'b1;
      res_line <= pending_line;
      res_seg <= pending_seg;
      res_bursts <= 5'(pending_bursts);
    end else if (drop_close) begin
      res_fit <= 1'b0;
      res_line <= info_line[info_read];
      res_seg <= info_seg[info_read];
      res_bursts <= 5'(head_bursts);
    end
  end

endmodule
