module fbc_snoop_fifo (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fclk side
  input  logic        write,
  input  logic [11:0] write_line,
  input  logic [2:0]  write_macro,
  input  logic [7:0]  write_address,
  output logic [3:0]  used,

  // core side
  output logic [7:0]  entry_valid,
  output logic [95:0] entry_line,
  output logic        head_valid,
  output logic [11:0] head_line,
  output logic [2:0]  head_macro,
  output logic [7:0]  head_address,
  input  logic        pop
);

  logic [7:0][11:0] line_store;
  logic [7:0][2:0]  macro_store;
  logic [7:0][7:0]  address_store;
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_fab;
  logic [3:0]       read_pointer_fab;
  logic [3:0]       write_next;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_core;
  logic [3:0]       write_pointer_core;
  logic [3:0]       count;
  logic [7:0]       visible;
  logic [7:0]       skip;
  logic             head_skip;
  logic             advance;
  logic [3:0]       read_next;

  // write side
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    fbc_clock_gate u_entry_gate (
      .clk         (fab_clk),
      .enable      (write && write_pointer[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_store[e] <= write_line;
      macro_store[e] <= write_macro;
      address_store[e] <= write_address;
    end
  end

  fbc_sync #(.WIDTH(4)) u_read_sync (
    .clk (fab_clk),
    .d   (read_gray),
    .q   (read_gray_fab)
  );

  assign read_pointer_fab[3] = read_gray_fab[3];
  assign read_pointer_fab[2] = read_pointer_fab[3] ^ read_gray_fab[2];
  assign read_pointer_fab[1] = read_pointer_fab[2] ^ read_gray_fab[1];
  assign read_pointer_fab[0] = read_pointer_fab[1] ^ read_gray_fab[0];
  assign used = write_pointer - read_pointer_fab;

  // read side
  fbc_sync #(.WIDTH(4)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign write_pointer_core[3] = write_gray_core[3];
  assign write_pointer_core[2] = write_pointer_core[3] ^ write_gray_core[2];
  assign write_pointer_core[1] = write_pointer_core[2] ^ write_gray_core[1];
  assign write_pointer_core[0] = write_pointer_core[1] ^ write_gray_core[0];
  assign count = write_pointer_core - read_pointer;

  for (genvar e = 0; e < 8; e++) begin : g_visible
    logic [2:0] distance;

    assign distance = 3'(e) - read_pointer[2:0];
    assign visible[e] = {1'b0, distance} < count;
    assign entry_valid[e] = visible[e] && !skip[e];
    assign entry_line[e*12 +: 12] = line_store[e];
  end

  assign head_line = line_store[read_pointer[2:0]];
  assign head_macro = macro_store[read_pointer[2:0]];
  assign head_address = address_store[read_pointer[2:0]];
  assign head_skip = skip[read_pointer[2:0]];
  assign head_valid = count != 4'd0 && !head_skip;

  // a skipped head leaves on its own, one entry a cycle so the Gray pointer moves one step
  assign advance = count != 4'd0 && (head_skip || pop);
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // merge: a popped line covers every later queued snoop of the same line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (advance && read_pointer[2:0] == 3'(e)) begin
          skip[e] <= 1'b0;
        end else if (pop && head_valid && visible[e] && line_store[e] == head_line) begin
          skip[e] <= 1'b1;
        end
      end
    end
  end

endmodule
