module fbc_return_buffer
  import fbc_pkg::*;
(
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_port_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tag issue, fclk
  output logic         issue_ready,
  output logic [4:0]   issue_tag,
  input  logic         issue,

  // fabric returns
  input  logic         fab_rd_rsp_valid,
  output logic         fab_rd_rsp_ready,
  input  logic [4:0]   fab_rd_rsp_tag,
  input  logic [1:0]   fab_rd_rsp_beat,
  input  logic [255:0] fab_rd_rsp_data,

  // core side
  output logic         rb_valid,
  input  logic         rb_ready,
  output logic [255:0] rb_data,
  output logic         rb_last
);

  // return capture
  logic         response_ready;
  logic         response_take;
  logic         capture_clk;
  logic         capture_valid;
  logic [4:0]   capture_tag;
  logic [1:0]   capture_beat;
  logic [255:0] capture_data;

  assign fab_rd_rsp_ready = response_ready && fab_port_rst_n;
  assign response_take = fab_rd_rsp_valid && fab_rd_rsp_ready;

  always_ff @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      response_ready <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      capture_valid <= response_take;
    end
  end

  fbc_clock_gate u_capture_gate (
    .clk         (fab_clk),
    .enable      (response_take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tag <= fab_rd_rsp_tag;
    capture_beat <= fab_rd_rsp_beat;
    capture_data <= fab_rd_rsp_data;
  end

  // tag tracker
  // live tags belong to requests since the last restart and complete in order. Tags still outstanding at a
  // restart turn stale and only count their beats until all four are in, so a stale beat never reaches a
  // new request. A port reset clears both, because the fabric stop drops its transactions with it.
  logic [TAGS-1:0] live;
  logic [TAGS-1:0] stale;
  logic [TAGS-1:0][3:0] beats;
  logic [TAGS-1:0] full;
  logic [5:0]      issue_count;
  logic [5:0]      done_count;
  logic [5:0]      done_gray;
  logic [5:0]      read_tags_at_fab;
  logic [5:0]      read_gray;
  logic [7:0]      read_entry;
  logic            ram_read;
  logic [4:0]      done_tag;
  logic            done_advance;
  logic            capture_known;
  logic [3:0]      capture_beat_bit;

  for (genvar t = 0; t < TAGS; t++) begin : g_full
    assign full[t] = &beats[t];
  end

  assign issue_tag = issue_count[4:0];
  assign done_tag = done_count[4:0];

  // a tag is issued again only after the core has read it and its last return is in
  assign issue_ready = (issue_count != {!read_tags_at_fab[5], read_tags_at_fab[4:0]})
                    && !live[issue_tag]
                    && !stale[issue_tag];

  assign done_advance = fab_rst_n && live[done_tag] && full[done_tag];
  assign capture_known = capture_valid && (live[capture_tag] || stale[capture_tag]);
  assign capture_beat_bit = 4'b0001 << capture_beat;

  always_ff @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      live <= '0;
      stale <= '0;
      beats <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if ((done_advance && done_tag == 5'(t)) || (stale[t] && full[t]) || (!fab_rst_n && live[t] && full[t])) begin
          beats[t] <= '0;
        end else if (capture_known && capture_tag == 5'(t)) begin
          beats[t] <= beats[t] | capture_beat_bit;
        end

        if (!fab_rst_n || (done_advance && done_tag == 5'(t))) begin
          live[t] <= 1'b0;
        end else if (issue && issue_tag == 5'(t)) begin
          live[t] <= 1'b1;
        end

        if (stale[t] && full[t]) begin
          stale[t] <= 1'b0;
        end else if (!fab_rst_n && live[t] && !full[t]) begin
          stale[t] <= 1'b1;
        end
      end
    end
  end

  // issue and completion pointers
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      issue_count <= '0;
      done_count <= '0;
      done_gray <= '0;
    end else begin
      if (issue) begin
        issue_count <= issue_count + 6'd1;
      end
      if (done_advance) begin
        done_count <= done_count + 6'd1;
      end
      done_gray <= done_count ^ (done_count >> 1);
    end
  end

  fbc_fabric_pointer_sync #(.WIDTH(6)) u_read_sync (
    .clk    (fab_clk),
    .rst_n  (fab_rst_n),
    .gray   (read_gray),
    .binary (read_tags_at_fab)
  );

  // return buffer macros, entry = tag x 4 + beat
  logic         ram_write;
  logic [6:0]   ram_write_address;
  logic [255:0] ram_rdata;

  assign ram_write = capture_valid && live[capture_tag];
  assign ram_write_address = {capture_tag, capture_beat};

  for (genvar m = 0; m < 4; m++) begin : g_ram
    fbc_sram_128x64 u_ram (
      .write_clk  (fab_clk),
      .write      (ram_write),
      .write_addr (ram_write_address),
      .wdata      (capture_data[64*m +: 64]),
      .read_clk   (clk),
      .read       (ram_read),
      .read_addr  (read_entry[6:0]),
      .rdata      (ram_rdata[64*m +: 64])
    );
  end

  // core read side
  logic [5:0]   done_at_core;
  logic         available;
  logic         read_pending;
  logic         pending_last;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_last;
  logic [1:0]   slot_clk;
  logic [255:0] slot_data [2];
  logic         fill_slot;
  logic         drain_slot;
  logic         room;
  logic         pop;

  fbc_fabric_pointer_sync #(.WIDTH(6)) u_done_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .gray   (done_gray),
    .binary (done_at_core)
  );

  // slots fill and drain in turn, so the drain slot holds a beat whenever either does
  assign rb_valid = slot_valid[0] || slot_valid[1];
  assign rb_data = slot_data[drain_slot];
  assign rb_last = slot_last[drain_slot];
  assign pop = rb_valid && rb_ready;

  // two slots cover the read in flight, so a beat a cycle keeps flowing while rb_ready stays high
  assign available = read_entry[7:2] != done_at_core;
  assign room = !(slot_valid[0] && slot_valid[1]) && !(read_pending && (slot_valid[0] || slot_valid[1]));
  assign ram_read = rst_n && available && (room || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
      pending_last <= 1'b0;
      slot_valid <= '0;
      slot_last <= '0;
      fill_slot <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      read_pending <= ram_read;
      pending_last <= &read_entry[1:0];
      if (ram_read) begin
        read_entry <= read_entry + 8'd1;
      end
      read_gray <= read_entry[7:2] ^ (read_entry[7:2] >> 1);

      if (read_pending) begin
        fill_slot <= !fill_slot;
        slot_last[fill_slot] <= pending_last;
      end
      if (pop) begin
        drain_slot <= !drain_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (read_pending && fill_slot == 1'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (pop && drain_slot == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // macro output registered next to the macros
  for (genvar s = 0; s < 2; s++) begin : g_slot
    fbc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (read_pending && fill_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [255:0] stored_data;

    always_ff @(posedge slot_clk[s]) begin
      stored_data <= ram_rdata;
    end

    assign slot_data[s] = stored_data;
  end

endmodule
