module tb_snoop_source (
  input  logic        fclk,
  input  logic        fab_rst_n,
  output logic        fab_snp_valid,
  input  logic        fab_snp_ready,
  output logic [39:6] fab_snp_addr
);

  import tb_pkg::*;

  bit offering = 0;
  bit transfer = 0;
  snoop_t current;
  longint refused = 0;
  int refused_for [int];
  realtime taken_time = 0;

  initial begin
    fab_snp_valid = 0;
    fab_snp_addr = 0;
    current.block = 0;
    current.write_id = -1;
  end

  // one snoop an fclk at most, held until it is taken
  always @(negedge fclk) begin
    if (!offering && snoop_queue.size() > 0) begin
      current = snoop_queue.pop_front();
      offering = 1;
    end
    fab_snp_valid = offering;
    fab_snp_addr = current.block;
    transfer = offering && fab_snp_ready;
    if (offering && !fab_snp_ready && fab_rst_n) begin
      refused++;
      if (current.write_id >= 0) begin
        refused_for[current.write_id] = refused_for.exists(current.write_id) ? refused_for[current.write_id] + 1 : 1;
      end
    end
  end

  always @(posedge fclk) begin
    if (transfer && fab_rst_n) begin
      snoop_accepted(current);
      taken_time = $realtime;
      offering = 0;
    end
    transfer = 0;
  end

endmodule
