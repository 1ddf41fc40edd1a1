module tb_plane_sink (
  input  logic         pln_clk,
  input  logic         core_rst_n,
  input  logic         all_rst_n,
  input  logic         pln_valid,
  output logic         pln_ready,
  input  logic [127:0] pln_data,
  input  logic         pln_line_end,
  input  logic         pln_frame_start
);

  import tb_pkg::*;

  // back-pressure, set by the run
  int ready_percent = 100;
  bit hold = 0;
  bit force_ready = 0;

  // beats as far back as the fetch can run ahead of the plane, 4 KB of requests and the queues
  localparam int AHEAD_BEATS = 1024;

  longint cycle = 0;
  longint beats = 0;
  realtime beat_time [AHEAD_BEATS];

  // configurations: the one shown, and newer ones that a coming frame may take
  int committed = -1;
  int pending[$];
  int pending_deadline = 0;

  // the frame in progress
  int frames_started = 0;
  int frames_done = 0;
  int frames_since_reset = 0;
  bit in_frame = 0;
  int line = 0;
  int x = 0;
  int lines_done = 0;
  int candidates[$];
  bit alive [int];
  bit complete [int];
  logic [31:0] line_words [4096];
  int ring = 0;

  // a reset of any domain ends the frame, and once it is over the next beat must start one
  bit abandoned = 0;
  realtime released_time = 0;

  // after a reported mismatch, beats are skipped up to the next frame start
  bit resync = 0;

  // per line cycle marks, for throughput
  longint line_first_cycle [int];
  longint line_last_cycle [int];

  // an exact comparison of the next frame of a configuration with a model file
  int expect_key = -1;
  int expect_config = -1;
  int expected_frames_checked = 0;

  // transfer due at the coming rising edge
  bit transfer = 0;
  logic valid = 0;
  logic [127:0] data = '0;
  logic line_end = 0;
  logic frame_start = 0;

  // markers without a beat, judged from the fifth pln_clk edge after the last reset release
  localparam int MARKER_GRACE_EDGES = 4;
  bit reset_acted = 0;
  int edges_since_release = 0;

  initial begin
    pln_ready = 0;
    foreach (beat_time[i]) begin
      beat_time[i] = 0;
    end
    foreach (line_words[i]) begin
      line_words[i] = 0;
    end
  end

  task automatic config_change(int config_index);
    pending.push_back(config_index);
    pending_deadline = frames_started + 3;
  endtask

  task automatic expect_frame(int config_index, int key);
    expect_config = config_index;
    expect_key = key;
  endtask

  // ready from now until the run clears force_ready, whether pln_clk runs or not
  function automatic void ready_now();
    force_ready = 1;
    pln_ready = 1;
  endfunction

  task automatic reset_seen();
    abandoned = 1;
    frames_since_reset = 0;
  endtask

  function automatic string describe(int config_index);
    return $sformatf("%0d x %0d at 0x%010h", planes[config_index].width, planes[config_index].height,
                     planes[config_index].base);
  endfunction

  function automatic void start_frame();
    candidates.delete();
    alive.delete();
    complete.delete();
    if (committed >= 0 && (pending.size() == 0 || frames_started < pending_deadline)) begin
      candidates.push_back(committed);
    end
    foreach (pending[i]) begin
      if (i == pending.size() - 1 || frames_started < pending_deadline) begin
        candidates.push_back(pending[i]);
      end
    end
    if (candidates.size() == 0) begin
      fail("a frame started with no plane configured");
    end
    foreach (candidates[i]) begin
      alive[candidates[i]] = 1;
      complete[candidates[i]] = 0;
    end
    in_frame = 1;
    line = 0;
    x = 0;
    lines_done = 0;
    frames_started++;
    ring = frames_started % FRAME_RING;
    frame_words[ring].delete();
    frame_configs[ring] = candidates;
    frame_number[ring] = frames_started;
  endfunction

  function automatic void compare_model(int config_index);
    int mismatches;
    mismatches = 0;
    if (model_frame[expect_key].size() != frame_words[ring].size()) begin
      fail($sformatf("frame %0d has %0d pixels, the model's %0d", frames_started, frame_words[ring].size(),
                     model_frame[expect_key].size()));
      return;
    end
    foreach (frame_words[ring][i]) begin
      if (frame_words[ring][i] !== model_frame[expect_key][i] && mismatches < 4) begin
        mismatches++;
        fail($sformatf("frame %0d line %0d pixel %0d is %08h, the model's %08h", frames_started,
                       i / planes[config_index].width, i % planes[config_index].width, frame_words[ring][i],
                       model_frame[expect_key][i]));
      end
    end
    expected_frames_checked++;
    expect_key = -1;
  endfunction

  function automatic void finish_frame(int config_index);
    frame_configs[ring].delete();
    foreach (candidates[i]) begin
      if (alive[candidates[i]] && complete[candidates[i]]) begin
        frame_configs[ring].push_back(candidates[i]);
      end
    end
    committed = config_index;
    foreach (pending[i]) begin
      if (pending[i] == config_index) begin
        pending = pending[i + 1:$];
        break;
      end
    end
    in_frame = 0;
    frames_done++;
    frames_since_reset++;
    if (expect_key >= 0 && expect_config == config_index) begin
      compare_model(config_index);
    end
    resolve_slot_writes(frames_started, 0);
  endfunction

  // the newest candidate that holds the whole frame, when every survivor is complete
  function automatic void close_if_complete(bit forced);
    int chosen;
    bit open;
    chosen = -1;
    open = 0;
    foreach (candidates[i]) begin
      if (alive[candidates[i]]) begin
        if (complete[candidates[i]]) begin
          chosen = candidates[i];
        end else begin
          open = 1;
        end
      end
    end
    // configurations that show alike stay open until the deadline
    if (chosen >= 0 && committed >= 0 && alive.exists(committed) && alive[committed] && complete[committed]
        && frames_started < pending_deadline) begin
      chosen = committed;
    end
    if (chosen >= 0 && (!open || forced)) begin
      finish_frame(chosen);
    end else if (forced && in_frame) begin
      fail($sformatf("frame %0d ended after %0d lines", frames_started, lines_done));
      in_frame = 0;
    end
  endfunction

  function automatic void check_chunk(int chunk, int words, realtime low_time);
    logic [1023:0] seen;
    logic [39:0] address;
    int survivors;
    string reason;
    seen = '0;
    for (int k = 0; k < words; k++) begin
      seen[32 * k +: 32] = line_words[32 * chunk + k];
    end
    survivors = 0;
    reason = "";
    foreach (candidates[i]) begin
      if (alive[candidates[i]]) begin
        address = line_address(planes[candidates[i]], line) + 40'(128 * chunk);
        if (chunk_acceptable(address[39:7], seen, words, low_time)) begin
          survivors++;
        end else begin
          alive[candidates[i]] = 0;
          reason = $sformatf("%s; as %s pixel %0d is %08h, memory holds %08h", reason, describe(candidates[i]),
                             32 * chunk, line_words[32 * chunk], read_word(address));
          for (int k = 0; k < words; k++) begin
            if (line_words[32 * chunk + k] !== read_word(address + 40'(4 * k))) begin
              reason = $sformatf("%s, first difference at pixel %0d: %08h against %08h", reason, 32 * chunk + k,
                                 line_words[32 * chunk + k], read_word(address + 40'(4 * k)));
              break;
            end
          end
        end
      end
    end
    if (survivors == 0) begin
      fail($sformatf("frame %0d line %0d pixels %0d to %0d match no memory contents%s", frames_started, line,
                     32 * chunk, 32 * chunk + words - 1, reason));
      in_frame = 0;
      resync = 1;
    end
  endfunction

  function automatic void take_beat();
    realtime low_time;
    int survivors;
    low_time = beats >= AHEAD_BEATS ? beat_time[beats % AHEAD_BEATS] : 0.0;
    beat_time[beats % AHEAD_BEATS] = $realtime;
    beats++;

    if (frame_start) begin
      if (in_frame && !abandoned && !resync) begin
        close_if_complete(1);
      end
      abandoned = 0;
      resync = 0;
      start_frame();
    end else if (resync) begin
      return;
    end else if (!in_frame) begin
      if (abandoned) begin
        fail("after a reset the first beat does not carry pln_frame_start");
      end else begin
        fail("beat without pln_frame_start outside a frame");
      end
      resync = 1;
      return;
    end else if (abandoned && all_rst_n && $realtime - released_time > 40.0) begin
      fail("a frame went on after a reset");
      in_frame = 0;
      resync = 1;
      return;
    end

    // a beat after a complete frame must start the next one
    foreach (candidates[i]) begin
      if (alive[candidates[i]] && complete[candidates[i]]) begin
        alive[candidates[i]] = 0;
      end
    end

    if (x == 0) begin
      line_first_cycle[frames_started * 4096 + line] = cycle;
    end
    for (int p = 0; p < 4; p++) begin
      line_words[x + p] = data[32 * p +: 32];
      frame_words[ring].push_back(data[32 * p +: 32]);
    end

    survivors = 0;
    foreach (candidates[i]) begin
      if (alive[candidates[i]]) begin
        if (line >= planes[candidates[i]].height || (x + 4 == planes[candidates[i]].width) != line_end) begin
          alive[candidates[i]] = 0;
        end else begin
          survivors++;
        end
      end
    end
    if (survivors == 0) begin
      fail($sformatf("frame %0d line %0d: pln_line_end %0d after %0d pixels fits no plane (%s)", frames_started,
                     line, line_end, x + 4, describe(candidates[0])));
      in_frame = 0;
      resync = 1;
      return;
    end

    if ((x + 4) % 32 == 0 || line_end) begin
      check_chunk(x / 32, x % 32 + 4, low_time);
    end
    if (!in_frame) begin
      return;
    end

    x += 4;
    if (line_end) begin
      line_last_cycle[frames_started * 4096 + line] = cycle;
      foreach (candidates[i]) begin
        if (alive[candidates[i]] && line == planes[candidates[i]].height - 1) begin
          complete[candidates[i]] = 1;
        end
      end
      line++;
      lines_done++;
      x = 0;
      close_if_complete(0);
    end
  endfunction

  // sample and drive on the falling edge
  always @(negedge pln_clk) begin
    pln_ready = force_ready || (!hold && random_percent(ready_percent));
    transfer = pln_valid && pln_ready;
    valid = pln_valid;
    data = pln_data;
    line_end = pln_line_end;
    frame_start = pln_frame_start;
  end

  // A sample taken before a core reset is never a beat after it: the core clock stops in the reset, so without
  // this a sample from before the reset (at time 0, from the random start) would be taken at the first edge after
  // the release.
  always @(negedge core_rst_n) begin
    transfer = 0;
  end

  always @(posedge pln_clk) begin
    cycle++;
    if (transfer && core_rst_n) begin
      take_beat();
    end
    transfer = 0;
  end

  // time of the last reset release, for the frame restart check
  always @(posedge all_rst_n) begin
    released_time = $realtime;
  end

  // A netlist starts from a random state, so the markers are not judged before the first reset. A reset that is
  // asserted and released between two pln_clk edges still restarts the count.
  always @(negedge all_rst_n) begin
    reset_acted = 1;
    edges_since_release = 0;
  end

  always @(posedge pln_clk) begin
    if (!all_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release <= MARKER_GRACE_EDGES) begin
      edges_since_release++;
    end
    if (reset_acted && edges_since_release > MARKER_GRACE_EDGES && !valid) begin
      if (line_end) begin
        fail("pln_line_end high while pln_valid is low");
      end
      if (frame_start) begin
        fail("pln_frame_start high while pln_valid is low");
      end
    end
  end

endmodule
