module fbc_line_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [10:0]  words,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic         write_first,
  input  logic [127:0] write_data,
  output logic         above_valid,
  input  logic         above_ready,
  output logic [127:0] above_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int AHEAD_DEPTH = 4;

  // write queue
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0][9:0]   queue_word;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [9:0]   write_word;
  logic         push;
  logic         drain;

  assign write_ready = queue_count < QUEUE_DEPTH;
  assign push = write_valid && write_ready;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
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
      queue_data[i] <= write_data;
      queue_word[i] <= write_first ? 10'd0 : write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      write_word <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
        if (write_first) begin
          write_word <= 10'd1;
        end else if (write_word == words - 1'b1) begin
          write_word <= '0;
        end else begin
          write_word <= write_word + 1'b1;
        end
      end
      if (drain) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + push - drain;
    end
  end

  // words of the previous line written but not yet read back
  logic [11:0] written_ahead;
  logic [9:0]  read_word;
  logic        read_issue;
  logic        read_hit;
  logic        read_sram;
  logic        flush;

  // read-ahead buffer, entries allocated in order and filled when the data arrives
  logic [AHEAD_DEPTH-1:0][127:0] ahead_data;
  logic [AHEAD_DEPTH-1:0] ahead_filled;
  logic [1:0]             ahead_alloc;
  logic [1:0]             ahead_pop;
  logic [2:0]             ahead_count;
  logic                   pop;

  assign flush = push && write_first;
  assign read_issue = written_ahead != 0 && ahead_count < AHEAD_DEPTH && !flush;
  assign above_valid = ahead_filled[ahead_pop];
  assign above_data = ahead_data[ahead_pop];
  assign pop = above_valid && above_ready;

  // a read of a queued word takes the youngest copy from the queue
  logic [127:0] hit_data;

  always_comb begin
    read_hit = 1'b0;
    hit_data = queue_data[queue_head];
    for (int age = 0; age < QUEUE_DEPTH; age++) begin
      if (age < queue_count && queue_word[queue_head + 2'(age)] == read_word) begin
        read_hit = 1'b1;
        hit_data = queue_data[queue_head + 2'(age)];
      end
    end
  end

  assign read_sram = read_issue && !read_hit;

  // Reads take the bank first, and a colliding write waits in the queue. A read served from the queue holds
  // the write back as well, so the write does not wait for the queue search.
  logic [9:0] head_word;
  assign head_word = queue_word[queue_head];
  assign drain = queue_count != 0 && !(read_issue && head_word[1:0] == read_word[1:0]);

  // bank inputs leave flops
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [4];
  logic         wdata_clk;

  fbc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= queue_data[queue_head];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = read_sram && read_word[1:0] == b;
    assign write_here = drain && head_word[1:0] == b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= read_here || write_here;
        bank_write[b] <= write_here;
      end
      bank_address[b] <= write_here ? head_word[9:2] : read_word[9:2];
    end

    fbc_sram_256x128 u_bank (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_address[b]),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[b])
    );
  end

  // read pipeline: bank access next cycle, data the cycle after
  logic       access_valid;
  logic [1:0] access_bank;
  logic [1:0] access_entry;
  logic       data_valid;
  logic [1:0] data_bank;
  logic [1:0] data_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= read_sram;
      data_valid <= access_valid;
    end
    access_bank <= read_word[1:0];
    access_entry <= ahead_alloc;
    data_bank <= access_bank;
    data_entry <= access_entry;
  end

  for (genvar i = 0; i < AHEAD_DEPTH; i++) begin : g_ahead
    logic entry_clk;
    logic fill_hit;
    logic fill_sram;

    assign fill_hit = read_issue && read_hit && ahead_alloc == i;
    assign fill_sram = data_valid && data_entry == i;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill_hit || fill_sram),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ahead_data[i] <= fill_hit ? hit_data : bank_rdata[data_bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        ahead_filled[i] <= 1'b0;
      end else if (fill_hit || fill_sram) begin
        ahead_filled[i] <= 1'b1;
      end else if (pop && ahead_pop == i) begin
        ahead_filled[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ahead_alloc <= '0;
      ahead_pop <= '0;
      ahead_count <= '0;
      read_word <= '0;
    end else begin
      if (read_issue) begin
        ahead_alloc <= ahead_alloc + 1'b1;
        read_word <= read_word == words - 1'b1 ? '0 : read_word + 1'b1;
      end
      if (pop) begin
        ahead_pop <= ahead_pop + 1'b1;
      end
      ahead_count <= ahead_count + read_issue - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_ahead <= '0;
    end else if (flush) begin
      written_ahead <= 12'd1;
    end else begin
      written_ahead <= written_ahead + push - read_issue;
    end
  end

endmodule
