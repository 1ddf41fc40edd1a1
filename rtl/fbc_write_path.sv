module fbc_write_path
  import fbc_pkg::*;
(
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_port_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // core side
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [39:5]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic         wr_last,
  output logic [7:0]   wr_ack_count,

  // fabric writes and acknowledgments
  output logic         fab_wr_req_valid,
  input  logic         fab_wr_req_ready,
  output logic [39:5]  fab_wr_req_addr,
  output logic [255:0] fab_wr_req_data,
  output logic         fab_wr_req_last,
  input  logic         fab_wr_ack_valid,
  output logic         fab_wr_ack_ready
);

  localparam int ENTRIES = 8;

  // fifo storage, written in the core clock
  logic [39:5]        entry_addr [ENTRIES];
  logic [255:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_clk;
  logic [3:0]         write_pointer;
  logic [3:0]         burst_pointer;
  logic [3:0]         burst_gray;
  logic [3:0]         read_at_core;
  logic [3:0]         read_gray;
  logic [7:0]         ack_gray;
  logic               push;

  assign wr_ready = rst_n && ((write_pointer ^ read_at_core) != 4'b1000);
  assign push = wr_valid && wr_ready;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [39:5]  stored_addr;
    logic [255:0] stored_data;
    logic         stored_last;

    always_ff @(posedge entry_clk[i]) begin
      stored_addr <= wr_addr;
      stored_data <= wr_data;
      stored_last <= wr_last;
    end

    assign entry_addr[i] = stored_addr;
    assign entry_data[i] = stored_data;
    assign entry_last[i] = stored_last;
  end

  // only whole bursts are published, so a burst once started on the port never waits for its beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      burst_pointer <= '0;
      burst_gray <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (push && wr_last) begin
        burst_pointer <= burst_pointer + 4'd1;
      end
      burst_gray <= burst_pointer ^ (burst_pointer >> 1);
    end
  end

  fbc_fabric_pointer_sync #(.WIDTH(4)) u_read_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .gray   (read_gray),
    .binary (read_at_core)
  );

  fbc_fabric_pointer_sync #(.WIDTH(8)) u_ack_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .gray   (ack_gray),
    .binary (wr_ack_count)
  );

  // fclk side
  logic [3:0]  bursts_at_fab;
  logic [3:0]  bursts_started;
  logic [3:0]  read_pointer;
  logic [2:0]  read_index;
  logic        in_burst;
  logic        cut;
  logic        send_valid;
  logic        send_last;
  logic [39:5] send_addr;
  logic        send_free;
  logic        start_burst;
  logic        continue_burst;
  logic        load;
  logic        load_filler;
  logic        address_clk;
  logic        data_clk;
  logic        ack_ready;
  logic        ack;
  logic        ack_taken;
  logic [7:0]  unacked;
  logic [7:0]  unacked_next;
  logic [7:0]  stale_acks;
  logic [7:0]  ack_count;

  fbc_fabric_pointer_sync #(.WIDTH(4)) u_burst_sync (
    .clk    (fab_clk),
    .rst_n  (fab_rst_n),
    .gray   (burst_gray),
    .binary (bursts_at_fab)
  );

  assign read_index = read_pointer[2:0];
  assign send_free = !send_valid || fab_wr_req_ready;
  assign start_burst = send_free
                    && fab_rst_n
                    && !in_burst
                    && !cut
                    && bursts_at_fab != bursts_started
                    && unacked != 8'hff;
  assign continue_burst = send_free && fab_rst_n && in_burst;
  assign load = start_burst || continue_burst;
  assign load_filler = send_free && cut;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      bursts_started <= '0;
      in_burst <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
        in_burst <= !entry_last[read_index];
      end
      if (start_burst) begin
        bursts_started <= bursts_started + 4'd1;
      end
      read_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  // a burst cut by a restart ends with one filler beat at the next address, because its remaining
  // entries restart with the fifo; the slot it writes is never read, since the table is swept first
  always_ff @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      send_valid <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (load || load_filler) begin
        send_valid <= 1'b1;
      end else if (fab_wr_req_ready) begin
        send_valid <= 1'b0;
      end
      if (load_filler) begin
        cut <= 1'b0;
      end else if (!fab_rst_n && in_burst) begin
        cut <= 1'b1;
      end
    end
  end

  // port registers
  fbc_clock_gate u_address_gate (
    .clk         (fab_clk),
    .enable      (load || load_filler),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  fbc_clock_gate u_data_gate (
    .clk         (fab_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (load) begin
      send_addr <= entry_addr[read_index];
      send_last <= entry_last[read_index];
    end else begin
      send_addr[6:5] <= send_addr[6:5] + 2'd1;
      send_last <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    fab_wr_req_data <= entry_data[read_index];
  end

  assign fab_wr_req_valid = send_valid && fab_port_rst_n;
  assign fab_wr_req_addr = send_addr;
  assign fab_wr_req_last = send_last;

  // acknowledgments
  // bursts started before a restart are acknowledged later; those acknowledgments are taken and not counted
  assign fab_wr_ack_ready = ack_ready && fab_port_rst_n;
  assign ack = fab_wr_ack_valid && fab_wr_ack_ready;

  // counted a cycle after the port, so the port feeds a single flop
  always_comb begin
    unacked_next = unacked;
    if (start_burst && !ack_taken) begin
      unacked_next = unacked + 8'd1;
    end else if (ack_taken && !start_burst && unacked != '0) begin
      unacked_next = unacked - 8'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      ack_ready <= 1'b0;
      ack_taken <= 1'b0;
      unacked <= '0;
      stale_acks <= '0;
    end else begin
      ack_ready <= 1'b1;
      ack_taken <= ack;
      unacked <= unacked_next;
      if (!fab_rst_n) begin
        stale_acks <= unacked_next;
      end else if (ack_taken && stale_acks != '0) begin
        stale_acks <= stale_acks - 8'd1;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ack_count <= '0;
      ack_gray <= '0;
    end else begin
      if (ack_taken && stale_acks == '0) begin
        ack_count <= ack_count + 8'd1;
      end
      ack_gray <= ack_count ^ (ack_count >> 1);
    end
  end

endmodule
