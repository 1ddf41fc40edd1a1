module tb_register_driver (
  input  logic        rclk,
  input  logic        reg_rst_n,
  input  logic        all_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import tb_pkg::*;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // rclk cycles an access may wait for its acknowledgment
  int timeout_cycles = 4000;

  // one four-phase access, driven and sampled on the falling edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(negedge rclk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    rdata = 0;
    while (!reg_ack) begin
      @(negedge rclk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("register access to 0x%04h got no acknowledgment", address));
        break;
      end
    end
    rdata = reg_rdata;

    // the master may keep reg_req high a while, so the read data is watched over several cycles
    repeat (random_range(0, 3)) begin
      @(negedge rclk);
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack) begin
      @(negedge rclk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("acknowledgment of 0x%04h stayed high", address));
        break;
      end
    end
  endtask

  // accesses are queued and served by one process, so each caller holds only a ticket
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  request_t requests[$];
  logic [31:0] results [int];
  int issued = 0;
  int completed = 0;

  function automatic int submit(bit write, logic [15:0] address, logic [31:0] data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    requests.push_back(request);
    issued++;
    return issued - 1;
  endfunction

  always begin
    request_t request;
    logic [31:0] rdata;
    wait (requests.size() > 0);
    request = requests.pop_front();
    access(request.write, request.address, request.data, rdata);
    results[completed] = rdata;
    completed++;
  end

  // raise a request and leave it pending, for a reset to meet
  task automatic start_read(logic [15:0] address);
    @(negedge rclk);
    reg_write = 0;
    reg_addr = address;
    reg_req = 1;
  endtask

  task automatic drop_request();
    @(negedge rclk);
    reg_req = 0;
  endtask

  // four-phase checks: ack only after req, held until req falls, rdata stable while ack is high
  logic previous_req = 0;
  logic previous_ack = 0;
  logic [31:0] previous_rdata = 0;

  // reg_rdata moves only as reg_ack rises, and is cleared by a reset of any domain, which reaches the register
  // block through synchronizers a few rclk edges after its assertion
  int since_reset = 0;

  // The checks start with the first reset: before it the port's state is unknown, and a start with every variable at
  // one shows reg_ack high.
  bit reset_seen = 0;
  always @(negedge reg_rst_n) begin
    reset_seen = 1;
  end

  // sampled 5 ps after the fall, once this driver's own changes have settled
  always @(negedge rclk) begin
    #0.005;
    if (reg_rst_n && reset_seen) begin
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && previous_ack && previous_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && previous_ack && reg_rdata !== previous_rdata && !reg_write) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", previous_rdata, reg_rdata));
      end
      if (!reg_ack && reg_rdata !== previous_rdata && since_reset > 4) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was low", previous_rdata, reg_rdata));
      end
    end
    since_reset = all_rst_n ? since_reset + 1 : 0;
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // no acknowledgment while the port's own reset is asserted
  always @(posedge rclk) begin
    if (!reg_rst_n && reg_ack) begin
      fail("reg_ack high while reg_rst_n is asserted");
    end
  end

endmodule
