module tb_fabric (
  input  logic         fclk,
  input  logic         fab_rst_n,
  input  logic         other_rst_n,

  input  logic         fab_rd_req_valid,
  output logic         fab_rd_req_ready,
  input  logic [39:7]  fab_rd_req_addr,
  input  logic [4:0]   fab_rd_req_tag,
  output logic         fab_rd_rsp_valid,
  input  logic         fab_rd_rsp_ready,
  output logic [4:0]   fab_rd_rsp_tag,
  output logic [1:0]   fab_rd_rsp_beat,
  output logic [255:0] fab_rd_rsp_data,

  input  logic         fab_wr_req_valid,
  output logic         fab_wr_req_ready,
  input  logic [39:5]  fab_wr_req_addr,
  input  logic [255:0] fab_wr_req_data,
  input  logic         fab_wr_req_last,
  output logic         fab_wr_ack_valid,
  input  logic         fab_wr_ack_ready
);

  import tb_pkg::*;

  // behaviour, set by the run
  int latency_min = 20;
  int latency_max = 200;
  int beat_spread = 12;
  bit in_order = 0;
  int request_ready_percent = 100;
  int write_ready_percent = 100;
  int ack_delay_min = 2;
  int ack_delay_max = 40;
  int static_config = -1;
  int frame_now = 0;

  // a request for either hold address waits at the port until the run releases it
  bit hold_armed = 0;
  logic [39:7] hold_address = '0;
  logic [39:7] hold_alternate = '0;
  bit hold_hit = 0;
  int hold_latency = 40;

  // the beats of reads of these consecutive 128 B blocks wait while armed; hit once the last is taken
  bit return_hold_armed = 0;
  logic [39:7] return_hold_address = '0;
  int return_hold_blocks = 1;
  bit return_hold_hit = 0;
  realtime return_hold_done = 0;

  // set once a request for this block is taken, and the reads of the blocks from it that have fully returned
  logic [39:7] watch_address = '0;
  bit watch_hit = 0;
  int watch_blocks = 1;
  int watch_returned = 0;

  // reads of listed blocks wait while listed, and every block's last request and last complete return are timed
  bit held_blocks [logic [39:7]];
  realtime request_time [logic [39:7]];
  realtime returned_time [logic [39:7]];

  // the acknowledgment of the burst that starts at this address, and so every later one, waits while armed
  bit ack_hold_armed = 0;
  logic [39:5] ack_hold_address = '0;
  bit ack_hold_hit = 0;
  realtime ack_hold_done = 0;

  // the write port stalls for write_hold_cycles once each of these beats is offered, in turn
  logic [39:5] write_hold_beats[$];
  int write_hold_cycles = 600;
  int write_hold_left = 0;

  // outstanding reads
  bit tag_busy [32];
  logic [39:7] tag_address [32];
  logic [255:0] tag_data [32][4];
  longint beat_due [32][4];
  bit beat_sent [32][4];
  longint tag_sequence [32];
  int previous_tag = -1;
  longint cycle = 0;
  int requests = 0;
  int beats_returned = 0;
  int bursts = 0;

  // read return on offer
  bit offering = 0;
  int offer_tag = 0;
  int offer_beat = 0;

  // write bursts and acknowledgments
  bit in_burst = 0;
  logic [39:5] burst_next = '0;
  logic [39:5] burst_start = '0;
  int burst_beats = 0;
  bit burst_headers = 0;
  int burst_epoch = 0;
  longint ack_due[$];
  logic [39:5] ack_burst[$];
  bit ack_headers[$];
  int ack_epoch[$];
  bit ack_offering = 0;
  logic [255:0] burst_data = '0;
  bit in_reset = 0;
  int settled = 0;

  // resets seen, so that bursts from before a reset are told apart
  int epoch = 0;
  bit other_in_reset = 0;
  bit frame_request_reported = 0;

  // A core or register reset may cut the burst at the port short, and the unit then ends it with one beat at the
  // next address that repeats the data and carries last. That beat is allowed from the reset until the first burst
  // that starts after its release, and is not a slot write.
  bit cut_allowed = 0;
  int cut_bursts = 0;

  // transfers due at the coming rising edge
  bit request_transfer = 0;
  bit return_transfer = 0;
  bit write_transfer = 0;
  bit ack_transfer = 0;
  logic [39:7] request_address = '0;
  logic [4:0] request_tag = '0;
  logic [39:5] write_address = '0;
  logic [255:0] write_data = '0;
  logic write_last = 0;

  initial begin
    fab_rd_req_ready = 0;
    fab_rd_rsp_valid = 0;
    fab_rd_rsp_tag = 0;
    fab_rd_rsp_beat = 0;
    fab_rd_rsp_data = 0;
    fab_wr_req_ready = 0;
    fab_wr_ack_valid = 0;
    for (int t = 0; t < 32; t++) begin
      tag_busy[t] = 0;
      tag_address[t] = 0;
      for (int b = 0; b < 4; b++) begin
        tag_data[t][b] = 0;
        beat_due[t][b] = 0;
        beat_sent[t][b] = 0;
      end
      tag_sequence[t] = 0;
    end
  end

  function automatic bit beat_eligible(int tag, int beat, bit any_time);
    logic [33:0] block;
    if (!tag_busy[tag] || beat_sent[tag][beat]) begin
      return 0;
    end
    if (any_time) begin
      return 1;
    end
    if (return_hold_armed && tag_address[tag] >= return_hold_address
        && tag_address[tag] < return_hold_address + 33'(return_hold_blocks)) begin
      return 0;
    end
    if (held_blocks.exists(tag_address[tag])) begin
      return 0;
    end
    if (beat_due[tag][beat] > cycle) begin
      return 0;
    end

    // a read that observed a write returns only after that write's snoop was taken
    block = {tag_address[tag], 1'(beat / 2)};
    return !(block_pending.exists(block) && block_pending[block] > 0);
  endfunction

  // in order: the oldest beat not yet returned, or nothing until it is due
  function automatic void pick_oldest_beat(bit any_time);
    int oldest;
    oldest = -1;
    for (int t = 0; t < 32; t++) begin
      if (tag_busy[t] && (oldest < 0 || tag_sequence[t] < tag_sequence[oldest])) begin
        oldest = t;
      end
    end
    offering = 0;
    if (oldest < 0) begin
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (!beat_sent[oldest][b]) begin
        offer_tag = oldest;
        offer_beat = b;
        offering = beat_eligible(oldest, b, any_time);
        return;
      end
    end
  endfunction

  function automatic void pick_beat(bit any_time);
    int seen;
    if (in_order) begin
      pick_oldest_beat(any_time);
      return;
    end
    seen = 0;
    for (int t = 0; t < 32; t++) begin
      for (int b = 0; b < 4; b++) begin
        if (beat_eligible(t, b, any_time)) begin
          seen++;
          if (random_next() % seen == 0) begin
            offer_tag = t;
            offer_beat = b;
          end
        end
      end
    end
    offering = seen > 0;
  endfunction

  function automatic bit write_allowed(logic [39:0] address);
    foreach (planes[k]) begin
      if (address >= planes[k].cbuf && address < planes[k].cbuf + 40'(512 * 16 * planes[k].height)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // static image: every written beat against the model's slot
  function automatic void check_static(logic [39:0] address, logic [255:0] data);
    plane_t plane;
    logic [39:0] offset;
    int index;
    int key;
    int beat;
    plane = planes[static_config];
    if (address < plane.cbuf || address >= plane.cbuf + 40'(512 * 16 * plane.height)) begin
      return;
    end
    offset = address - plane.cbuf;
    index = int'(offset / 512);
    beat = int'(offset[8:5]);
    key = segment_key(static_config, index / 16, index % 16);
    if (!model_state.exists(key)) begin
      fail($sformatf("slot write at 0x%010h for a segment beyond the line", address));
    end else if (model_state[key] == 3) begin
      if (beat < 4) begin
        fail($sformatf("header beat written at 0x%010h for line %0d segment %0d, which does not fit",
                       address, index / 16, index % 16));
      end
    end else if (!slot_beat_matches(model_slot[key], model_bits[key], beat, data)) begin
      fail($sformatf("slot beat %0d of line %0d segment %0d (%0d residual bits) is %064h, expected %064h", beat,
                     index / 16, index % 16, model_bits[key], data, model_slot[key][256 * beat +: 256]));
    end
  endfunction

  // the first request of a segment's fetch, raw or slot, against the fetches that must be raw
  function automatic void segment_fetched(logic [39:0] address);
    plane_t plane;
    logic [39:0] offset;
    int line;
    int segment;
    bit slot;
    plane = planes[raw_expected_config];
    if (address >= plane.base && address < plane.base + 40'(plane.height * plane.stride)) begin
      offset = address - plane.base;
      line = int'(offset / 40'(plane.stride));
      offset = offset - 40'(line) * 40'(plane.stride);
      if (offset[9:0] != 0 || offset >= 40'(4 * plane.width)) begin
        return;
      end
      segment = int'(offset / 1024);
      slot = 0;
    end else if (address >= plane.cbuf && address < plane.cbuf + 40'(8192 * plane.height)) begin
      offset = address - plane.cbuf;
      if (offset[8:0] != 0) begin
        return;
      end
      line = int'(offset / 8192);
      segment = int'(offset[12:9]);
      slot = 1;
    end else begin
      return;
    end
    if (raw_expected.exists(16 * line + segment)) begin
      if (slot) begin
        fail($sformatf("line %0d segment %0d fetched from its slot, where it must be fetched raw", line, segment));
      end
      raw_expected[16 * line + segment] -= 1;
      if (raw_expected[16 * line + segment] == 0) begin
        raw_expected.delete(16 * line + segment);
      end
    end
  endfunction

  // the first request of a frame comes only after every header burst of the frame before is acknowledged
  function automatic bit frame_first(logic [39:7] address);
    foreach (planes[k]) begin
      if (address == planes[k].base[39:7] || address == planes[k].cbuf[39:7]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_frame_request();
    int waiting;
    int oldest;
    waiting = 0;
    oldest = -1;
    foreach (ack_due[i]) begin
      if (ack_headers[i] && ack_epoch[i] == epoch) begin
        waiting++;
        if (oldest < 0) begin
          oldest = i;
        end
      end
    end
    if (waiting > 0 && !frame_request_reported) begin
      fail($sformatf("first read request of a frame (0x%010h) while %0d header bursts are unacknowledged, the oldest at 0x%010h",
                     {fab_rd_req_addr, 7'b0}, waiting, {ack_burst[oldest], 5'b0}));
      frame_request_reported = 1;
    end
  endfunction

  // sample the unit and drive the fabric on the falling edge
  always @(negedge fclk) begin
    cycle++;

    // a fabric reset drops every transaction when it ends
    if (!fab_rst_n) begin
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      for (int t = 0; t < 32; t++) begin
        tag_busy[t] = 0;
      end
      offering = 0;
      ack_due.delete();
      ack_offering = 0;
      in_burst = 0;
      previous_tag = -1;
      ack_burst.delete();
      ack_headers.delete();
      ack_epoch.delete();
      cut_allowed = 0;
      epoch++;
    end
    if (!other_rst_n) begin
      previous_tag = -1;
    end
    if (!other_rst_n && !other_in_reset) begin
      cut_allowed = 1;
      epoch++;
    end
    other_in_reset = !other_rst_n;

    fab_rd_req_ready = random_percent(request_ready_percent);
    if (fab_rst_n && fab_rd_req_valid && frame_first(fab_rd_req_addr)) begin
      check_frame_request();
    end
    if (hold_armed && fab_rd_req_valid && (fab_rd_req_addr == hold_address || fab_rd_req_addr == hold_alternate)) begin
      fab_rd_req_ready = 0;
      hold_hit = 1;
    end

    // returns keep coming into a fabric reset, to show that none is taken
    if (!offering) begin
      pick_beat(!fab_rst_n);
    end
    fab_rd_rsp_valid = offering;
    fab_rd_rsp_tag = 5'(offer_tag);
    fab_rd_rsp_beat = 2'(offer_beat);
    fab_rd_rsp_data = offering ? tag_data[offer_tag][offer_beat] : '0;

    fab_wr_req_ready = random_percent(write_ready_percent);
    if (write_hold_left > 0) begin
      fab_wr_req_ready = 0;
      write_hold_left--;
    end else if (write_hold_beats.size() > 0 && fab_wr_req_valid && fab_wr_req_addr == write_hold_beats[0]) begin
      fab_wr_req_ready = 0;
      write_hold_left = write_hold_cycles - 1;
      void'(write_hold_beats.pop_front());
    end

    if (!ack_offering && ack_due.size() > 0 && (ack_due[0] <= cycle || !fab_rst_n)
        && !(ack_hold_armed && ack_burst[0] == ack_hold_address)) begin
      ack_offering = 1;
    end
    fab_wr_ack_valid = ack_offering;

    // outside its own reset the unit always takes returns and acknowledgments
    settled = fab_rst_n ? settled + 1 : 0;
    if (settled > 4 && fab_rd_rsp_valid && !fab_rd_rsp_ready) begin
      fail("fab_rd_rsp_ready low outside the fabric reset");
    end
    if (settled > 4 && fab_wr_ack_valid && !fab_wr_ack_ready) begin
      fail("fab_wr_ack_ready low outside the fabric reset");
    end

    request_transfer = fab_rd_req_valid && fab_rd_req_ready;
    request_address = fab_rd_req_addr;
    request_tag = fab_rd_req_tag;
    return_transfer = fab_rd_rsp_valid && fab_rd_rsp_ready;
    write_transfer = fab_wr_req_valid && fab_wr_req_ready;
    write_address = fab_wr_req_addr;
    write_data = fab_wr_req_data;
    write_last = fab_wr_req_last;
    ack_transfer = fab_wr_ack_valid && fab_wr_ack_ready;
  end

  // transfers take effect on the rising edge, unless the fabric reset is asserted
  always @(posedge fclk) begin
    if (fab_rst_n) begin
      if (request_transfer) begin
        int tag;
        longint due;
        tag = int'(request_tag);
        if (tag_busy[tag]) begin
          fail($sformatf("read tag %0d issued again before its four beats returned", tag));
        end
        if (previous_tag >= 0 && tag != (previous_tag + 1) % 32) begin
          fail($sformatf("read tag %0d follows tag %0d", tag, previous_tag));
        end
        previous_tag = tag;
        tag_busy[tag] = 1;
        tag_address[tag] = request_address;
        tag_sequence[tag] = longint'(requests);
        due = cycle + longint'(random_range(latency_min, latency_max));
        if (hold_armed && (request_address == hold_address || request_address == hold_alternate)) begin
          due = cycle + longint'(random_range(hold_latency, hold_latency + 20));
          hold_armed = 0;
        end
        for (int b = 0; b < 4; b++) begin
          tag_data[tag][b] = read_beat({request_address, 2'(b)});
          beat_due[tag][b] = due + longint'(random_range(0, beat_spread));
          beat_sent[tag][b] = 0;
        end
        requests++;
        request_time[request_address] = $realtime;
        frame_request_reported = 0;
        if (return_hold_armed && request_address == return_hold_address + 33'(return_hold_blocks - 1)) begin
          return_hold_hit = 1;
        end
        if (raw_expected_config >= 0) begin
          segment_fetched({request_address, 7'b0});
        end
        if (request_address == watch_address) begin
          watch_hit = 1;
        end
      end

      if (return_transfer) begin
        beat_sent[offer_tag][offer_beat] = 1;
        if (beat_sent[offer_tag][0] && beat_sent[offer_tag][1] && beat_sent[offer_tag][2] && beat_sent[offer_tag][3]) begin
          tag_busy[offer_tag] = 0;
          returned_time[tag_address[offer_tag]] = $realtime;
          if (tag_address[offer_tag] >= return_hold_address
              && tag_address[offer_tag] < return_hold_address + 33'(return_hold_blocks)) begin
            return_hold_done = $realtime;
          end
          if (tag_address[offer_tag] >= watch_address
              && tag_address[offer_tag] < watch_address + 33'(watch_blocks)) begin
            watch_returned++;
          end
        end
        offering = 0;
        beats_returned++;
      end

      if (write_transfer) begin
        slot_write_t record;
        logic [39:0] address;
        longint due;
        bit filler;
        address = {write_address, 5'b0};
        filler = cut_allowed && in_burst && write_address == burst_next && write_data == burst_data && write_last;
        if (!in_burst) begin
          if (!write_allowed(address)) begin
            fail($sformatf("write at 0x%010h outside every compressed buffer", address));
          end
          burst_beats = 0;
          burst_start = write_address;
          burst_epoch = epoch;
          burst_headers = address[8:5] < 4;
          if (burst_headers && address[8:5] != 0) begin
            fail($sformatf("header burst starts at 0x%010h, not at its slot", address));
          end
          if (!other_in_reset) begin
            cut_allowed = 0;
          end
        end else if (write_address != burst_next) begin
          fail($sformatf("burst beat at 0x%010h, expected 0x%010h", address, {burst_next, 5'b0}));
        end
        burst_beats++;
        if (burst_beats > 4) begin
          fail($sformatf("burst at 0x%010h longer than four beats", address));
        end
        burst_next = write_address + 1;
        burst_data = write_data;
        in_burst = !write_last;
        if (!write_last && burst_next[6:5] == 0) begin
          fail($sformatf("burst crosses the 128 B block at 0x%010h", address));
        end
        if (filler) begin
          cut_allowed = 0;
          cut_bursts++;
        end
        if (write_last) begin
          if (burst_headers && burst_beats != 4 && !filler) begin
            fail($sformatf("header burst ending at 0x%010h has %0d beats", address, burst_beats));
          end
          due = cycle + longint'(random_range(ack_delay_min, ack_delay_max));
          if (ack_due.size() > 0 && ack_due[$] > due) begin
            due = ack_due[$];
          end
          ack_due.push_back(due);
          ack_burst.push_back(burst_start);
          ack_headers.push_back(burst_headers);
          ack_epoch.push_back(burst_epoch);
          if (ack_hold_armed && burst_start == ack_hold_address) begin
            ack_hold_hit = 1;
          end
          bursts++;
        end
        memory[write_address] = write_data;
        if (!filler) begin
          record.beat = write_address;
          record.data = write_data;
          record.frame = frame_now;
          slot_writes.push_back(record);
          if (static_config >= 0) begin
            check_static(address, write_data);
          end
        end
      end

      if (ack_transfer) begin
        if (ack_burst[0] == ack_hold_address) begin
          ack_hold_done = $realtime;
        end
        void'(ack_due.pop_front());
        void'(ack_burst.pop_front());
        void'(ack_headers.pop_front());
        void'(ack_epoch.pop_front());
        ack_offering = 0;
      end
    end
    request_transfer = 0;
    return_transfer = 0;
    write_transfer = 0;
    ack_transfer = 0;
  end

endmodule
