module fbc_decompressor
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,
  input  logic [3:0] in_index,
  input  logic in_last,
  input  logic [6:0] in_groups,
  output logic out_valid,
  input  logic out_ready,
  output logic [LANES*32-1:0] out_resid,
  output logic out_last
);

  localparam int PARTS = 4 / LANES;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // A fifth header row lets a full segment write all four of its rows while a partial segment before it, which
  // holds one row until its last group is read, still streams. Rows are taken in turn across segments.
  localparam int ROWS = 5;

  // residual beats are numbered across segments in the order they are kept and group offsets
  // are nibbles on that numbering, so one segment's stream follows the previous one without a
  // gap; beat positions compare modulo 64

  // input beat: a header of the slot's group rows, or a residual beat
  logic [1:0] in_row;
  logic       in_header;
  logic       in_accept;
  logic       header_write;
  logic       ring_write;
  logic [6:0] row_remaining;
  logic       in_row_last;
  logic [3:0] in_row_count;
  logic [2:0] write_row;

  assign in_header = in_index[3:2] == 2'd0;
  assign in_row = in_index[1:0];
  assign row_remaining = in_groups - {1'b0, in_row, 4'b0};
  assign in_row_last = row_remaining <= 7'd16;
  assign in_row_count = in_row_last ? 4'(row_remaining - 7'd1) : 4'hf;

  // table rows, one a header beat
  logic [ROWS-1:0]            row_busy;
  logic [ROWS-1:0]            row_ready;
  logic [ROWS-1:0]            row_last;
  logic [ROWS-1:0][3:0]       row_count;
  logic [ROWS-1:0][255:0]     table_width;
  logic [ROWS-1:0][15:0][9:0] table_prefix;
  logic [ROWS-1:0][11:0]      row_base;

  // residual window, four beats
  logic [3:0][255:0] ring;
  logic [5:0]        write_beat;
  logic [5:0]        floor_beat;
  logic              end_known;
  logic [11:0]       stream_position;
  logic [11:0]       stream_rounded;
  logic [11:0]       rounded_next;
  logic [5:0]        end_beat_next;
  logic              keep;
  logic              ring_free;
  logic [5:0]        write_next;
  logic [5:0]        write_step;
  logic [5:0]        fill_stay;
  logic [5:0]        fill_step;
  logic [5:0]        fill_stay_released;
  logic [5:0]        fill_step_released;
  logic [5:0]        head_release;
  logic              extract;
  logic [1:0]        fill_case;

  // both flags are formed a cycle ahead for every outcome of this cycle's write and extraction
  assign write_step = write_beat + 6'd1;
  assign fill_stay = write_beat - floor_beat;
  assign fill_step = write_step - floor_beat;
  assign fill_stay_released = write_beat - head_release;
  assign fill_step_released = write_step - head_release;
  assign fill_case = {ring_write, extract};

  // A residual beat below the end of the rows summed so far is kept before the last row is summed. A beat past
  // that end, and the slot's last beat, wait until the end is known, so that the flag never outlives its slot.
  always_comb begin
    if (in_header) begin
      in_ready = rst_n && !row_busy[write_row];
    end else begin
      in_ready = rst_n && (end_known || (keep && !in_last)) && (!keep || ring_free);
    end
  end

  assign in_accept = in_valid && in_ready;

  assign header_write = in_accept && in_header;
  assign ring_write = in_accept && !in_header && keep;

  assign write_next = ring_write ? write_step : write_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_row <= '0;
      write_beat <= '0;
      keep <= 1'b0;
      ring_free <= 1'b1;
    end else begin
      if (header_write) begin
        write_row <= write_row == 3'(ROWS - 1) ? '0 : write_row + 3'd1;
      end
      write_beat <= write_next;
      keep <= ring_write ? end_beat_next != write_step : end_beat_next != write_beat;
      case (fill_case)
        2'b00: ring_free <= fill_stay[5:2] == 4'd0;
        2'b01: ring_free <= fill_stay_released[5:2] == 4'd0;
        2'b10: ring_free <= fill_step[5:2] == 4'd0;
        default: ring_free <= fill_step_released[5:2] == 4'd0;
      endcase
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic         width_clk;
    logic [255:0] width;
    logic [3:0]   count;
    logic         last;

    fbc_clock_gate u_width_gate (
      .clk         (clk),
      .enable      (header_write && write_row == 3'(r)),
      .test_enable (scan_en),
      .gated_clk   (width_clk)
    );

    always_ff @(posedge width_clk) begin
      width <= in_data;
      count <= in_row_count;
      last <= in_row_last;
    end

    assign table_width[r] = width;
    assign row_count[r] = count;
    assign row_last[r] = last;
  end

  for (genvar s = 0; s < 4; s++) begin : g_ring
    logic         slot_clk;
    logic [255:0] slot;

    fbc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (ring_write && write_beat[1:0] == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= in_data;
    end

    assign ring[s] = slot;
  end

  // group sizes in nibbles
  logic [15:0][5:0] beat_size;

  for (genvar j = 0; j < 16; j++) begin : g_size
    assign beat_size[j] = 6'(in_data[16*j +: 4]) + 6'(in_data[16*j+4 +: 4])
                        + 6'(in_data[16*j+8 +: 4]) + 6'(in_data[16*j+12 +: 4]);
  end

  logic [15:0][5:0] h1_size;
  logic [2:0]       h1_row;
  logic             h1_first;
  logic             h1_valid;
  logic             h1_clk;

  fbc_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (header_write),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_size <= beat_size;
    h1_row <= write_row;
    h1_first <= in_row == 2'd0;
  end

  // inclusive prefix sums within the row: sums within each group of four, then the
  // totals of the groups of four before
  logic [15:0][9:0] quad_sum;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      quad_sum[j] = 10'(h1_size[j]);
      if (j % 4 == 1) begin
        quad_sum[j] = 10'(h1_size[j]) + 10'(h1_size[j-1]);
      end
      if (j % 4 == 2) begin
        quad_sum[j] = 10'(h1_size[j]) + 10'(h1_size[j-1]) + 10'(h1_size[j-2]);
      end
      if (j % 4 == 3) begin
        quad_sum[j] = 10'(h1_size[j]) + 10'(h1_size[j-1]) + 10'(h1_size[j-2]) + 10'(h1_size[j-3]);
      end
    end
  end

  logic [15:0][9:0] h2_partial;
  logic [2:0]       h2_row;
  logic             h2_first;
  logic             h2_valid;
  logic             h2_clk;

  fbc_clock_gate u_h2_gate (
    .clk         (clk),
    .enable      (h1_valid),
    .test_enable (scan_en),
    .gated_clk   (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    h2_partial <= quad_sum;
    h2_row <= h1_row;
    h2_first <= h1_first;
  end

  logic [15:0][9:0] row_prefix;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      row_prefix[j] = h2_partial[j];
      if (j / 4 == 1) begin
        row_prefix[j] = h2_partial[j] + h2_partial[3];
      end
      if (j / 4 == 2) begin
        row_prefix[j] = h2_partial[j] + h2_partial[3] + h2_partial[7];
      end
      if (j / 4 == 3) begin
        row_prefix[j] = h2_partial[j] + h2_partial[3] + h2_partial[7] + h2_partial[11];
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_prefix
    logic             prefix_clk;
    logic [15:0][9:0] prefix;

    fbc_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (h2_valid && h2_row == 3'(r)),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
      prefix <= row_prefix;
    end

    assign table_prefix[r] = prefix;
  end

  logic [9:0] h3_total;
  logic [2:0] h3_row;
  logic       h3_first;
  logic       h3_valid;

  always_ff @(posedge clk) begin
    if (h2_valid) begin
      h3_total <= row_prefix[15];
      h3_row <= h2_row;
      h3_first <= h2_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
    end else begin
      h1_valid <= header_write;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
    end
  end

  // row bases on the running stream position; a segment starts on a beat boundary
  // The rounded position trails the position by a cycle. A slot's first row is summed at least six cycles after
  // the last row of the slot before, because that slot's last beat waits for its end.
  logic [11:0] h3_base;
  logic        end_pending;
  logic        segment_done;

  assign h3_base = h3_first ? stream_rounded : stream_position;
  assign rounded_next = (stream_position[5:0] == 6'd0) ? stream_position : {stream_position[11:6] + 6'd1, 6'd0};
  assign end_beat_next = rounded_next[11:6];
  assign segment_done = in_accept && in_last;

  always_ff @(posedge clk) begin
    if (h3_valid) begin
      row_base[h3_row] <= h3_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stream_position <= '0;
      stream_rounded <= '0;
      end_pending <= 1'b0;
      end_known <= 1'b0;
    end else begin
      if (h3_valid) begin
        stream_position <= h3_base + 12'(h3_total);
      end
      stream_rounded <= rounded_next;
      end_pending <= h3_valid && row_last[h3_row];
      if (end_pending) begin
        end_known <= 1'b1;
      end else if (segment_done) begin
        end_known <= 1'b0;
      end
    end
  end

  // group stream: table read, offsets, queue, head entry
  logic [2:0]  read_row;
  logic [3:0]  read_entry;
  logic        read_issue;
  logic        read_row_end;
  logic [QUEUE_BITS:0] queue_count;
  logic        a_valid;
  logic        b_valid;
  logic        head_valid;
  logic [QUEUE_BITS:0] in_flight;

  assign in_flight = queue_count + (QUEUE_BITS + 1)'(a_valid) + (QUEUE_BITS + 1)'(b_valid) + (QUEUE_BITS + 1)'(head_valid);
  assign read_issue = row_ready[read_row] && in_flight <= (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign read_row_end = read_entry == row_count[read_row];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_row <= '0;
      read_entry <= '0;
      row_busy <= '0;
      row_ready <= '0;
    end else begin
      if (read_issue) begin
        if (read_row_end) begin
          read_entry <= '0;
          read_row <= read_row == 3'(ROWS - 1) ? '0 : read_row + 3'd1;
        end else begin
          read_entry <= read_entry + 4'd1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (header_write && write_row == 3'(r)) begin
          row_busy[r] <= 1'b1;
        end else if (read_issue && read_row_end && read_row == 3'(r)) begin
          row_busy[r] <= 1'b0;
        end
        if (h3_valid && h3_row == 3'(r)) begin
          row_ready[r] <= 1'b1;
        end else if (read_issue && read_row_end && read_row == 3'(r)) begin
          row_ready[r] <= 1'b0;
        end
      end
    end
  end

  logic [15:0] a_width;
  logic [9:0]  a_end;
  logic [11:0] a_base;
  logic        a_row_start;
  logic        a_last;
  logic        a_clk;

  fbc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  logic [255:0]     read_widths;
  logic [15:0][9:0] read_prefixes;

  assign read_widths = table_width[read_row];
  assign read_prefixes = table_prefix[read_row];

  always_ff @(posedge a_clk) begin
    a_width <= read_widths[16*read_entry +: 16];
    a_end <= read_prefixes[read_entry];
    a_base <= row_base[read_row];
    a_row_start <= read_entry == 4'd0;
    a_last <= row_last[read_row] && read_row_end;
  end

  // a group starts where the previous one ended, except at a row start
  logic [15:0] b_width;
  logic [7:0]  b_start;
  logic [11:0] b_end;
  logic        b_last;
  logic        b_clk;

  fbc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_width <= a_width;
    b_start <= a_row_start ? a_base[7:0] : b_end[7:0];
    b_end <= a_base + 12'(a_end);
    b_last <= a_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= read_issue;
      b_valid <= a_valid;
    end
  end

  // group queue: window shift, last beat needed, beat released after extraction
  logic [5:0] b_end_beat;

  assign b_end_beat = b_end[11:6] + 6'(b_end[5:0] != 6'd0);

  logic [QUEUE_DEPTH-1:0][7:0]  queue_shift;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_end_beat;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_release;
  logic [QUEUE_DEPTH-1:0][15:0] queue_width;
  logic [QUEUE_DEPTH-1:0]       queue_need;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [QUEUE_BITS-1:0]        queue_write;
  logic [QUEUE_BITS-1:0]        queue_read;
  logic                         head_load;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [7:0]  shift;
    logic [5:0]  end_beat;
    logic [5:0]  release_beat;
    logic [15:0] width;
    logic        need;
    logic        last;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (b_valid && queue_write == QUEUE_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      shift <= b_start;
      end_beat <= b_end_beat;
      release_beat <= b_last ? b_end_beat : b_end[11:6];
      width <= b_width;
      need <= b_width != 16'd0;
      last <= b_last;
    end

    assign queue_shift[e] = shift;
    assign queue_end_beat[e] = end_beat;
    assign queue_release[e] = release_beat;
    assign queue_width[e] = width;
    assign queue_need[e] = need;
    assign queue_last[e] = last;
  end

  assign head_load = (!head_valid || extract) && queue_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (b_valid) begin
        queue_write <= queue_write + QUEUE_BITS'(1);
      end
      if (head_load) begin
        queue_read <= queue_read + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(b_valid) - (QUEUE_BITS + 1)'(head_load);
    end
  end

  logic [7:0]  head_shift;
  logic [5:0]  head_end_beat;
  logic [15:0] head_width;
  logic        head_need;
  logic        head_last;
  logic        head_clk;

  fbc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_shift <= queue_shift[queue_read];
    head_end_beat <= queue_end_beat[queue_read];
    head_release <= queue_release[queue_read];
    head_width <= queue_width[queue_read];
    head_need <= queue_need[queue_read];
    head_last <= queue_last[queue_read];
  end

  // group pointer loop: loaded check on the head entry, window shift
  logic       x_advance;
  logic [5:0] head_margin;
  logic       head_loaded;

  assign head_margin = write_beat - head_end_beat;
  assign head_loaded = !head_need || !head_margin[5];
  assign extract = head_valid && head_loaded && x_advance;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      floor_beat <= '0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (extract) begin
        head_valid <= 1'b0;
      end
      if (extract) begin
        floor_beat <= head_release;
      end
    end
  end

  // shift the window by the group offset, largest step first, keeping only the bits still
  // reachable; the three smallest steps are taken in the next stage
  logic [1023:0] window;
  logic [635:0]  shift9;
  logic [379:0]  shift8;
  logic [251:0]  shift7;
  logic [187:0]  shift6;
  logic [155:0]  shift5;

  assign window = {ring[3], ring[2], ring[1], ring[0]};
  assign shift9 = head_shift[7] ? {window[123:0], window[1023:512]} : window[635:0];
  assign shift8 = head_shift[6] ? shift9[635:256] : shift9[379:0];
  assign shift7 = head_shift[5] ? shift8[379:128] : shift8[251:0];
  assign shift6 = head_shift[4] ? shift7[251:64] : shift7[187:0];
  assign shift5 = head_shift[3] ? shift6[187:32] : shift6[155:0];

  // channel offsets within the group, in nibbles
  logic [4:0]  head_offset_red;
  logic [4:0]  head_offset_green;
  logic [4:0]  head_offset_blue;

  assign head_offset_red = 5'(head_width[3:0]);
  assign head_offset_green = head_offset_red + 5'(head_width[7:4]);
  assign head_offset_blue = head_offset_green + 5'(head_width[11:8]);

  logic [155:0] x1_window;
  logic [2:0]   x1_shift;
  logic [15:0]  x1_width;
  logic [4:0]   x1_offset_red;
  logic [4:0]   x1_offset_green;
  logic [4:0]   x1_offset_blue;
  logic         x1_last;
  logic         x1_valid;
  logic         x1_clk;

  fbc_clock_gate u_x1_gate (
    .clk         (clk),
    .enable      (extract),
    .test_enable (scan_en),
    .gated_clk   (x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    x1_window <= shift5;
    x1_shift <= head_shift[2:0];
    x1_width <= head_width;
    x1_offset_red <= head_offset_red;
    x1_offset_green <= head_offset_green;
    x1_offset_blue <= head_offset_blue;
    x1_last <= head_last;
  end

  logic [139:0] shift4;
  logic [131:0] shift3;
  logic [127:0] x1_group;

  assign shift4 = x1_shift[2] ? x1_window[155:16] : x1_window[139:0];
  assign shift3 = x1_shift[1] ? shift4[139:8] : shift4[131:0];
  assign x1_group = x1_shift[0] ? shift3[131:4] : shift3[127:0];

  // channel fields
  logic [3:0][31:0] channel_packed;

  assign channel_packed[0] = x1_group[31:0];
  assign channel_packed[1] = 32'(x1_group >> {x1_offset_red, 2'b00});
  assign channel_packed[2] = 32'(x1_group >> {x1_offset_green, 2'b00});
  assign channel_packed[3] = 32'(x1_group >> {x1_offset_blue, 2'b00});

  logic [3:0][31:0] x2_packed;
  logic [15:0]      x2_width;
  logic             x2_last;
  logic             x2_valid;
  logic             x2_clk;

  fbc_clock_gate u_x2_gate (
    .clk         (clk),
    .enable      (x_advance && x1_valid),
    .test_enable (scan_en),
    .gated_clk   (x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    x2_packed <= channel_packed;
    x2_width <= x1_width;
    x2_last <= x1_last;
  end

  // unpack and undo the zigzag map
  logic [127:0] group_resid;

  for (genvar c = 0; c < 4; c++) begin : g_unpack
    for (genvar i = 0; i < 4; i++) begin : g_pixel
      logic [7:0] field;

      always_comb begin
        field = '0;
        for (int w = 1; w <= 8; w++) begin
          if (x2_width[4*c +: 4] == 4'(w)) begin
            for (int b = 0; b < w; b++) begin
              field[b] = x2_packed[c][i*w + b];
            end
          end
        end
      end

      assign group_resid[32*i + 8*(3-c) +: 8] = {1'b0, field[7:1]} ^ {8{field[0]}};
    end
  end

  logic [127:0] out_group;
  logic         out_group_last;
  logic [1:0]   out_part;
  logic         out_clk;

  fbc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (x_advance && x2_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_group <= group_resid;
    out_group_last <= x2_last;
  end

  assign x_advance = !out_valid || (out_ready && out_part == 2'(PARTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      out_valid <= 1'b0;
      out_part <= '0;
    end else begin
      if (x_advance) begin
        x1_valid <= extract;
        x2_valid <= x1_valid;
        out_valid <= x2_valid;
      end
      if (out_valid && out_ready) begin
        out_part <= (out_part == 2'(PARTS - 1)) ? 2'd0 : out_part + 2'd1;
      end
    end
  end

  assign out_resid = out_group[out_part*LANES*32 +: LANES*32];
  assign out_last = out_group_last && out_part == 2'(PARTS - 1);

endmodule
