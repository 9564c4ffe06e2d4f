// Register port master and handshake checks
`timescale 1ns/1ps
module xtr_tb_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import xtr_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  bit armed;
  bit busy;
  int accesses;
  logic req_seen;
  logic ack_seen;
  int reset_edges;
  int core_quiet;

  initial begin
    armed = 0;
    busy = 0;
    accesses = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    req_seen = 0;
    ack_seen = 0;
    reset_edges = 0;
    core_quiet = 0;
  end

  // drop the request at once when the master itself is reset
  always @(negedge cfg_rst_n) reg_req <= 0;

  // One four-phase access; done is 0 when a cfg reset cut it short. The master drives and
  // samples the port at the falling edge, because a task that wakes on the rising edge races
  // with the flops that sample the port at that edge.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    @(negedge cfg_clk);
    while (!cfg_rst_n || busy) @(negedge cfg_clk);
    busy = 1;
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    reg_req <= 1;
    complete(addr, write, rdata, done);
  endtask

  // raise the request at once, for an access in the first cycle after a reset
  task automatic access_now(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    while (busy) @(negedge cfg_clk);
    busy = 1;
    reg_addr = addr;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1;
    complete(addr, write, rdata, done);
  endtask

  task automatic complete(input logic [15:0] addr, input bit write,
                          output logic [31:0] rdata, output bit done);
    wait_ack(addr, write, rdata, done);
    busy = 0;
  endtask

  task automatic wait_ack(input logic [15:0] addr, input bit write,
                          output logic [31:0] rdata, output bit done);
    int cycles;
    done = 0;
    rdata = '0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
      if (!cfg_rst_n) return;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("register %s of 0x%04h not acknowledged in %0d cfg cycles",
                       write ? "write" : "read", addr, TIMEOUT_CYCLES));
        reg_req <= 0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
      if (!cfg_rst_n) return;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack of 0x%04h did not fall", addr));
        return;
      end
    end while (reg_ack);
    accesses++;
    done = 1;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    access(1, addr, data, unused, done);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    access(0, addr, '0, data, done);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // Four-phase rules and reset behaviour seen from the master. A core reset
  // may cut an access short on the core side, so the acknowledge rules rest
  // for 32 cfg cycles after one; the access must still end.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
    if (!core_rst_n) core_quiet <= 0;
    else if (core_quiet < 32) core_quiet <= core_quiet + 1;
    if (armed) begin
      if (reset_edges >= 1 && reg_ack)
        fail("reg_ack high while cfg_rst_n is asserted");
      if (reset_edges == 0 && core_quiet >= 32) begin
        if (reg_ack && !ack_seen && !req_seen)
          fail("reg_ack rose without a request");
        if (!reg_ack && ack_seen && req_seen)
          fail("reg_ack fell while reg_req was still high");
      end
      if (!reg_ack && reg_rdata != '0)
        fail($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
    end
    req_seen <= reg_req;
    ack_seen <= reg_ack;
  end

endmodule
