module fbc_plane_out #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_line_end,
  input  logic         in_frame_start,
  input  logic         in_frame_end,
  output logic         pln_valid,
  input  logic         pln_ready,
  output logic [127:0] pln_data,
  output logic         pln_line_end,
  output logic         pln_frame_start,
  output logic         frame_done
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // queue storage
  logic [DEPTH-1:0][127:0] queue_data;
  logic [DEPTH-1:0]      queue_line_end;
  logic [DEPTH-1:0]      queue_frame_start;
  logic [DEPTH-1:0]      queue_frame_end;
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [INDEX_BITS:0]   queue_count;

  logic push;
  logic pop;

  assign in_ready = queue_count < DEPTH;
  assign push = in_valid && in_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = push && queue_tail == i;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data[i] <= in_data;
      queue_line_end[i] <= in_line_end;
      queue_frame_start[i] <= in_frame_start;
      queue_frame_end[i] <= in_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail == DEPTH - 1 ? '0 : queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head == DEPTH - 1 ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + push - pop;
    end
  end

  // output register, so the east-edge outputs leave flops
  logic         out_valid;
  logic         out_frame_end;
  logic         out_load;
  logic         out_clk;

  assign out_load = !out_valid || pln_ready;
  assign pop = out_load && queue_count != 0;

  fbc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pln_data <= queue_data[queue_head];
  end

  // markers take a reset, so no control output is unknown after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pln_line_end <= 1'b0;
      pln_frame_start <= 1'b0;
      out_frame_end <= 1'b0;
    end else if (out_load) begin
      out_valid <= queue_count != 0;
      pln_line_end <= queue_line_end[queue_head] && queue_count != 0;
      pln_frame_start <= queue_frame_start[queue_head] && queue_count != 0;
      out_frame_end <= queue_frame_end[queue_head] && queue_count != 0;
    end
  end

  assign pln_valid = out_valid && port_rst_n;
  assign frame_done = pln_valid && pln_ready && out_frame_end;

endmodule
