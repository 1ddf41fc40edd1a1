module fbc_fetch
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic cfg_enable,
  input  logic [39:7] cfg_base,
  input  logic [14:7] cfg_stride,
  input  logic [12:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [39:9] cfg_cbuf,
  input  logic cfg_req,
  output logic cfg_ack,
  output logic snp_cfg_enable,
  output logic [39:7] snp_cfg_base,
  output logic [14:7] snp_cfg_stride,
  output logic [11:0] snp_cfg_height,
  output logic snp_cfg_req,
  input  logic snp_cfg_ack,
  output logic tbl_lk_valid,
  input  logic tbl_lk_ready,
  output logic [11:0] tbl_lk_line,
  output logic [3:0] tbl_lk_seg,
  output logic tbl_lk_claim,
  output logic tbl_lk_watch,
  input  logic tbl_rsp_valid,
  input  logic tbl_watch_ok,
  input  logic [1:0] tbl_rsp_state,
  output logic tbl_up_valid,
  input  logic tbl_up_ready,
  output logic [11:0] tbl_up_line,
  output logic [3:0] tbl_up_seg,
  output logic tbl_up_fit,
  output logic tbl_sweep_start,
  input  logic tbl_sweep_busy,
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [39:7] rd_req_addr,
  input  logic rb_valid,
  output logic rb_ready,
  input  logic [255:0] rb_data,
  input  logic rb_last,
  output logic dec_in_valid,
  input  logic dec_in_ready,
  output logic [255:0] dec_in_data,
  output logic [3:0] dec_in_index,
  output logic dec_in_last,
  output logic [6:0] dec_in_groups,
  input  logic dec_out_valid,
  output logic dec_out_ready,
  input  logic [LANES*32-1:0] dec_out_resid,
  input  logic dec_out_last,
  output logic dec_flush,
  output logic cmp_valid,
  input  logic cmp_ready,
  output logic [LANES*32-1:0] cmp_pixels,
  output logic [LANES*32-1:0] cmp_above,
  output logic cmp_first,
  output logic cmp_last,
  output logic [39:9] cmp_slot,
  output logic [11:0] cmp_line,
  output logic [3:0] cmp_seg,
  input  logic cmp_res_valid,
  input  logic cmp_res_fit,
  input  logic [11:0] cmp_res_line,
  input  logic [3:0] cmp_res_seg,
  input  logic [4:0] cmp_res_bursts,
  input  logic [7:0] wr_ack_count,
  output logic pln_valid,
  input  logic pln_ready,
  output logic [127:0] pln_data,
  output logic pln_line_end,
  output logic pln_frame_start,
  output logic [31:0] frame_count,
  output logic [31:0] compressed_count,
  output logic [31:0] raw_count
);

  localparam int LOOKUP_DEPTH = 4;
  localparam int SEGMENT_DEPTH = 8;
  localparam int RECHECK_DELAY = 16;
  // Six raw beats are 12 cycles of pixels, about the decompressor's start from its first header beat, so a
  // compressed segment that follows a raw one starts with at most a few cycles of gap.
  localparam int RAW_DEPTH = 6;
  localparam int RAW_BITS = $clog2(RAW_DEPTH + 1);

  // configuration snapshot
  logic        snapshot_enable;
  logic [39:7] snapshot_base;
  logic [14:7] snapshot_stride;
  logic [12:0] snapshot_width;
  logic [11:0] snapshot_height;
  logic [39:9] snapshot_cbuf;

  fbc_fetch_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_base        (cfg_base),
    .cfg_stride      (cfg_stride),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_cbuf        (cfg_cbuf),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .snapshot_enable (snapshot_enable),
    .snapshot_base   (snapshot_base),
    .snapshot_stride (snapshot_stride),
    .snapshot_width  (snapshot_width),
    .snapshot_height (snapshot_height),
    .snapshot_cbuf   (snapshot_cbuf)
  );

  // frame configuration, changed only while the pipe is empty
  logic [39:7] frame_base;
  logic [14:7] frame_stride;
  logic [12:0] frame_width;
  logic [11:0] frame_height;
  logic [39:9] frame_cbuf;
  logic [3:0]  frame_last_segment;
  logic [6:0]  frame_last_groups;
  logic [11:0] frame_last_line;
  logic [10:0] frame_words;
  logic        frame_load;
  logic        frame_clk;
  logic [10:0] snapshot_groups;
  logic        snapshot_whole;

  assign snapshot_groups = snapshot_width[12:2];
  assign snapshot_whole = snapshot_groups[5:0] == '0;

  fbc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_base <= snapshot_base;
    frame_stride <= snapshot_stride;
    frame_width <= snapshot_width;
    frame_height <= snapshot_height;
    frame_cbuf <= snapshot_cbuf;
    frame_last_segment <= snapshot_groups[9:6] - snapshot_whole;
    frame_last_groups <= {snapshot_whole, snapshot_groups[5:0]};
    frame_last_line <= snapshot_height - 1'b1;
    frame_words <= snapshot_width[12:2];
  end

  // address steps from the last segment of a line to the first of the next, in 128 B requests and in slots
  logic [7:0] frame_line_skip;
  logic [4:0] frame_slot_skip;

  always_ff @(posedge clk) begin
    frame_line_skip <= frame_stride - {frame_last_segment, 3'b000};
    frame_slot_skip <= 5'd16 - frame_last_segment;
  end

  assign snp_cfg_base = frame_base;
  assign snp_cfg_stride = frame_stride;
  assign snp_cfg_height = frame_height;

  logic changed;

  assign changed = snapshot_base != frame_base
                || snapshot_stride != frame_stride
                || snapshot_width != frame_width
                || snapshot_height != frame_height
                || snapshot_cbuf != frame_cbuf;

  // frame control
  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_EMPTY_WAIT,
    CONTROL_SNOOP,
    CONTROL_SWEEP_START,
    CONTROL_SWEEP_WAIT,
    CONTROL_RUN,
    CONTROL_REWIND
  } control_t;

  // Kept in its binary code. Synthesis would otherwise recode it one-hot under the same register name, and the
  // comparison of the final netlist with the RTL could not pair its bits.
  (* fsm_encoding = "none" *)
  control_t control;
  logic     need_sweep;
  logic     snoop_ack;
  logic     pipe_empty;
  logic     walker_step;
  logic     walker_frame_end;
  logic     rewind_start;
  logic     rewind_done;

  fbc_sync u_snoop_ack_sync (
    .clk (clk),
    .d   (snp_cfg_ack),
    .q   (snoop_ack)
  );

  assign frame_load = control == CONTROL_EMPTY_WAIT && pipe_empty && snapshot_enable;
  assign tbl_sweep_start = control == CONTROL_SWEEP_START;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_IDLE;
      need_sweep <= 1'b1;
      snp_cfg_req <= 1'b0;
      snp_cfg_enable <= 1'b0;
    end else if (rewind_start) begin
      control <= CONTROL_REWIND;
    end else begin
      case (control)
        CONTROL_IDLE: begin
          if (snapshot_enable) begin
            control <= CONTROL_EMPTY_WAIT;
          end
        end
        CONTROL_EMPTY_WAIT: begin
          if (!snapshot_enable) begin
            control <= CONTROL_IDLE;
            need_sweep <= 1'b1;
          end else if (pipe_empty && !need_sweep && !changed) begin
            control <= CONTROL_RUN;
          end else if (pipe_empty) begin
            control <= CONTROL_SNOOP;
            snp_cfg_req <= !snp_cfg_req;
            snp_cfg_enable <= 1'b1;
          end
        end
        CONTROL_SNOOP: begin
          if (snoop_ack == snp_cfg_req) begin
            control <= CONTROL_SWEEP_START;
          end
        end
        CONTROL_SWEEP_START: begin
          control <= CONTROL_SWEEP_WAIT;
        end
        CONTROL_SWEEP_WAIT: begin
          if (!tbl_sweep_busy) begin
            control <= CONTROL_RUN;
            need_sweep <= 1'b0;
          end
        end
        CONTROL_RUN: begin
          // the next frame's first lookup waits for every segment and update of this one, because a late
          // COMPRESSED update would otherwise land on an entry that the next frame has claimed again
          if (walker_step && walker_frame_end) begin
            if (!snapshot_enable) begin
              control <= CONTROL_IDLE;
              need_sweep <= 1'b1;
            end else begin
              control <= CONTROL_EMPTY_WAIT;
            end
          end
        end
        CONTROL_REWIND: begin
          if (rewind_done) begin
            control <= CONTROL_RUN;
          end
        end
        default: begin
          control <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // lookup register, shared by the walker (claim) and the recheck (no claim)
  logic       lookup_load;
  logic       walker_load;
  logic       recheck_load;
  logic       watch_load;
  logic [2:0] lookups_pending;
  logic       response_is_recheck;

  assign lookup_load = !tbl_lk_valid || tbl_lk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_lk_valid <= 1'b0;
      lookups_pending <= '0;
    end else begin
      if (lookup_load) begin
        tbl_lk_valid <= walker_load || recheck_load || watch_load;
      end
      if ((walker_load || recheck_load || watch_load) && !tbl_rsp_valid) begin
        lookups_pending <= lookups_pending + 1'b1;
      end else if (!(walker_load || recheck_load || watch_load) && tbl_rsp_valid) begin
        lookups_pending <= lookups_pending - 1'b1;
      end
    end
  end

  // walker
  logic [11:0] walker_line;
  logic [3:0]  walker_segment;
  logic        walker_last_segment;
  logic        walker_last_line;
  logic        walker_top;
  logic [11:0] rewind_line;
  logic [3:0]  rewind_segment;
  logic [11:0] recheck_line;
  logic [3:0]  recheck_segment;
  logic [11:0] watch_line;
  logic [3:0]  watch_segment;
  logic        walker_restart;
  logic        walker_rewind;

  assign walker_last_segment = walker_segment == frame_last_segment;
  assign walker_last_line = walker_line == frame_last_line;
  assign walker_step = walker_load;
  assign walker_frame_end = walker_last_segment && walker_last_line;
  assign walker_restart = control == CONTROL_SWEEP_WAIT;
  assign walker_rewind = control == CONTROL_REWIND;

  always_ff @(posedge clk) begin
    if (walker_restart) begin
      walker_line <= '0;
      walker_segment <= '0;
      walker_top <= 1'b1;
    end else if (walker_rewind) begin
      walker_line <= rewind_line;
      walker_segment <= rewind_segment;
      walker_top <= rewind_line == '0;
    end else if (walker_step) begin
      if (!walker_last_segment) begin
        walker_segment <= walker_segment + 1'b1;
      end else if (!walker_last_line) begin
        walker_segment <= '0;
        walker_line <= walker_line + 1'b1;
        walker_top <= 1'b0;
      end else begin
        walker_segment <= '0;
        walker_line <= '0;
        walker_top <= 1'b1;
      end
    end
  end

  // lookup queue: walker lookups in order, filled with the answer
  logic [LOOKUP_DEPTH-1:0][11:0] lookup_line;
  logic [LOOKUP_DEPTH-1:0][3:0]  lookup_segment;
  logic [LOOKUP_DEPTH-1:0][6:0]  lookup_groups;
  logic [LOOKUP_DEPTH-1:0][3:0]  lookup_flags;
  logic [1:0]  lookup_state [LOOKUP_DEPTH];
  logic [2:0]  lookup_write;
  logic [2:0]  lookup_answer;
  logic [2:0]  lookup_read;
  logic        lookup_space;
  logic        lookup_take;
  logic        recheck_wanted;
  logic        watch_wanted;
  logic        head_wanted;
  logic        follow_wanted;
  logic        recheck_issued;
  logic        queue_reset;

  assign lookup_space = 3'(lookup_write - lookup_read) < LOOKUP_DEPTH;
  assign recheck_load = lookup_load && recheck_wanted && !recheck_issued && lookups_pending == 0 && !tbl_lk_valid;
  assign watch_load = lookup_load && watch_wanted && !recheck_wanted && !recheck_issued && lookups_pending == 0
                   && !tbl_lk_valid;
  assign walker_load = lookup_load && control == CONTROL_RUN && !rewind_start && lookup_space && !recheck_wanted
                    && !watch_wanted;
  assign response_is_recheck = recheck_issued;

  always_ff @(posedge clk) begin
    if (recheck_load) begin
      tbl_lk_line <= recheck_line;
      tbl_lk_seg <= recheck_segment;
      tbl_lk_claim <= 1'b0;
      tbl_lk_watch <= 1'b0;
    end else if (watch_load) begin
      tbl_lk_line <= watch_line;
      tbl_lk_seg <= watch_segment;
      tbl_lk_claim <= 1'b0;
      tbl_lk_watch <= 1'b1;
    end else if (walker_load) begin
      tbl_lk_line <= walker_line;
      tbl_lk_seg <= walker_segment;
      tbl_lk_claim <= 1'b1;
      tbl_lk_watch <= 1'b0;
    end
  end

  for (genvar i = 0; i < LOOKUP_DEPTH; i++) begin : g_lookup
    logic entry_clk;
    logic entry_load;

    assign entry_load = walker_load && lookup_write[1:0] == i;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lookup_line[i] <= walker_line;
      lookup_segment[i] <= walker_segment;
      lookup_groups[i] <= walker_last_segment ? frame_last_groups : 7'd64;
      lookup_flags[i] <= {walker_top, walker_top && walker_segment == '0, walker_frame_end, walker_last_segment};
    end

    always_ff @(posedge clk) begin
      if (tbl_rsp_valid && !response_is_recheck && lookup_answer[1:0] == i) begin
        lookup_state[i] <= tbl_rsp_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || queue_reset) begin
      lookup_write <= '0;
      lookup_answer <= '0;
      lookup_read <= '0;
    end else begin
      if (walker_load) begin
        lookup_write <= lookup_write + 1'b1;
      end
      if (tbl_rsp_valid && !response_is_recheck) begin
        lookup_answer <= lookup_answer + 1'b1;
      end
      if (lookup_take) begin
        lookup_read <= lookup_read + 1'b1;
      end
    end
  end

  // request issue
  logic [1:0]  head_state;
  logic [11:0] head_line;
  logic [3:0]  head_segment;
  logic [6:0]  head_groups;
  logic        head_compressed;
  logic        head_top;
  logic        issue_active;
  logic [3:0]  issue_remaining;
  logic [39:7] issue_address;
  logic        issue_settled;
  logic        head_line_last;
  logic        head_frame_last;
  logic [39:7] take_address;
  logic [39:9] take_slot;
  logic        take_address_settled;
  logic        take_slot_settled;
  logic [39:7] beat_address;
  logic [39:9] beat_slot;
  logic [5:0]  requests_outstanding;
  logic [5:0]  requests_outstanding_next;
  logic        request_load;
  logic        request_done;
  logic        segment_space;
  logic        segment_push;

  assign head_state = lookup_state[lookup_read[1:0]];
  assign head_line = lookup_line[lookup_read[1:0]];
  assign head_segment = lookup_segment[lookup_read[1:0]];
  assign head_groups = lookup_groups[lookup_read[1:0]];
  assign head_compressed = head_state == SEG_COMPRESSED;
  logic [3:0] head_flags;
  assign head_flags = lookup_flags[lookup_read[1:0]];
  assign head_top = head_flags[3];
  assign head_frame_last = head_flags[1];
  assign head_line_last = head_flags[0];

  assign lookup_take = control != CONTROL_REWIND && !issue_active && lookup_read != lookup_answer && segment_space
                    && take_address_settled && take_slot_settled;
  assign segment_push = lookup_take;
  assign request_load = (!rd_req_valid || rd_req_ready) && issue_active && control != CONTROL_REWIND
                     && requests_outstanding < TAGS && issue_settled;
  assign request_done = rb_valid && rb_ready && rb_last;
  assign requests_outstanding_next = requests_outstanding + request_load - request_done;

  always_ff @(posedge clk) begin
    if (!rst_n || queue_reset) begin
      issue_active <= 1'b0;
    end else if (lookup_take) begin
      issue_active <= 1'b1;
    end else if (request_load && issue_remaining == 4'd1) begin
      issue_active <= 1'b0;
    end
    if (lookup_take) begin
      issue_remaining <= head_compressed ? 4'd4 : 4'((head_groups + 7'd7) >> 3);
    end else if (request_load) begin
      issue_remaining <= issue_remaining - 1'b1;
    end
  end

  // raw address and slot of the segment at the lookup read pointer, which restart at the rewind target
  fbc_fetch_address #(.WIDTH(33)) u_take_address (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (walker_restart || queue_reset || (lookup_take && head_frame_last)),
    .load_value (queue_reset ? beat_address : frame_base),
    .add        (lookup_take && !head_frame_last),
    .increment  (head_line_last ? frame_line_skip : 8'd8),
    .value      (take_address),
    .settled    (take_address_settled)
  );

  fbc_fetch_address #(.WIDTH(31)) u_take_slot (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (walker_restart || queue_reset || (lookup_take && head_frame_last)),
    .load_value (queue_reset ? beat_slot : frame_cbuf),
    .add        (lookup_take && !head_frame_last),
    .increment  (head_line_last ? 8'(frame_slot_skip) : 8'd1),
    .value      (take_slot),
    .settled    (take_slot_settled)
  );

  fbc_fetch_address #(.WIDTH(33)) u_issue_address (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (lookup_take),
    .load_value (head_compressed ? {take_slot, 2'b00} : take_address),
    .add        (request_load),
    .increment  (8'd1),
    .value      (issue_address),
    .settled    (issue_settled)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      requests_outstanding <= '0;
    end else begin
      if (!rd_req_valid || rd_req_ready) begin
        rd_req_valid <= request_load;
      end
      requests_outstanding <= requests_outstanding_next;
    end
    if (request_load) begin
      rd_req_addr <= issue_address;
    end
  end

  // segment queue: one pointer for return beats, one for pixels
  logic [11:0] segment_line [SEGMENT_DEPTH];
  logic [3:0]  segment_number [SEGMENT_DEPTH];
  logic [6:0]  segment_groups [SEGMENT_DEPTH];
  logic [5:0]  segment_last_group [SEGMENT_DEPTH];
  logic [2:0]  segment_last_request [SEGMENT_DEPTH];
  logic [SEGMENT_DEPTH-1:0] segment_compressed;
  logic [SEGMENT_DEPTH-1:0] segment_compress;
  logic [SEGMENT_DEPTH-1:0] segment_line_last;
  logic [SEGMENT_DEPTH-1:0] segment_frame_last;
  logic [SEGMENT_DEPTH-1:0] segment_frame_first;
  logic [SEGMENT_DEPTH-1:0] segment_top;
  logic [SEGMENT_DEPTH-1:0] segment_checked;
  logic [SEGMENT_DEPTH-1:0] segment_tried;
  logic [SEGMENT_DEPTH-1:0] segment_watched;
  logic [3:0]  segment_write;
  logic [3:0]  beat_pointer;
  logic [3:0]  pixel_pointer;

  assign segment_space = 4'(segment_write - beat_pointer) < SEGMENT_DEPTH
                      && 4'(segment_write - pixel_pointer) < SEGMENT_DEPTH;

  always_ff @(posedge clk) begin
    if (segment_push) begin
      segment_line[segment_write[2:0]] <= head_line;
      segment_number[segment_write[2:0]] <= head_segment;
      segment_groups[segment_write[2:0]] <= head_groups;
      segment_last_group[segment_write[2:0]] <= 6'(head_groups - 1'b1);
      segment_last_request[segment_write[2:0]] <= head_compressed ? 3'd3 : 3'(((head_groups + 7'd7) >> 3) - 1'b1);
      segment_compressed[segment_write[2:0]] <= head_compressed;
      segment_compress[segment_write[2:0]] <= head_state == SEG_INVALID || head_state == SEG_PENDING;
      {segment_top[segment_write[2:0]], segment_frame_first[segment_write[2:0]],
       segment_frame_last[segment_write[2:0]], segment_line_last[segment_write[2:0]]} <= lookup_flags[lookup_read[1:0]];
    end
  end

  // return beats
  logic [2:0]  beat_index;
  logic        beat_segment_valid;
  logic        beat_compressed;
  logic [11:0] beat_line;
  logic [3:0]  beat_segment;
  logic [6:0]  beat_groups;
  logic [4:0]  beat_count;
  logic        beat_tail;
  logic        beat_last;
  logic        draining;
  logic        beat_transfer;
  logic        beat_top;
  logic        beat_end;
  logic        beat_address_settled;
  logic        beat_slot_settled;

  assign beat_index = beat_pointer[2:0];
  assign beat_segment_valid = beat_pointer != segment_write;
  assign beat_compressed = segment_compressed[beat_index];
  assign beat_line = segment_line[beat_index];
  assign beat_segment = segment_number[beat_index];
  assign beat_groups = segment_groups[beat_index];
  assign beat_tail = !beat_compressed && {beat_count, 1'b0} >= {1'b0, beat_groups};
  // A segment ends on beat 3 of a request, so only the request number is held. Two register bits that only
  // ever load ones would be dropped by synthesis and leave the RTL's own copies without a partner.
  assign beat_last = beat_count == {segment_last_request[beat_index], 2'b11};
  assign beat_top = segment_top[beat_index];
  assign beat_end = beat_transfer && beat_last;
  assign draining = control == CONTROL_REWIND && requests_outstanding != 0;

  // rb_ready leaves a flop because it drives the return buffer's macro read enable. It is the ready that the
  // beat side would raise combinationally in the next cycle, with the raw queue and the slot queue standing in
  // for the pixel side and the decompressor.
  // A slot below line 0 streams into the decompressor before its recheck has passed, so that the table round
  // trip and the decoder's start overlap the segment above. Only its last beat waits for the pass, which keeps
  // the beat pointer on an unchecked slot, and the pixel side forms no pixel of it until the pass.
  logic       beat_accept;
  logic       next_last;
  logic [3:0] beat_pointer_next;
  logic [4:0] beat_count_next;
  logic [3:0] segment_write_next;
  logic       beat_advance;
  logic [3:0] following_pointer;
  logic [2:0] following_index;
  logic       current_pushed;
  logic       following_pushed;
  logic       current_compressed;
  logic       current_top;
  logic       following_compressed;
  logic       following_top;
  logic       current_checked;
  logic       following_checked;
  logic       next_checked;
  logic       recheck_pass;
  logic [2:0] recheck_index;
  logic       recheck_head;
  logic       recheck_ok;
  logic       recheck_watch;
  logic       watch_valid;
  logic [2:0] watch_index;
  logic       watch_head;
  logic       watch_due;
  logic       watch_pass;
  logic       next_valid;
  logic       next_compressed;
  logic       next_top;
  logic       rewind_next;
  logic       draining_next;
  logic [RAW_BITS-1:0] raw_queued;
  logic       raw_full_next;
  logic [1:0] slot_queued;
  logic       slot_full_next;
  logic       raw_push;
  logic       raw_pop;
  logic       slot_push;
  logic       slot_pop;
  logic       decoder_flush;

  assign rb_ready = beat_accept;
  assign beat_transfer = rb_valid && rb_ready && !draining;

  always_comb begin
    beat_pointer_next = beat_pointer;
    beat_count_next = beat_count;
    if (beat_transfer) begin
      if (beat_last) begin
        beat_pointer_next = beat_pointer + 1'b1;
        beat_count_next = '0;
      end else begin
        beat_count_next = beat_count + 1'b1;
      end
    end
  end

  always_comb begin
    if (rewind_done) begin
      segment_write_next = beat_pointer;
    end else if (segment_push) begin
      segment_write_next = segment_write + 1'b1;
    end else begin
      segment_write_next = segment_write;
    end
  end

  // the entry at the beat pointer and the one after it are looked up in parallel, and the end of a segment
  // picks between them late
  assign beat_advance = beat_transfer && beat_last;
  assign following_pointer = beat_pointer + 1'b1;
  assign following_index = following_pointer[2:0];
  assign current_pushed = segment_push && segment_write[2:0] == beat_index;
  assign following_pushed = segment_push && segment_write[2:0] == following_index;
  assign current_compressed = current_pushed ? head_compressed : segment_compressed[beat_index];
  assign current_top = current_pushed ? head_top : segment_top[beat_index];
  assign following_compressed = following_pushed ? head_compressed : segment_compressed[following_index];
  assign following_top = following_pushed ? head_top : segment_top[following_index];
  assign next_valid = !rewind_done && (segment_push || (beat_advance ? following_pointer != segment_write
                                                                     : beat_pointer != segment_write));
  assign next_compressed = beat_advance ? following_compressed : current_compressed;
  assign next_top = beat_advance ? following_top : current_top;
  assign next_last = !beat_advance && beat_count_next == 5'd15;

  // A passed recheck marks its own entry, which may be the one after the beat pointer. The mark is cleared
  // when the beat pointer leaves the entry, so an entry pushed in this cycle is never seen as checked.
  assign recheck_pass = tbl_rsp_valid && response_is_recheck && !recheck_watch && tbl_rsp_state == SEG_COMPRESSED;
  assign current_checked = segment_checked[beat_index] || (recheck_pass && recheck_head) || (watch_pass && watch_head);
  assign following_checked = segment_checked[following_index] || (recheck_pass && !recheck_head)
                          || (watch_pass && !watch_head);
  assign next_checked = beat_advance ? following_checked : current_checked;

  assign rewind_next = rewind_start || (control == CONTROL_REWIND && !rewind_done);
  assign draining_next = rewind_next && (request_load || requests_outstanding > 6'd1
                                        || (requests_outstanding == 6'd1 && !request_done));
  assign raw_full_next = !raw_pop && (raw_queued == RAW_BITS'(RAW_DEPTH)
                                     || (raw_queued == RAW_BITS'(RAW_DEPTH - 1) && raw_push));
  assign slot_full_next = !slot_pop && (slot_queued == 2'd2 || (slot_queued == 2'd1 && slot_push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_accept <= 1'b0;
      beat_count <= '0;
      beat_pointer <= '0;
    end else begin
      beat_accept <= draining_next
                  || (next_valid && !rewind_next && (next_compressed ? !slot_full_next && (next_top || next_checked || !next_last)
                                                                     : !raw_full_next));
      beat_count <= queue_reset ? '0 : beat_count_next;
      beat_pointer <= beat_pointer_next;
    end
  end

  // raw address and slot of the segment at the beat pointer, the rewind target

  fbc_fetch_address #(.WIDTH(33)) u_beat_address (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (walker_restart || (beat_end && segment_frame_last[beat_index])),
    .load_value (frame_base),
    .add        (beat_end && !segment_frame_last[beat_index]),
    .increment  (segment_line_last[beat_index] ? frame_line_skip : 8'd8),
    .value      (beat_address),
    .settled    (beat_address_settled)
  );

  fbc_fetch_address #(.WIDTH(31)) u_beat_slot (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (walker_restart || (beat_end && segment_frame_last[beat_index])),
    .load_value (frame_cbuf),
    .add        (beat_end && !segment_frame_last[beat_index]),
    .increment  (segment_line_last[beat_index] ? 8'(frame_slot_skip) : 8'd1),
    .value      (beat_slot),
    .settled    (beat_slot_settled)
  );

  // raw queue: used raw beats, read a half beat a group by the pixel side
  logic [RAW_DEPTH-1:0][255:0] raw_data;
  logic [$clog2(RAW_DEPTH)-1:0] raw_write;
  logic [$clog2(RAW_DEPTH)-1:0] raw_read;

  assign raw_push = beat_transfer && !beat_compressed && !beat_tail;

  for (genvar i = 0; i < RAW_DEPTH; i++) begin : g_raw
    logic entry_clk;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (raw_push && raw_write == int'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= rb_data;
    end

    assign raw_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_write <= '0;
      raw_read <= '0;
      raw_queued <= '0;
    end else begin
      if (raw_push) begin
        raw_write <= raw_write == RAW_DEPTH - 1 ? '0 : raw_write + 1'b1;
      end
      if (raw_pop) begin
        raw_read <= raw_read == RAW_DEPTH - 1 ? '0 : raw_read + 1'b1;
      end
      raw_queued <= raw_queued + raw_push - raw_pop;
    end
  end

  // slot queue: slot beats on their way to the decompressor
  // Of a partial segment's slot only the header beats of its groups and the residual beats that its groups can
  // fill at eight bits a field go on. The rest can hold no field of it, and dropping them here lets the
  // decompressor start the next slot while the short segment's pixels still go out.
  logic [1:0][255:0] slot_data;
  logic [1:0][3:0]   slot_index;
  logic [1:0]   slot_last;
  logic [1:0][6:0]   slot_groups;
  logic         slot_write;
  logic         slot_read;
  logic         beat_needed;
  logic         beat_final;

  always_comb begin
    if (beat_count[3:2] == 2'd0) begin
      beat_needed = beat_count[1:0] == 2'd0 || beat_groups > {1'b0, beat_count[1:0], 4'b0000};
    end else begin
      beat_needed = 7'({beat_count[3:0] - 4'd4, 1'b0}) < beat_groups;
    end
  end

  assign beat_final = beat_groups >= 7'd24 ? beat_count == 5'd15 : beat_count == 5'(7'd3 + ((beat_groups + 7'd1) >> 1));
  assign slot_push = beat_transfer && beat_compressed && beat_needed;
  assign slot_pop = dec_in_valid && dec_in_ready;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic entry_clk;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slot_push && slot_write == int'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;
    logic [3:0]   entry_index;
    logic         entry_last;
    logic [6:0]   entry_groups;

    always_ff @(posedge entry_clk) begin
      entry_data <= rb_data;
      entry_index <= beat_count[3:0];
      entry_last <= beat_final;
      entry_groups <= beat_groups;
    end

    assign slot_data[i] = entry_data;
    assign slot_index[i] = entry_index;
    assign slot_last[i] = entry_last;
    assign slot_groups[i] = entry_groups;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || decoder_flush) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_queued <= '0;
    end else begin
      if (slot_push) begin
        slot_write <= !slot_write;
      end
      if (slot_pop) begin
        slot_read <= !slot_read;
      end
      slot_queued <= slot_queued + slot_push - slot_pop;
    end
  end

  assign dec_in_valid = slot_queued != '0;
  assign dec_in_data = slot_data[slot_read];
  assign dec_in_index = slot_index[slot_read];
  assign dec_in_last = slot_last[slot_read];
  assign dec_in_groups = slot_groups[slot_read];

  // Cycles since the last beat of each column left the return buffer. The ages are packed and written from one
  // process, so that no reading of the RTL takes them for a memory.
  logic [LINE_SEGS-1:0][4:0] column_age;

  always_ff @(posedge clk) begin
    for (int s = 0; s < LINE_SEGS; s++) begin
      if (!rst_n) begin
        column_age[s] <= 5'(RECHECK_DELAY);
      end else if (beat_transfer && beat_last && beat_segment == 4'(s)) begin
        column_age[s] <= '0;
      end else if (column_age[s] != 5'(RECHECK_DELAY)) begin
        column_age[s] <= column_age[s] + 1'b1;
      end
    end
  end

  // recheck of a compressed segment below line 0, once the same column of the line above is out
  logic [3:0] pixels_behind;
  logic       above_delivered;
  logic       pixel_end;
  logic       recheck_ready;
  logic [3:0] following_behind;
  logic       following_delivered;
  logic       following_valid;
  logic       follow_ready;
  logic       head_due;
  logic       follow_due;
  logic       watch_follow;
  logic       watch_held;
  logic       head_watch;
  logic       follow_watch;
  logic [2:0] watch_target;

  // the segment above counts as delivered from the cycle after the pixel side takes its last group
  assign pixels_behind = beat_pointer - pixel_pointer;
  assign above_delivered = pixels_behind <= frame_last_segment
                        || (pixel_end && pixels_behind == frame_last_segment + 4'd1);
  assign head_due = beat_segment_valid && beat_compressed && !beat_top && !recheck_ok
                 && control != CONTROL_REWIND && recheck_ready;
  assign head_wanted = head_due && !(watch_held && watch_head);

  // The segment after the beat pointer is rechecked while the one at the pointer still streams, so that a
  // compressed segment behind a raw one meets no table round trip. A failed early recheck changes nothing
  // and is made again when the segment reaches the pointer, which is where a rewind starts. With one segment
  // a line the segment above is the one still streaming, so the early recheck is not made.
  assign following_behind = following_pointer - pixel_pointer;
  assign following_delivered = following_behind <= frame_last_segment
                            || (pixel_end && following_behind == frame_last_segment + 4'd1);
  assign following_valid = beat_segment_valid && following_pointer != segment_write;
  assign follow_due = follow_ready && control != CONTROL_REWIND;
  assign follow_wanted = follow_due && !recheck_issued && !(watch_held && watch_follow);
  assign recheck_wanted = head_wanted || follow_wanted;
  assign recheck_line = follow_wanted ? segment_line[following_index] : beat_line;
  assign recheck_segment = follow_wanted ? segment_number[following_index] : beat_segment;
  assign rewind_start = tbl_rsp_valid && response_is_recheck && !recheck_watch && tbl_rsp_state != SEG_COMPRESSED
                     && recheck_head;

  // The table round trip of a recheck is taken out of series by a watched lookup, made while the segment above
  // is still being delivered. The table then reports whether any mark, claim or update has written the word
  // since, or a snoop of the line or the line above is queued. watch_ok speaks of the cycle before, so the pass
  // waits for a cycle in which the recheck rule already held in the cycle before.
  assign watch_head = watch_index == beat_index;
  assign watch_follow = watch_index == following_index;
  assign watch_held = watch_valid && tbl_watch_ok;
  assign watch_pass = watch_due && watch_held && ((head_due && watch_head) || (follow_due && watch_follow))
                   && !(recheck_issued && !recheck_watch && recheck_index == watch_index);

  assign head_watch = beat_segment_valid && beat_compressed && !beat_top && !segment_checked[beat_index]
                   && !segment_watched[beat_index] && {1'b0, pixels_behind} == {1'b0, frame_last_segment} + 5'd1
                   && !pixel_end;
  assign follow_watch = following_valid && segment_compressed[following_index] && !segment_top[following_index]
                     && !segment_checked[following_index] && !segment_tried[following_index]
                     && !segment_watched[following_index]
                     && {1'b0, following_behind} == {1'b0, frame_last_segment} + 5'd1 && !pixel_end;
  assign watch_wanted = !watch_valid && control != CONTROL_REWIND && (head_watch || follow_watch);
  assign watch_target = head_watch ? beat_index : following_index;
  assign watch_line = segment_line[watch_target];
  assign watch_segment = segment_number[watch_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_due <= 1'b0;
    end else begin
      watch_due <= watch_valid && ((head_due && watch_head) || (follow_due && watch_follow));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || queue_reset) begin
      watch_valid <= 1'b0;
    end else if (tbl_rsp_valid && response_is_recheck && recheck_watch) begin
      watch_valid <= tbl_rsp_state == SEG_COMPRESSED;
    end else if (watch_pass || (recheck_load && (follow_wanted ? following_index : beat_index) == watch_index)
                 || (beat_advance && watch_head)) begin
      watch_valid <= 1'b0;
    end
    if (watch_load) begin
      watch_index <= watch_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_watched <= '0;
    end else begin
      for (int i = 0; i < SEGMENT_DEPTH; i++) begin
        if (segment_push && segment_write[2:0] == 3'(i)) begin
          segment_watched[i] <= 1'b0;
        end else if (watch_load && watch_target == 3'(i)) begin
          segment_watched[i] <= 1'b1;
        end
      end
    end
  end
  assign rewind_done = control == CONTROL_REWIND && requests_outstanding == 0 && lookups_pending == 0
                    && !tbl_lk_valid && beat_address_settled && beat_slot_settled
                    && (beat_count == '0 || pixel_pointer == beat_pointer);
  assign queue_reset = rewind_done;

  // A rewound slot that had taken beats is dropped from the slot queue and the decompressor together, once the
  // pixel side has taken every segment before it, because the decompressor streams one slot after the other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoder_flush <= 1'b0;
    end else begin
      decoder_flush <= rewind_done && beat_count != '0;
    end
  end

  assign dec_flush = decoder_flush;

  // Both conditions only ever turn true for one segment at the beat pointer, so the flag is registered. It is
  // cleared for the cycle after the pointer moves or while no segment is there, because it was formed from the
  // entry that was there before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recheck_ready <= 1'b0;
    end else begin
      recheck_ready <= beat_segment_valid && !beat_advance && above_delivered
                    && column_age[beat_segment] == 5'(RECHECK_DELAY);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_ready <= 1'b0;
    end else begin
      follow_ready <= following_valid && !beat_advance && control != CONTROL_REWIND && frame_last_segment != '0
                   && segment_compressed[following_index] && !segment_top[following_index]
                   && !segment_tried[following_index] && !(recheck_load && follow_wanted)
                   && !(watch_pass && watch_follow) && following_delivered
                   && column_age[segment_number[following_index]] == 5'(RECHECK_DELAY);
    end
  end

  // An early recheck turns into one of the segment at the pointer when the pointer moves on to it. The
  // pointer never moves while a recheck of its own segment is open, because that segment takes no beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recheck_issued <= 1'b0;
      recheck_ok <= 1'b0;
      recheck_watch <= 1'b0;
    end else begin
      if (recheck_load || watch_load) begin
        recheck_issued <= 1'b1;
        recheck_watch <= watch_load;
      end else if (tbl_rsp_valid && response_is_recheck) begin
        recheck_issued <= 1'b0;
      end
      recheck_ok <= next_checked;
    end
    if (watch_load) begin
      recheck_index <= watch_target;
    end
    if (recheck_load) begin
      recheck_index <= follow_wanted ? following_index : beat_index;
      recheck_head <= !follow_wanted || beat_advance;
    end else if (beat_advance) begin
      recheck_head <= 1'b1;
    end
  end

  // recheck outcome of each queued segment
  always_ff @(posedge clk) begin
    if (!rst_n || queue_reset) begin
      segment_checked <= '0;
    end else begin
      for (int i = 0; i < SEGMENT_DEPTH; i++) begin
        if (beat_advance && beat_index == 3'(i)) begin
          segment_checked[i] <= 1'b0;
        end else if ((recheck_pass && recheck_index == 3'(i)) || (watch_pass && watch_index == 3'(i))) begin
          segment_checked[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_tried <= '0;
    end else begin
      for (int i = 0; i < SEGMENT_DEPTH; i++) begin
        if (segment_push && segment_write[2:0] == 3'(i)) begin
          segment_tried[i] <= 1'b0;
        end else if ((recheck_load && follow_wanted && following_index == 3'(i))
                     || (watch_pass && !watch_head && watch_index == 3'(i))) begin
          segment_tried[i] <= 1'b1;
        end
      end
    end
  end

  // the beat queue head is the rewind target while a recheck is open
  assign rewind_line = beat_line;
  assign rewind_segment = beat_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_write <= '0;
    end else begin
      segment_write <= segment_write_next;
    end
  end

  // pixel side: one group a cycle from the raw beat or the decompressor
  logic [2:0]   pixel_index;
  logic         pixel_segment_valid;
  logic         pixel_compressed;
  logic         pixel_compress;
  logic [11:0]  pixel_line;
  logic [3:0]   pixel_segment;
  logic [6:0]   pixel_group;
  logic         pixel_group_last;
  logic         pixel_top;
  logic         above_valid;
  logic [127:0] above_data;
  logic         above_pop;
  logic         credit;
  logic         stage_free;
  logic         take_ready;
  logic [39:9]  pixel_slot;
  logic         pixel_slot_settled;
  logic         raw_ready;
  logic         pixel_checked;
  logic         take;

  assign pixel_index = pixel_pointer[2:0];
  assign pixel_segment_valid = pixel_pointer != segment_write;
  assign pixel_compressed = segment_compressed[pixel_index];
  assign pixel_compress = segment_compress[pixel_index];
  assign pixel_line = segment_line[pixel_index];
  assign pixel_segment = segment_number[pixel_index];
  assign pixel_group_last = pixel_group[5:0] == segment_last_group[pixel_index];
  assign pixel_top = segment_top[pixel_index];

  // a segment to compress starts only with its slot address settled and a free update entry
  assign take_ready = stage_free && pixel_segment_valid && (pixel_top || above_valid)
                   && (!pixel_compress || pixel_group != '0 || (credit && pixel_slot_settled));
  // no pixel of a slot below line 0 before its recheck has passed
  assign pixel_checked = pixel_top || pixel_pointer != beat_pointer || segment_checked[beat_index];
  assign dec_out_ready = take_ready && pixel_compressed && pixel_checked;
  assign raw_ready = take_ready && !pixel_compressed && raw_queued != '0;
  assign raw_pop = raw_ready && (pixel_group[0] || pixel_group_last);
  assign take = (dec_out_ready && dec_out_valid) || raw_ready;
  assign above_pop = take && !pixel_top;

  assign pixel_end = take && pixel_group_last;

  fbc_fetch_address #(.WIDTH(31)) u_pixel_slot (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (walker_restart || (pixel_end && segment_frame_last[pixel_index])),
    .load_value (frame_cbuf),
    .add        (pixel_end && !segment_frame_last[pixel_index]),
    .increment  (segment_line_last[pixel_index] ? 8'(frame_slot_skip) : 8'd1),
    .value      (pixel_slot),
    .settled    (pixel_slot_settled)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_group <= '0;
      pixel_pointer <= '0;
    end else if (take) begin
      if (pixel_group_last) begin
        pixel_group <= '0;
        pixel_pointer <= pixel_pointer + 1'b1;
      end else begin
        pixel_group <= pixel_group + 1'b1;
      end
    end
  end

  // pixels from the raw half beat, or residual plus the pixel above per channel
  logic [127:0] above_group;
  logic [127:0] raw_group;
  logic [127:0] pixel_group_data;

  assign above_group = pixel_top ? '0 : above_data;
  logic [255:0] raw_head;
  assign raw_head = raw_data[raw_read];
  assign raw_group = pixel_group[0] ? raw_head[255:128] : raw_head[127:0];

  // the upper half of each channel sum is formed for both carries, to keep the add short after the read
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic [4:0] low_sum;
    logic [3:0] high_sum;
    logic [3:0] high_sum_carry;

    assign low_sum = above_group[8*c +: 4] + dec_out_resid[8*c +: 4];
    assign high_sum = above_group[8*c+4 +: 4] + dec_out_resid[8*c+4 +: 4];
    assign high_sum_carry = above_group[8*c+4 +: 4] + dec_out_resid[8*c+4 +: 4] + 1'b1;
    assign pixel_group_data[8*c +: 8] = pixel_compressed ? {low_sum[4] ? high_sum_carry : high_sum, low_sum[3:0]}
                                                         : raw_group[8*c +: 8];
  end

  // pixel stage, forked to the plane, the line history and the compressor
  logic         stage_valid;
  logic [127:0] stage_pixels;
  logic [127:0] stage_above;
  logic [39:9]  stage_slot;
  logic [11:0]  stage_line;
  logic [3:0]   stage_segment;
  logic         stage_compress;
  logic         stage_first;
  logic         stage_last;
  logic         stage_line_end;
  logic         stage_frame_start;
  logic         stage_frame_end;
  logic         stage_advance;
  logic         stage_clk;
  logic         plane_sent;
  logic         history_sent;
  logic         compressor_sent;
  logic         plane_ready;
  logic         history_ready;
  logic         plane_done;
  logic         history_done;
  logic         compressor_done;

  fbc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pixels <= pixel_group_data;
    stage_above <= above_group;
    stage_slot <= pixel_slot;
    stage_line <= pixel_line;
    stage_segment <= pixel_segment;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_compress <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_line_end <= 1'b0;
      stage_frame_start <= 1'b0;
      stage_frame_end <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= take;
      stage_compress <= take && pixel_compress;
      stage_first <= pixel_group == '0;
      stage_last <= pixel_group_last;
      stage_line_end <= pixel_group_last && segment_line_last[pixel_index];
      stage_frame_start <= pixel_group == '0 && segment_frame_first[pixel_index];
      stage_frame_end <= pixel_group_last && segment_frame_last[pixel_index];
    end
  end

  assign plane_done = plane_sent || plane_ready;
  assign history_done = history_sent || history_ready;
  assign compressor_done = !stage_compress || compressor_sent || cmp_ready;
  assign stage_advance = stage_valid && plane_done && history_done && compressor_done;
  assign stage_free = !stage_valid || stage_advance;

  always_ff @(posedge clk) begin
    if (!rst_n || stage_advance) begin
      plane_sent <= 1'b0;
      history_sent <= 1'b0;
      compressor_sent <= 1'b0;
    end else if (stage_valid) begin
      plane_sent <= plane_done;
      history_sent <= history_done;
      compressor_sent <= stage_compress && compressor_done;
    end
  end

  assign cmp_valid = stage_valid && stage_compress && !compressor_sent;
  assign cmp_pixels = stage_pixels;
  assign cmp_above = stage_above;
  assign cmp_first = stage_first;
  assign cmp_last = stage_last;
  assign cmp_slot = stage_slot;
  assign cmp_line = stage_line;
  assign cmp_seg = stage_segment;

  fbc_line_history u_line_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .words       (frame_words),
    .write_valid (stage_valid && !history_sent),
    .write_ready (history_ready),
    .write_first (stage_frame_start),
    .write_data  (stage_pixels),
    .above_valid (above_valid),
    .above_ready (above_pop),
    .above_data  (above_data)
  );

  logic frame_done;

  fbc_plane_out u_plane_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .in_valid        (stage_valid && !plane_sent),
    .in_ready        (plane_ready),
    .in_data         (stage_pixels),
    .in_line_end     (stage_line_end),
    .in_frame_start  (stage_frame_start),
    .in_frame_end    (stage_frame_end),
    .pln_valid       (pln_valid),
    .pln_ready       (pln_ready),
    .pln_data        (pln_data),
    .pln_line_end    (pln_line_end),
    .pln_frame_start (pln_frame_start),
    .frame_done      (frame_done)
  );

  fbc_counter u_frame_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (frame_done),
    .count     (frame_count)
  );

  // acknowledgment tracking and table updates
  logic updates_idle;

  fbc_fetch_updates u_updates (
    .clk              (clk),
    .rst_n            (rst_n),
    .segment_start    (take && pixel_compress && pixel_group == '0),
    .segment_credit   (credit),
    .idle             (updates_idle),
    .cmp_res_valid    (cmp_res_valid),
    .cmp_res_fit      (cmp_res_fit),
    .cmp_res_line     (cmp_res_line),
    .cmp_res_seg      (cmp_res_seg),
    .cmp_res_bursts   (cmp_res_bursts),
    .wr_ack_count     (wr_ack_count),
    .tbl_up_valid     (tbl_up_valid),
    .tbl_up_ready     (tbl_up_ready),
    .tbl_up_line      (tbl_up_line),
    .tbl_up_seg       (tbl_up_seg),
    .tbl_up_fit       (tbl_up_fit),
    .compressed_count (compressed_count),
    .raw_count        (raw_count)
  );

  assign pipe_empty = !tbl_lk_valid && lookups_pending == 0 && lookup_write == lookup_read && !issue_active
                   && requests_outstanding == 0 && segment_write == beat_pointer
                   && segment_write == pixel_pointer && raw_queued == '0 && slot_queued == '0 && !stage_valid
                   && updates_idle;

endmodule
