module fbc_regs
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sw_rst_n,
  input  logic        port_rst_n,
  input  logic        select_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        clk_select_b,
  input  logic        clk_a_on,
  input  logic        clk_b_on,
  output logic        cfg_enable,
  output logic [39:7] cfg_base,
  output logic [14:7] cfg_stride,
  output logic [12:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [39:9] cfg_cbuf,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic [31:0] frame_count,
  input  logic [31:0] compressed_count,
  input  logic [31:0] raw_count,
  input  logic [31:0] snoop_count
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_BASE_LO = 16'h0008;
  localparam logic [15:0] ADDR_BASE_HI = 16'h000c;
  localparam logic [15:0] ADDR_STRIDE = 16'h0010;
  localparam logic [15:0] ADDR_SIZE = 16'h0014;
  localparam logic [15:0] ADDR_CBUF_LO = 16'h0018;
  localparam logic [15:0] ADDR_CBUF_HI = 16'h001c;
  localparam logic [15:0] ADDR_FRAMES = 16'h0020;
  localparam logic [15:0] ADDR_COMPRESSED = 16'h0024;
  localparam logic [15:0] ADDR_RAW = 16'h0028;
  localparam logic [15:0] ADDR_SNOOPS = 16'h002c;

  // software registers
  logic        enable;
  logic [39:7] base;
  logic [14:7] stride;
  logic [12:0] width;
  logic [11:0] height;
  logic [39:9] cbuf;

  // port sequencing
  logic        ack;
  logic        busy;
  logic        done;
  logic        access;
  logic        config_write;
  logic        core_read;
  logic        fab_read;

  assign access = reg_req && !ack && !busy;
  assign config_write = access && reg_write && (reg_addr == ADDR_CTRL || reg_addr == ADDR_BASE_LO || reg_addr == ADDR_BASE_HI
                        || reg_addr == ADDR_STRIDE || reg_addr == ADDR_SIZE || reg_addr == ADDR_CBUF_LO || reg_addr == ADDR_CBUF_HI);
  assign core_read = !reg_write && (reg_addr == ADDR_FRAMES || reg_addr == ADDR_COMPRESSED || reg_addr == ADDR_RAW);
  assign fab_read = !reg_write && reg_addr == ADDR_SNOOPS;

  always_ff @(posedge clk) begin
    if (!sw_rst_n) begin
      enable <= 1'b0;
      base <= '0;
      stride <= '0;
      width <= '0;
      height <= '0;
      cbuf <= '0;
    end else if (access && reg_write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          enable <= reg_wdata[0];
        end
        ADDR_BASE_LO: begin
          base[31:7] <= reg_wdata[31:7];
        end
        ADDR_BASE_HI: begin
          base[39:32] <= reg_wdata[7:0];
        end
        ADDR_STRIDE: begin
          stride <= reg_wdata[14:7];
        end
        ADDR_SIZE: begin
          width <= reg_wdata[12:0];
          height <= reg_wdata[27:16];
        end
        ADDR_CBUF_LO: begin
          cbuf[31:9] <= reg_wdata[31:9];
        end
        ADDR_CBUF_HI: begin
          cbuf[39:32] <= reg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // the select is cleared only when all three domains are in reset, so a partial reset never
  // moves the core to a PLL that may be stopped
  always_ff @(posedge clk) begin
    if (!select_rst_n) begin
      clk_select_b <= 1'b0;
    end else if (access && reg_write && reg_addr == ADDR_CTRL) begin
      clk_select_b <= reg_wdata[1];
    end
  end

  // clock status
  logic clk_a_seen;
  logic clk_b_seen;

  fbc_sync #(.WIDTH(2)) u_status_sync (
    .clk (clk),
    .d   ({clk_a_on, clk_b_on}),
    .q   ({clk_a_seen, clk_b_seen})
  );

  // configuration hand-over, held copy qualified by a toggle
  logic cfg_ack_seen;
  logic cfg_in_flight;
  logic cfg_dirty;

  fbc_sync u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  assign cfg_in_flight = cfg_req != cfg_ack_seen;

  // a reset of any domain leaves the core without a snapshot, so the held copy is sent again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_dirty <= 1'b1;
    end else if (config_write) begin
      cfg_dirty <= 1'b1;
    end else if (!cfg_in_flight) begin
      cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_dirty && !cfg_in_flight && !config_write) begin
      cfg_req <= !cfg_req;
    end
  end

  logic cfg_load;
  logic cfg_clk;

  assign cfg_load = cfg_dirty && !cfg_in_flight && !config_write;

  fbc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_enable <= enable;
    cfg_base <= base;
    cfg_stride <= stride;
    cfg_width <= width;
    cfg_height <= height;
    cfg_cbuf <= cbuf;
  end

  // counter snapshots, requested from rclk and captured in the counting domain
  logic        core_stat_req;
  logic        fab_stat_req;
  logic        core_stat_ack;
  logic        fab_stat_ack;
  logic        core_stat_ack_seen;
  logic        fab_stat_ack_seen;
  logic [95:0] core_snapshot;
  logic [31:0] fab_snapshot;

  fbc_sync #(.WIDTH(2)) u_stat_ack_sync (
    .clk (clk),
    .d   ({core_stat_ack, fab_stat_ack}),
    .q   ({core_stat_ack_seen, fab_stat_ack_seen})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_stat_req <= 1'b0;
      fab_stat_req <= 1'b0;
    end else if (access && core_read) begin
      core_stat_req <= !core_stat_req;
    end else if (access && fab_read) begin
      fab_stat_req <= !fab_stat_req;
    end
  end

  // core side
  logic core_stat_req_seen;
  logic core_capture;
  logic core_snap_clk;

  fbc_sync u_core_req_sync (
    .clk (core_clk),
    .d   (core_stat_req),
    .q   (core_stat_req_seen)
  );

  assign core_capture = core_stat_req_seen != core_stat_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_stat_ack <= 1'b0;
    end else if (core_capture) begin
      core_stat_ack <= !core_stat_ack;
    end
  end

  fbc_clock_gate u_core_snap_gate (
    .clk         (core_clk),
    .enable      (core_capture),
    .test_enable (scan_en),
    .gated_clk   (core_snap_clk)
  );

  always_ff @(posedge core_snap_clk) begin
    core_snapshot <= {raw_count, compressed_count, frame_count};
  end

  // fclk side
  logic fab_stat_req_seen;
  logic fab_capture;
  logic fab_snap_clk;

  fbc_sync u_fab_req_sync (
    .clk (fab_clk),
    .d   (fab_stat_req),
    .q   (fab_stat_req_seen)
  );

  assign fab_capture = fab_stat_req_seen != fab_stat_ack;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_stat_ack <= 1'b0;
    end else if (fab_capture) begin
      fab_stat_ack <= !fab_stat_ack;
    end
  end

  fbc_clock_gate u_fab_snap_gate (
    .clk         (fab_clk),
    .enable      (fab_capture),
    .test_enable (scan_en),
    .gated_clk   (fab_snap_clk)
  );

  always_ff @(posedge fab_snap_clk) begin
    fab_snapshot <= snoop_count;
  end

  // read data
  logic        core_ready;
  logic        fab_ready;
  logic [31:0] direct_data;

  assign core_ready = core_stat_ack_seen == core_stat_req;
  assign fab_ready = fab_stat_ack_seen == fab_stat_req;

  always_comb begin
    direct_data = '0;
    case (reg_addr)
      ADDR_CTRL: begin
        direct_data[0] = enable;
        direct_data[1] = clk_select_b;
      end
      ADDR_STATUS: begin
        direct_data[0] = clk_a_seen;
        direct_data[1] = clk_b_seen;
      end
      ADDR_BASE_LO: begin
        direct_data[31:7] = base[31:7];
      end
      ADDR_BASE_HI: begin
        direct_data[7:0] = base[39:32];
      end
      ADDR_STRIDE: begin
        direct_data[14:7] = stride;
      end
      ADDR_SIZE: begin
        direct_data[12:0] = width;
        direct_data[27:16] = height;
      end
      ADDR_CBUF_LO: begin
        direct_data[31:9] = cbuf[31:9];
      end
      ADDR_CBUF_HI: begin
        direct_data[7:0] = cbuf[39:32];
      end
      default: begin
      end
    endcase
  end

  // a counter read waits for its snapshot; one in flight across a reset of the counting domain
  // returns whatever snapshot is held
  always_ff @(posedge clk) begin
    if (!sw_rst_n) begin
      busy <= 1'b0;
    end else if (access && (core_read || fab_read)) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  assign done = busy && (core_read ? core_ready : fab_ready);

  always_ff @(posedge clk) begin
    if (!sw_rst_n) begin
      ack <= 1'b0;
    end else if ((access && !core_read && !fab_read) || done) begin
      ack <= 1'b1;
    end else if (!reg_req) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sw_rst_n) begin
      reg_rdata <= '0;
    end else if (access && !core_read && !fab_read) begin
      reg_rdata <= direct_data;
    end else if (done) begin
      case (reg_addr)
        ADDR_FRAMES: begin
          reg_rdata <= core_snapshot[31:0];
        end
        ADDR_COMPRESSED: begin
          reg_rdata <= core_snapshot[63:32];
        end
        ADDR_RAW: begin
          reg_rdata <= core_snapshot[95:64];
        end
        default: begin
          reg_rdata <= fab_snapshot;
        end
      endcase
    end
  end

  assign reg_ack = ack && port_rst_n;

endmodule
