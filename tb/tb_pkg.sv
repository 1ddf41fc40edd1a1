package tb_pkg;

  // verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // xorshift generator, seeded from +seed
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void random_seed(int seed);
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_next() % 100 < percent;
  endfunction

  // snoops mark within 2 fclk plus 14 core cycles, 24.9 ns in FUNC_LO
  realtime mark_bound = 30.0;
  realtime forever_time = 1.0e15;

  // memory in 32 B beats, zero where never written
  logic [255:0] memory [logic [34:0]];

  function automatic logic [255:0] read_beat(logic [34:0] beat);
    if (memory.exists(beat)) begin
      return memory[beat];
    end
    return '0;
  endfunction

  function automatic logic [31:0] read_word(logic [39:0] address);
    logic [255:0] beat;
    beat = read_beat(address[39:5]);
    return beat[32 * address[4:2] +: 32];
  endfunction

  function automatic void write_word(logic [39:0] address, logic [31:0] value);
    logic [255:0] beat;
    beat = read_beat(address[39:5]);
    beat[32 * address[4:2] +: 32] = value;
    memory[address[39:5]] = beat;
  endfunction

  function automatic logic [1023:0] read_chunk(logic [32:0] chunk);
    logic [1023:0] data;
    for (int b = 0; b < 4; b++) begin
      data[256 * b +: 256] = read_beat({chunk, 2'(b)});
    end
    return data;
  endfunction

  function automatic logic [31:0] add_channels(logic [31:0] pixel, logic [31:0] delta);
    /* verilator no_inline_task */
    logic [31:0] sum;
    for (int c = 0; c < 4; c++) begin
      sum[8 * c +: 8] = pixel[8 * c +: 8] + delta[8 * c +: 8];
    end
    return sum;
  endfunction

  // plane configurations of the loaded cases
  typedef struct {
    logic [39:0] base;
    int stride;
    int width;
    int height;
    logic [39:0] cbuf;
    int compressed;
    int raw;
    bit padded;
    int raw_issued;
    string folder;
  } plane_t;

  plane_t planes[$];

  function automatic int segments_of(int width);
    return (width + 255) / 256;
  endfunction

  function automatic logic [39:0] line_address(plane_t plane, int line);
    return plane.base + 40'(line) * 40'(plane.stride);
  endfunction

  // model results, keyed by configuration, line and segment
  logic [4095:0] model_slot [int];
  int model_bits [int];
  int model_state [int];
  logic [31:0] model_frame [int][$];

  function automatic int segment_key(int config_index, int line, int segment);
    return config_index * 65536 + line * 16 + segment;
  endfunction

  // superseded 128 B chunks, each valid until its write's snoops were accepted and marked
  typedef struct {
    logic [1023:0] data;
    int write_id;
  } version_t;

  version_t history [logic [32:0]][$];
  realtime write_time [int];
  realtime write_done [int];
  int write_snoops_left [int];
  int write_count = 0;
  realtime strict_after [logic [32:0]];

  function automatic realtime version_until(int write_id);
    if (write_done[write_id] >= forever_time) begin
      return forever_time;
    end
    return write_done[write_id] + mark_bound;
  endfunction

  // snoops waiting for the snoop port, and snoops per 64 B block not yet accepted
  typedef struct {
    logic [33:0] block;
    int write_id;
  } snoop_t;

  snoop_t snoop_queue[$];
  int block_pending [logic [33:0]];
  int snoops_accepted = 0;

  // While set, the snoops of new writes wait here until the run offers them. A read that observes such a write
  // returns only after its snoop is taken, as the fabric must present the snoop no later than that data.
  bit defer_snoops = 0;
  snoop_t deferred_snoops[$];

  function automatic void queue_snoop(logic [33:0] block, int write_id);
    snoop_t entry;
    entry.block = block;
    entry.write_id = write_id;
    if (defer_snoops && write_id >= 0) begin
      deferred_snoops.push_back(entry);
    end else begin
      snoop_queue.push_back(entry);
    end
    if (block_pending.exists(block)) begin
      block_pending[block] += 1;
    end else begin
      block_pending[block] = 1;
    end
    if (write_id >= 0) begin
      write_snoops_left[write_id] += 1;
    end
  endfunction

  function automatic void offer_deferred(int write_id);
    snoop_t keep[$];
    foreach (deferred_snoops[i]) begin
      if (deferred_snoops[i].write_id == write_id) begin
        snoop_queue.push_back(deferred_snoops[i]);
      end else begin
        keep.push_back(deferred_snoops[i]);
      end
    end
    deferred_snoops = keep;
  endfunction

  function automatic void snoop_accepted(snoop_t entry);
    snoops_accepted++;
    block_pending[entry.block] -= 1;
    if (entry.write_id >= 0) begin
      write_snoops_left[entry.write_id] -= 1;
      if (write_snoops_left[entry.write_id] == 0) begin
        write_done[entry.write_id] = $realtime;
      end
    end
  endfunction

  // one atomic write of pixels, keeping the old chunks and queueing repeat_snoops snoops for every 64 B block
  function automatic void write_pixels(logic [39:0] address, int count, logic [31:0] delta, int repeat_snoops = 1);
    int id;
    logic [32:0] first_chunk;
    logic [32:0] last_chunk;
    logic [33:0] first_block;
    logic [33:0] last_block;
    version_t old;
    id = write_count;
    write_count++;
    write_time[id] = $realtime;
    write_done[id] = forever_time;
    write_snoops_left[id] = 0;
    first_chunk = address[39:7];
    last_chunk = 40'(address + 40'(4 * count - 1)) >> 7;
    for (logic [32:0] chunk = first_chunk; chunk <= last_chunk; chunk++) begin
      old.data = read_chunk(chunk);
      old.write_id = id;
      history[chunk].push_back(old);
    end
    for (int k = 0; k < count; k++) begin
      write_word(address + 40'(4 * k), add_channels(read_word(address + 40'(4 * k)), delta));
    end
    first_block = address[39:6];
    last_block = 40'(address + 40'(4 * count - 1)) >> 6;
    for (int r = 0; r < repeat_snoops; r++) begin
      for (logic [33:0] block = first_block; block <= last_block; block++) begin
        queue_snoop(block, id);
      end
    end
  endfunction

  // pixels delivered for a chunk must be the memory now or a version still valid after low_time
  function automatic bit chunk_acceptable(logic [32:0] chunk, logic [1023:0] seen, int words, realtime low_time);
    logic [1023:0] mask;
    logic [1023:0] now_data;
    version_t versions[$];
    realtime low;
    low = low_time;
    if (strict_after.exists(chunk) && strict_after[chunk] > low) begin
      low = strict_after[chunk];
    end
    mask = '0;
    for (int k = 0; k < words; k++) begin
      mask[32 * k +: 32] = '1;
    end
    now_data = read_chunk(chunk);
    if (((now_data ^ seen) & mask) == '0) begin
      return 1;
    end
    if (history.exists(chunk)) begin
      versions = history[chunk];
      foreach (versions[i]) begin
        if (((versions[i].data ^ seen) & mask) == '0 && version_until(versions[i].write_id) > low) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // compressed format
  // The format functions are kept out of line, because inlined at every call they make the bench's C++ too
  // large to compile in reasonable time.
  function automatic logic [7:0] zigzag(logic [7:0] residual);
    /* verilator no_inline_task */
    if (residual[7]) begin
      return 8'(2 * (256 - int'(residual)) - 1);
    end
    return 8'(2 * int'(residual));
  endfunction

  function automatic int bit_length(logic [7:0] value);
    /* verilator no_inline_task */
    for (int b = 7; b >= 0; b--) begin
      if (value[b]) begin
        return b + 1;
      end
    end
    return 0;
  endfunction

  // slot of count pixels against the pixels above; bits returns the residual field bits
  function automatic logic [4095:0] encode_segment(logic [31:0] pixels[256], logic [31:0] above[256], int count,
                                                   output int bits);
    /* verilator no_inline_task */
    logic [4095:0] slot;
    logic [7:0] codes [4];
    logic [7:0] largest;
    int width;
    int position;
    int shift;
    slot = '0;
    position = 1024;
    for (int group = 0; group < count / 4; group++) begin
      for (int c = 0; c < 4; c++) begin
        shift = 24 - 8 * c;
        largest = 0;
        for (int p = 0; p < 4; p++) begin
          codes[p] = zigzag(pixels[4 * group + p][shift +: 8] - above[4 * group + p][shift +: 8]);
          if (codes[p] > largest) begin
            largest = codes[p];
          end
        end
        width = bit_length(largest);
        slot[16 * group + 4 * c +: 4] = 4'(width);
        for (int p = 0; p < 4; p++) begin
          for (int b = 0; b < width; b++) begin
            if (position < 4096) begin
              slot[position] = codes[p][b];
            end
            position++;
          end
        end
      end
    end
    bits = position - 1024;
    return slot;
  endfunction

  // a written slot beat against an encoding: headers whole, residual beats up to the last field bit
  function automatic bit slot_beat_matches(logic [4095:0] slot, int bits, int beat, logic [255:0] data);
    /* verilator no_inline_task */
    int last;
    if (bits > 3072) begin
      return beat >= 4;
    end
    if (beat < 4) begin
      return data == slot[256 * beat +: 256];
    end
    last = 1024 + bits;
    if (256 * beat >= last) begin
      return 0;
    end
    for (int b = 0; b < 256; b++) begin
      if (256 * beat + b < last && data[b] != slot[256 * beat + b]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // delivered frames, kept for the slot write check
  localparam int FRAME_RING = 4;
  logic [31:0] frame_words [FRAME_RING][$];
  int frame_configs [FRAME_RING][$];
  int frame_number [FRAME_RING] = '{default: -1};

  // slot writes waiting for the frame that delivered their segment
  typedef struct {
    logic [34:0] beat;
    logic [255:0] data;
    int frame;
  } slot_write_t;

  slot_write_t slot_writes[$];
  int slot_writes_checked = 0;

  function automatic bit slot_write_resolves(slot_write_t write, int ring, int config_index, output bit covered);
    plane_t plane;
    logic [39:0] address;
    logic [39:0] offset;
    int index;
    int line;
    int segment;
    int count;
    int first;
    int bits;
    logic [31:0] pixels [256];
    logic [31:0] above [256];
    logic [4095:0] slot;
    covered = 0;
    plane = planes[config_index];
    address = {write.beat, 5'b0};
    if (address < plane.cbuf) begin
      return 0;
    end
    offset = address - plane.cbuf;
    if (offset >= 40'(512 * 16 * plane.height)) begin
      return 0;
    end
    index = int'(offset / 512);
    line = index / 16;
    segment = index % 16;
    if (segment >= segments_of(plane.width)) begin
      return 0;
    end
    first = 256 * segment;
    count = plane.width - first < 256 ? plane.width - first : 256;
    if (frame_words[ring].size() < line * plane.width + first + count) begin
      return 0;
    end
    covered = 1;
    for (int k = 0; k < 256; k++) begin
      pixels[k] = 0;
      above[k] = 0;
    end
    for (int k = 0; k < count; k++) begin
      pixels[k] = frame_words[ring][line * plane.width + first + k];
      if (line > 0) begin
        above[k] = frame_words[ring][(line - 1) * plane.width + first + k];
      end
    end
    slot = encode_segment(pixels, above, count, bits);
    return slot_beat_matches(slot, bits, int'(offset[8:5]), write.data);
  endfunction

  // settle the slot writes that delivered frames explain, and at the end fail every one left
  function automatic void resolve_slot_writes(int current_frame, bit final_pass);
    slot_write_t keep[$];
    bit resolved;
    bit covered;
    bit any_covered;
    foreach (slot_writes[i]) begin
      resolved = 0;
      any_covered = 0;
      for (int r = 0; r < FRAME_RING; r++) begin
        if (frame_number[r] >= slot_writes[i].frame - 1) begin
          foreach (frame_configs[r][c]) begin
            if (!resolved) begin
              resolved = slot_write_resolves(slot_writes[i], r, frame_configs[r][c], covered);
              any_covered |= covered;
            end
          end
        end
      end
      if (resolved) begin
        slot_writes_checked++;
      end else if (final_pass || (any_covered && current_frame > slot_writes[i].frame + 2)) begin
        fail($sformatf("slot write at 0x%010h (frame %0d) matches no delivered segment: %064h",
                       {slot_writes[i].beat, 5'b0}, slot_writes[i].frame, slot_writes[i].data));
      end else if (current_frame > slot_writes[i].frame + 3) begin
        fail($sformatf("slot write at 0x%010h (frame %0d) lies in no delivered segment's slot",
                       {slot_writes[i].beat, 5'b0}, slot_writes[i].frame));
      end else begin
        keep.push_back(slot_writes[i]);
      end
    end
    slot_writes = keep;
  endfunction

  // fetches of a segment (16 x line + segment) still to come that must be raw
  int raw_expected [int];
  int raw_expected_config = -1;

endpackage
