package fbc_pkg;

  // pixels per core cycle
  parameter int LANES = 4;

  // plane geometry
  parameter int PIXEL_BITS = 32;
  parameter int MAX_WIDTH = 4096;
  parameter int MAX_LINES = 2560;
  parameter int SEG_PIXELS = 256;
  parameter int SEG_GROUPS = 64;
  parameter int LINE_SEGS = 16;
  parameter int LINE_BITS = 12;
  parameter int SEG_BITS = 4;
  parameter int WIDTH_BITS = 13;

  // compressed slot
  parameter int SLOT_BYTES = 512;
  parameter int HEADER_BITS = 1024;
  parameter int RESIDUAL_LIMIT_BITS = 3072;

  // fabric
  parameter int TAGS = 32;
  parameter int TAG_BITS = 5;
  parameter int BEAT_BITS = 256;
  parameter int REQUEST_BEATS = 4;

  // segment states
  parameter logic [1:0] SEG_INVALID = 2'b00;
  parameter logic [1:0] SEG_PENDING = 2'b01;
  parameter logic [1:0] SEG_COMPRESSED = 2'b10;
  parameter logic [1:0] SEG_RAW = 2'b11;

endpackage
