module fbc_fabric_if
  import fbc_pkg::*;
(
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_port_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic fab_rd_req_valid,
  input  logic fab_rd_req_ready,
  output logic [39:7] fab_rd_req_addr,
  output logic [4:0] fab_rd_req_tag,
  input  logic fab_rd_rsp_valid,
  output logic fab_rd_rsp_ready,
  input  logic [4:0] fab_rd_rsp_tag,
  input  logic [1:0] fab_rd_rsp_beat,
  input  logic [255:0] fab_rd_rsp_data,
  output logic fab_wr_req_valid,
  input  logic fab_wr_req_ready,
  output logic [39:5] fab_wr_req_addr,
  output logic [255:0] fab_wr_req_data,
  output logic fab_wr_req_last,
  input  logic fab_wr_ack_valid,
  output logic fab_wr_ack_ready,
  input  logic rd_req_valid,
  output logic rd_req_ready,
  input  logic [39:7] rd_req_addr,
  output logic rb_valid,
  input  logic rb_ready,
  output logic [255:0] rb_data,
  output logic rb_last,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [39:5] wr_addr,
  input  logic [255:0] wr_data,
  input  logic wr_last,
  output logic [7:0] wr_ack_count
);

  // restart handshake
  // peer resets reach the two sides at different times, and a short core reset can end before the fclk side
  // sees it. the core raises a restart request in every reset and stays idle until the fclk side has answered
  // and withdrawn the answer. the fclk side is idle while it answers, and after its own reset it also waits
  // for the request, because the core clears its pointers only when it sees that reset.
  logic restart_request;
  logic restart_done;
  logic restart_request_at_fab;
  logic restart_ack;
  logic restart_wait;
  logic restart_ack_at_core;
  logic core_side_rst_n;
  logic fab_side_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_request <= 1'b1;
      restart_done <= 1'b0;
    end else begin
      if (restart_ack_at_core) begin
        restart_request <= 1'b0;
      end
      if (!restart_request && !restart_ack_at_core) begin
        restart_done <= 1'b1;
      end
    end
  end

  fbc_sync u_restart_request_sync (
    .clk (fab_clk),
    .d   (restart_request),
    .q   (restart_request_at_fab)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      restart_ack <= 1'b0;
      restart_wait <= 1'b1;
    end else begin
      restart_ack <= restart_request_at_fab;
      if (restart_request_at_fab) begin
        restart_wait <= 1'b0;
      end
    end
  end

  fbc_sync u_restart_ack_sync (
    .clk (clk),
    .d   (restart_ack),
    .q   (restart_ack_at_core)
  );

  assign core_side_rst_n = rst_n && restart_done;
  assign fab_side_rst_n = fab_rst_n && !restart_ack && !restart_wait;

  // read request fifo, core side
  logic [39:7] request_entry [4];
  logic [3:0]  request_entry_clk;
  logic [2:0]  request_write;
  logic [2:0]  request_write_gray;
  logic [2:0]  request_read_at_core;
  logic [2:0]  request_read_gray;
  logic        request_push;

  assign rd_req_ready = core_side_rst_n && ((request_write ^ request_read_at_core) != 3'b100);
  assign request_push = rd_req_valid && rd_req_ready;

  for (genvar i = 0; i < 4; i++) begin : g_request_entry
    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (request_push && request_write[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (request_entry_clk[i])
    );

    logic [39:7] stored_addr;

    always_ff @(posedge request_entry_clk[i]) begin
      stored_addr <= rd_req_addr;
    end

    assign request_entry[i] = stored_addr;
  end

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      request_write <= '0;
      request_write_gray <= '0;
    end else begin
      if (request_push) begin
        request_write <= request_write + 3'd1;
      end
      request_write_gray <= request_write ^ (request_write >> 1);
    end
  end

  fbc_fabric_pointer_sync #(.WIDTH(3)) u_request_read_sync (
    .clk    (clk),
    .rst_n  (core_side_rst_n),
    .gray   (request_read_gray),
    .binary (request_read_at_core)
  );

  // read request issue, fclk side
  logic [2:0]  request_write_at_fab;
  logic [2:0]  request_read;
  logic        request_valid;
  logic        request_free;
  logic        request_load;
  logic        request_clk;
  logic        issue_ready;
  logic [4:0]  issue_tag;

  fbc_fabric_pointer_sync #(.WIDTH(3)) u_request_write_sync (
    .clk    (fab_clk),
    .rst_n  (fab_side_rst_n),
    .gray   (request_write_gray),
    .binary (request_write_at_fab)
  );

  assign request_free = !request_valid || fab_rd_req_ready;
  assign request_load = request_free
                     && fab_side_rst_n
                     && request_write_at_fab != request_read
                     && issue_ready;

  always_ff @(posedge fab_clk) begin
    if (!fab_side_rst_n) begin
      request_read <= '0;
      request_read_gray <= '0;
    end else begin
      if (request_load) begin
        request_read <= request_read + 3'd1;
      end
      request_read_gray <= request_read ^ (request_read >> 1);
    end
  end

  // a request on the port completes through a core or register reset, so only a port reset drops it
  always_ff @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (fab_rd_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  fbc_clock_gate u_request_gate (
    .clk         (fab_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    fab_rd_req_addr <= request_entry[request_read[1:0]];
    fab_rd_req_tag <= issue_tag;
  end

  assign fab_rd_req_valid = request_valid && fab_port_rst_n;

  // return buffer and write path
  fbc_return_buffer u_return_buffer (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_side_rst_n),
    .fab_port_rst_n   (fab_port_rst_n),
    .clk              (clk),
    .rst_n            (core_side_rst_n),
    .scan_en          (scan_en),
    .issue_ready      (issue_ready),
    .issue_tag        (issue_tag),
    .issue            (request_load),
    .fab_rd_rsp_valid (fab_rd_rsp_valid),
    .fab_rd_rsp_ready (fab_rd_rsp_ready),
    .fab_rd_rsp_tag   (fab_rd_rsp_tag),
    .fab_rd_rsp_beat  (fab_rd_rsp_beat),
    .fab_rd_rsp_data  (fab_rd_rsp_data),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_data          (rb_data),
    .rb_last          (rb_last)
  );

  fbc_write_path u_write_path (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_side_rst_n),
    .fab_port_rst_n   (fab_port_rst_n),
    .clk              (clk),
    .rst_n            (core_side_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_last          (wr_last),
    .wr_ack_count     (wr_ack_count),
    .fab_wr_req_valid (fab_wr_req_valid),
    .fab_wr_req_ready (fab_wr_req_ready),
    .fab_wr_req_addr  (fab_wr_req_addr),
    .fab_wr_req_data  (fab_wr_req_data),
    .fab_wr_req_last  (fab_wr_req_last),
    .fab_wr_ack_valid (fab_wr_ack_valid),
    .fab_wr_ack_ready (fab_wr_ack_ready)
  );

endmodule
