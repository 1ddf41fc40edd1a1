module fbc_segment_table_map (
  input  logic [11:0] line,
  output logic [2:0]  macro,
  output logic [7:0]  address
);

  logic [10:0] word;
  logic [22:0] scaled;
  logic [10:0] multiple;

  assign word = line[11:1];

  // word div 5 as word x 3277 / 2^14, exact for every word below 16384
  assign scaled = word * 12'd3277;
  assign address = scaled[21:14];

  // word - 5 x address lies in 0..4, so its low 3 bits are the macro
  assign multiple = {1'b0, address, 2'b00} + {3'b000, address};
  assign macro = word[2:0] - multiple[2:0];

endmodule
