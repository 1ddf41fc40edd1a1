module fbc_segment_table
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lk_valid,
  output logic lk_ready,
  input  logic [11:0] lk_line,
  input  logic [3:0] lk_seg,
  input  logic lk_claim,
  input  logic lk_watch,
  output logic rsp_valid,
  output logic watch_ok,
  output logic [1:0] rsp_state,
  input  logic up_valid,
  output logic up_ready,
  input  logic [11:0] up_line,
  input  logic [3:0] up_seg,
  input  logic up_fit,
  input  logic sweep_start,
  output logic sweep_busy,
  input  logic [7:0] snq_valid,
  input  logic [95:0] snq_line,
  input  logic snq_head_valid,
  input  logic [11:0] snq_head_line,
  input  logic [2:0] snq_head_macro,
  input  logic [7:0] snq_head_address,
  output logic snq_pop
);

  // a waiting lookup or update is forced after this many cycles; a forced one can
  // still lose two cycles to a read that meets the write of stage C
  localparam int FORCE_AT = 5;

  typedef enum logic [2:0] {
    OP_MARK,
    OP_LOOKUP,
    OP_CLAIM,
    OP_COMPRESSED,
    OP_RAW
  } op_kind_t;

  // word A is the word of the line; word B is the next word for a mark of an odd
  // line and the previous word for the update of an even line
  typedef struct packed {
    op_kind_t    kind;
    logic        odd;
    logic        first_line;
    logic [31:0] field;
    logic        above_in_b;
    logic        hit;
    logic [2:0]  macro_a;
    logic [7:0]  address_a;
    logic        read_a;
    logic        write_a;
    logic [2:0]  macro_b;
    logic [7:0]  address_b;
    logic        read_b;
    logic        write_b;
  } op_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_DRAIN,
    SWEEP_WRITE
  } sweep_state_t;

  logic         running;
  sweep_state_t sweep_state;
  logic [7:0]   sweep_address;
  logic         sweep_write;

  logic [4:0]   macro_enable;
  logic [4:0]   macro_write;
  logic [4:0][7:0]  macro_address;
  logic [4:0][63:0] macro_wdata;
  logic [4:0][63:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  function automatic logic [4:0] one_hot(input logic [2:0] macro);
    one_hot = 5'b00001 << macro;
  endfunction

  function automatic logic [2:0] macro_after(input logic [2:0] macro);
    macro_after = macro == 3'd4 ? 3'd0 : macro + 3'd1;
  endfunction

  function automatic logic [2:0] macro_before(input logic [2:0] macro);
    macro_before = macro == 3'd0 ? 3'd4 : macro - 3'd1;
  endfunction

  function automatic logic [31:0] field_of(input logic half, input logic [3:0] seg);
    field_of = 32'd1 << {half, seg};
  endfunction

  function automatic logic [4:0] read_mask(input op_t op);
    read_mask = (op.read_a ? one_hot(op.macro_a) : 5'd0) | (op.read_b ? one_hot(op.macro_b) : 5'd0);
  endfunction

  function automatic logic [4:0] write_mask(input op_t op);
    write_mask = (op.write_a ? one_hot(op.macro_a) : 5'd0) | (op.write_b ? one_hot(op.macro_b) : 5'd0);
  endfunction

  // lookup: accept, then map the line to its word
  logic         lookup_held;
  logic         lookup_mapped;
  logic [11:0]  lookup_line;
  logic [11:0]  lookup_line_above;
  logic [3:0]   lookup_seg;
  logic         lookup_claim;
  logic         lookup_watch;
  logic [2:0]   lookup_map_macro;
  logic [7:0]   lookup_map_address;
  op_t          lookup_op;
  logic         lookup_grant;

  assign lk_ready = running && !lookup_held && sweep_state == SWEEP_IDLE;

  fbc_segment_table_map u_lookup_map (
    .line    (lookup_line),
    .macro   (lookup_map_macro),
    .address (lookup_map_address)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held <= 1'b0;
      lookup_mapped <= 1'b0;
    end else if (lk_valid && lk_ready) begin
      lookup_held <= 1'b1;
      lookup_mapped <= 1'b0;
    end else if (lookup_grant) begin
      lookup_held <= 1'b0;
      lookup_mapped <= 1'b0;
    end else if (lookup_held) begin
      lookup_mapped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid && lk_ready) begin
      lookup_line <= lk_line;
      lookup_line_above <= lk_line - 12'd1;
      lookup_seg <= lk_seg;
      lookup_claim <= lk_claim;
      lookup_watch <= lk_watch;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_held && !lookup_mapped) begin
      if (lookup_claim) begin
        lookup_op.kind <= OP_CLAIM;
      end else begin
        lookup_op.kind <= OP_LOOKUP;
      end
      lookup_op.odd <= lookup_line[0];
      lookup_op.first_line <= lookup_line == '0;
      lookup_op.field <= field_of(lookup_line[0], lookup_seg);
      lookup_op.above_in_b <= 1'b0;
      lookup_op.hit <= 1'b0;
      lookup_op.macro_a <= lookup_map_macro;
      lookup_op.address_a <= lookup_map_address;
      lookup_op.read_a <= 1'b1;
      lookup_op.write_a <= lookup_claim;
      lookup_op.macro_b <= '0;
      lookup_op.address_b <= '0;
      lookup_op.read_b <= 1'b0;
      lookup_op.write_b <= 1'b0;
    end
  end

  // update: accept, then map; an even line also reads the word above
  logic         update_held;
  logic         update_mapped;
  logic [11:0]  update_line;
  logic [3:0]   update_seg;
  logic         update_fit;
  logic [2:0]   update_map_macro;
  logic [7:0]   update_map_address;
  logic         update_reads_above;
  op_t          update_op;
  logic         update_grant;

  assign up_ready = running && !update_held && sweep_state == SWEEP_IDLE;

  fbc_segment_table_map u_update_map (
    .line    (update_line),
    .macro   (update_map_macro),
    .address (update_map_address)
  );

  assign update_reads_above = update_fit && !update_line[0] && update_line != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_held <= 1'b0;
      update_mapped <= 1'b0;
    end else if (up_valid && up_ready) begin
      update_held <= 1'b1;
      update_mapped <= 1'b0;
    end else if (update_grant) begin
      update_held <= 1'b0;
      update_mapped <= 1'b0;
    end else if (update_held) begin
      update_mapped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid && up_ready) begin
      update_line <= up_line;
      update_seg <= up_seg;
      update_fit <= up_fit;
    end
  end

  always_ff @(posedge clk) begin
    if (update_held && !update_mapped) begin
      if (update_fit) begin
        update_op.kind <= OP_COMPRESSED;
      end else begin
        update_op.kind <= OP_RAW;
      end
      update_op.odd <= update_line[0];
      update_op.first_line <= update_line == '0;
      update_op.field <= field_of(update_line[0], update_seg);
      update_op.above_in_b <= update_reads_above;
      update_op.hit <= 1'b0;
      update_op.macro_a <= update_map_macro;
      update_op.address_a <= update_map_address;
      update_op.read_a <= 1'b1;
      update_op.write_a <= 1'b1;
      update_op.macro_b <= macro_before(update_map_macro);
      update_op.address_b <= update_map_address - 8'(update_map_macro == 3'd0);
      update_op.read_b <= update_reads_above;
      update_op.write_b <= 1'b0;
    end
  end

  // snoop head: a mark of line S clears S and S + 1
  logic         head_held;
  op_t          head_op;
  logic         head_grant;
  logic         head_load;
  logic         head_has_next;

  assign head_load = snq_head_valid && (!head_held || head_grant) && sweep_state == SWEEP_IDLE;
  assign snq_pop = head_load || (snq_head_valid && sweep_state != SWEEP_IDLE);
  assign head_has_next = snq_head_line != 12'(MAX_LINES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else if (head_load) begin
      head_held <= 1'b1;
    end else if (head_grant || sweep_state != SWEEP_IDLE) begin
      head_held <= 1'b0;
    end
  end

  logic [11:0] head_line;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_line <= snq_head_line;
      head_op.kind <= OP_MARK;
      head_op.odd <= snq_head_line[0];
      head_op.first_line <= 1'b0;
      head_op.field <= '0;
      head_op.above_in_b <= 1'b0;
      head_op.hit <= 1'b0;
      head_op.macro_a <= snq_head_macro;
      head_op.address_a <= snq_head_address;
      head_op.read_a <= snq_head_line[0];
      head_op.write_a <= 1'b1;
      head_op.macro_b <= macro_after(snq_head_macro);
      head_op.address_b <= snq_head_address + 8'(snq_head_macro == 3'd4);
      head_op.read_b <= snq_head_line[0] && head_has_next;
      head_op.write_b <= snq_head_line[0] && head_has_next;
    end
  end

  // lookup snoop comparison: queued lines and the head register equal to L or L - 1
  logic [7:0] queue_match;
  logic       head_match;
  logic       lookup_hit;

  for (genvar e = 0; e < 8; e++) begin : g_compare
    logic [11:0] queued;

    assign queued = snq_line[e*12 +: 12];
    assign queue_match[e] = snq_valid[e] && (queued == lookup_line || queued == lookup_line_above);
  end

  assign head_match = head_held && (head_line == lookup_line || head_line == lookup_line_above);
  assign lookup_hit = |queue_match || head_match;

  // stage A: marks first, a waiting lookup or update forced after FORCE_AT cycles
  op_t        stage_r;
  op_t        stage_c;
  op_t        stage_w;
  logic       valid_r;
  logic       valid_c;
  logic       valid_w;
  logic [4:0] blocking;
  logic       head_ok;
  logic       lookup_ok;
  logic       update_ok;
  logic [2:0] lookup_wait;
  logic [2:0] update_wait;
  logic       lookup_forced;
  logic       update_forced;
  logic       lookup_last;
  logic       selecting;
  op_t        selected;

  assign blocking = valid_c ? write_mask(stage_c) : 5'd0;
  assign selecting = sweep_state == SWEEP_IDLE;
  assign head_ok = selecting && head_held && (read_mask(head_op) & blocking) == '0;
  assign lookup_ok = selecting && lookup_mapped && (read_mask(lookup_op) & blocking) == '0;
  assign update_ok = selecting && update_mapped && (read_mask(update_op) & blocking) == '0;
  assign lookup_forced = lookup_mapped && lookup_wait >= 3'(FORCE_AT);
  assign update_forced = update_mapped && update_wait >= 3'(FORCE_AT);

  always_comb begin
    head_grant = 1'b0;
    lookup_grant = 1'b0;
    update_grant = 1'b0;
    if (lookup_forced || update_forced) begin
      if (lookup_forced && lookup_ok && (!update_forced || !update_ok || lookup_wait >= update_wait)) begin
        lookup_grant = 1'b1;
      end else if (update_forced && update_ok) begin
        update_grant = 1'b1;
      end
    end else if (head_ok) begin
      head_grant = 1'b1;
    end else if (lookup_ok && (!update_ok || !lookup_last)) begin
      lookup_grant = 1'b1;
    end else if (update_ok) begin
      update_grant = 1'b1;
    end
  end

  always_comb begin
    selected = head_op;
    if (lookup_grant) begin
      selected = lookup_op;
      selected.hit = lookup_hit;
    end else if (update_grant) begin
      selected = update_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_wait <= '0;
      update_wait <= '0;
      lookup_last <= 1'b0;
    end else begin
      if (lookup_grant || !lookup_mapped) begin
        lookup_wait <= '0;
      end else if (lookup_wait != 3'd7) begin
        lookup_wait <= lookup_wait + 3'd1;
      end
      if (update_grant || !update_mapped) begin
        update_wait <= '0;
      end else if (update_wait != 3'd7) begin
        update_wait <= update_wait + 3'd1;
      end
      if (lookup_grant) begin
        lookup_last <= 1'b1;
      end else if (update_grant) begin
        lookup_last <= 1'b0;
      end
    end
  end

  // watch of one lookup's entry
  // After a watched lookup is granted, any granted operation that writes its word ends the watch. watch_ok
  // also needs no snoop of the line or the line above in the FIFO or the head register, as the lookup's own
  // comparison, so a set watch_ok means that a lookup granted in the cycle before would have read the same.
  logic        watch_armed;
  logic [2:0]  watch_macro;
  logic [7:0]  watch_address;
  logic [11:0] watch_line;
  logic [11:0] watch_line_above;
  logic        watch_start;
  logic        watch_write;
  logic        watch_hit;
  logic [7:0]  watch_queue_match;

  assign watch_start = lookup_grant && lookup_watch;
  assign watch_write = (head_grant || lookup_grant || update_grant)
                    && ((selected.write_a && selected.macro_a == watch_macro && selected.address_a == watch_address)
                        || (selected.write_b && selected.macro_b == watch_macro && selected.address_b == watch_address));

  for (genvar e = 0; e < 8; e++) begin : g_watch_compare
    logic [11:0] queued;

    assign queued = snq_line[e*12 +: 12];
    assign watch_queue_match[e] = snq_valid[e] && (queued == watch_line || queued == watch_line_above);
  end

  assign watch_hit = |watch_queue_match
                  || (head_held && (head_line == watch_line || head_line == watch_line_above));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_armed <= 1'b0;
      watch_ok <= 1'b0;
    end else begin
      if (watch_start) begin
        watch_armed <= 1'b1;
      end else if (watch_write || sweep_state != SWEEP_IDLE) begin
        watch_armed <= 1'b0;
      end
      watch_ok <= watch_armed && !watch_start && !watch_write && !watch_hit && sweep_state == SWEEP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (watch_start) begin
      watch_macro <= lookup_op.macro_a;
      watch_address <= lookup_op.address_a;
      watch_line <= lookup_line;
      watch_line_above <= lookup_line_above;
    end
  end

  // stage R: macro reads from registers
  logic [4:0]       read_enable_r;
  logic [4:0][7:0]  read_address_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
      read_enable_r <= '0;
    end else begin
      valid_r <= head_grant || lookup_grant || update_grant;
      read_enable_r <= (head_grant || lookup_grant || update_grant) ? read_mask(selected) : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage_r <= selected;
    for (int m = 0; m < 5; m++) begin
      read_address_r[m] <= selected.macro_a == 3'(m) ? selected.address_a : selected.address_b;
    end
  end

  // stage C: read data on the macro outputs; find the words that stage W writes now
  logic [3:0] forward_c;
  logic [3:0] forward_w;

  assign forward_c[0] = stage_c.read_a && stage_w.write_a && valid_w
                        && stage_c.macro_a == stage_w.macro_a && stage_c.address_a == stage_w.address_a;
  assign forward_c[1] = stage_c.read_a && stage_w.write_b && valid_w
                        && stage_c.macro_a == stage_w.macro_b && stage_c.address_a == stage_w.address_b;
  assign forward_c[2] = stage_c.read_b && stage_w.write_a && valid_w
                        && stage_c.macro_b == stage_w.macro_a && stage_c.address_b == stage_w.address_a;
  assign forward_c[3] = stage_c.read_b && stage_w.write_b && valid_w
                        && stage_c.macro_b == stage_w.macro_b && stage_c.address_b == stage_w.address_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      valid_w <= 1'b0;
    end else begin
      valid_c <= valid_r;
      valid_w <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    stage_c <= stage_r;
    stage_w <= stage_c;
    forward_w <= forward_c;
  end

  logic        capture_clk;
  logic [63:0] captured_a;
  logic [63:0] captured_b;

  fbc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid_c),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_a <= macro_rdata[stage_c.macro_a];
    captured_b <= macro_rdata[stage_c.macro_b];
  end

  // stage W: merge with the write of the operation one stage ahead, then write
  logic        last_clk;
  logic [63:0] last_a;
  logic [63:0] last_b;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [63:0] merged_a;
  logic [63:0] merged_b;
  logic [31:0] field_w;
  logic [63:0] field_mask;
  logic [1:0]  own;
  logic [1:0]  above;
  logic [1:0]  answer;
  logic [1:0]  new_state;
  logic        change;
  logic        write_w;

  always_comb begin
    word_a = captured_a;
    if (forward_w[0]) begin
      word_a = last_a;
    end else if (forward_w[1]) begin
      word_a = last_b;
    end
    word_b = captured_b;
    if (forward_w[2]) begin
      word_b = last_a;
    end else if (forward_w[3]) begin
      word_b = last_b;
    end
  end

  assign field_w = stage_w.field;

  for (genvar f = 0; f < 32; f++) begin : g_field_mask
    assign field_mask[2*f +: 2] = {2{field_w[f]}};
  end

  always_comb begin
    own = '0;
    for (int f = 0; f < 32; f++) begin
      own = own | (field_w[f] ? word_a[2*f +: 2] : 2'b00);
    end

    // the line above is the lower half of word A for an odd line, the upper half of word B otherwise
    above = '0;
    for (int f = 0; f < 16; f++) begin
      if (stage_w.above_in_b) begin
        above = above | (field_w[f] ? word_b[2*(f+16) +: 2] : 2'b00);
      end else begin
        above = above | (field_w[f+16] ? word_a[2*f +: 2] : 2'b00);
      end
    end
  end

  assign answer = stage_w.hit ? SEG_INVALID : own;

  always_comb begin
    new_state = SEG_PENDING;
    change = 1'b0;
    case (stage_w.kind)
      OP_CLAIM: begin
        new_state = SEG_PENDING;
        change = answer == SEG_INVALID || answer == SEG_PENDING;
      end
      OP_COMPRESSED: begin
        new_state = SEG_COMPRESSED;
        change = own == SEG_PENDING && (stage_w.first_line || above != SEG_INVALID);
      end
      OP_RAW: begin
        new_state = SEG_RAW;
        change = own == SEG_PENDING;
      end
      default: begin
        change = 1'b0;
      end
    endcase
  end

  always_comb begin
    merged_a = word_a;
    merged_b = word_b;
    if (stage_w.kind == OP_MARK) begin
      if (stage_w.odd) begin
        merged_a = {32'd0, word_a[31:0]};
        merged_b = {word_b[63:32], 32'd0};
      end else begin
        merged_a = '0;
      end
    end else if (change) begin
      merged_a = (word_a & ~field_mask) | ({32{new_state}} & field_mask);
    end
  end

  assign write_w = valid_w && (stage_w.write_a || stage_w.write_b);

  fbc_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_w),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_a <= merged_a;
    last_b <= merged_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= valid_w && (stage_w.kind == OP_LOOKUP || stage_w.kind == OP_CLAIM);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_w) begin
      rsp_state <= answer;
    end
  end

  // sweep: let the pipeline empty, then clear one address of every macro a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_address <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_DRAIN;
          end
        end
        SWEEP_DRAIN: begin
          if (!valid_r && !valid_c && !valid_w) begin
            sweep_state <= SWEEP_WRITE;
            sweep_address <= '0;
          end
        end
        default: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'd255) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  assign sweep_busy = sweep_state != SWEEP_IDLE;
  assign sweep_write = sweep_state == SWEEP_WRITE;

  // macro ports: stage W writes, stage R reads, never the same macro in one cycle
  for (genvar m = 0; m < 5; m++) begin : g_macro
    logic write_here;
    logic use_b;

    assign write_here = valid_w && ((stage_w.write_a && stage_w.macro_a == 3'(m))
                                    || (stage_w.write_b && stage_w.macro_b == 3'(m)));
    assign use_b = stage_w.write_b && stage_w.macro_b == 3'(m);

    assign macro_enable[m] = sweep_write || write_here || read_enable_r[m];
    assign macro_write[m] = sweep_write || write_here;
    assign macro_address[m] = sweep_write ? sweep_address
                            : write_here ? (use_b ? stage_w.address_b : stage_w.address_a)
                            : read_address_r[m];
    assign macro_wdata[m] = sweep_write ? 64'd0 : (use_b ? merged_b : merged_a);

    fbc_sram_256x64 u_sram (
      .clk    (clk),
      .enable (macro_enable[m]),
      .write  (macro_write[m]),
      .addr   (macro_address[m]),
      .wdata  (macro_wdata[m]),
      .rdata  (macro_rdata[m])
    );
  end

endmodule
