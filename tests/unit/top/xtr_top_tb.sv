// Top-level smoke test
`timescale 1ns/1ps

module xtr_top_tb;

  parameter int NUM_CHANNELS = 6;

  localparam int N = NUM_CHANNELS;
  localparam logic [31:0] BLOCK_ID = 32'h5854_0100 + N;
  localparam logic [31:0] LOOP_AT_ZERO = 32'hA000_0000;

  logic                core_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                emu_step = 1'b0;
  logic                emu_stall;
  logic [64*N-1:0]     emu_drive;
  logic [64*N-1:0]     emu_sample = '0;
  logic                host_clk = 1'b0;
  logic                host_rst_n = 1'b0;
  logic                ingress_valid = 1'b0;
  logic [7:0]          ingress_ready;
  logic [127:0]        ingress_data = '0;
  logic [2:0]          ingress_chan = '0;
  logic                ingress_last = 1'b0;
  logic                egress_valid;
  logic                egress_ready = 1'b0;
  logic [127:0]        egress_data;
  logic [2:0]          egress_chan;
  logic                egress_last;
  logic                cfg_clk = 1'b0;
  logic                cfg_rst_n = 1'b0;
  logic                reg_req = 1'b0;
  logic                reg_ack;
  logic                reg_write = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic [31:0]         reg_rdata;
  logic [31:0]         scan_out;

  int errors = 0;

  always #0.588 core_clk = !core_clk;
  always #1.25 host_clk = !host_clk;
  always #5.0 cfg_clk = !cfg_clk;

  xtr #(.NUM_CHANNELS(N)) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .emu_step     (emu_step),
    .emu_stall    (emu_stall),
    .emu_drive    (emu_drive),
    .emu_sample   (emu_sample),
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data (ingress_data),
    .ingress_chan (ingress_chan),
    .ingress_last (ingress_last),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_chan  (egress_chan),
    .egress_last  (egress_last),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  function automatic logic [15:0] channel_reg(input int channel, input int offset);
    return 16'((channel + 1) * 4096 + offset);
  endfunction

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  // four-phase access on cfg_clk
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 200) begin
        $display("FAIL no acknowledge for address 0x%04h", addr);
        $finish;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (reg_ack);
    if (reg_rdata !== 32'd0) begin
      $display("FAIL reg_rdata is 0x%08h with reg_ack low", reg_rdata);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input string what, input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    check(what, value, expected);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    access(1'b0, addr, 32'd0, value);
  endtask

  // ports closed while core_clk is in reset
  task automatic check_core_reset_ports(input string when);
    if (emu_stall !== 1'b1) begin
      $display("FAIL %s: emu_stall is %b in reset", when, emu_stall);
      errors++;
    end
    if (emu_drive !== '0) begin
      $display("FAIL %s: emu_drive is not 0 in reset", when);
      errors++;
    end
    if (ingress_ready !== 8'd0 || egress_valid !== 1'b0) begin
      $display("FAIL %s: host port open in reset (ingress_ready %h, egress_valid %b)", when, ingress_ready, egress_valid);
      errors++;
    end
    if (scan_out !== 32'd0) begin
      $display("FAIL scan_out is not tied low");
      errors++;
    end
  endtask

  task automatic pulse_steps(input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge core_clk);
      emu_step <= 1'b1;
      @(posedge core_clk);
      emu_step <= 1'b0;
      repeat (2) @(posedge core_clk);
    end
  endtask

  // watchdog
  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] first;

    $display("top N=%0d: reset with steps arriving", N);
    repeat (4) @(posedge core_clk);
    emu_step <= 1'b1;
    repeat (8) @(posedge core_clk);
    check_core_reset_ports("power-up reset");
    if (reg_ack !== 1'b0) begin
      $display("FAIL reg_ack is %b in reset", reg_ack);
      errors++;
    end
    emu_step <= 1'b0;
    #40;
    core_rst_n <= 1'b1;
    host_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    if (emu_stall !== 1'b0) begin
      $display("FAIL emu_stall is %b with every channel idle", emu_stall);
      errors++;
    end

    $display("top N=%0d: global registers", N);
    expect_reg("ID", 16'h0000, BLOCK_ID);
    expect_reg("MAX_TXN", 16'h0001, 32'd256);
    expect_reg("STATUS", 16'h0002, 32'd0);
    expect_reg("DROP_COUNT", 16'h0003, 32'd0);
    expect_reg("PERF_CTRL", 16'h0006, 32'd0);
    expect_reg("unmapped global", 16'h0008, 32'd0);
    expect_reg("LATENCY 0", 16'h0020, 32'h0000_00FF);
    expect_reg("ACCESS_COUNT last", 16'(16'h0010 + N + 1), 32'd0);
    expect_reg("beyond requesters", 16'(16'h0010 + N + 2), 32'd0);
    if (N < 15) begin
      expect_reg("page past the channels", channel_reg(N, 2), 32'd0);
    end

    $display("top N=%0d: ring registers after reset", N);
    for (int c = 0; c < N; c++) begin
      expect_reg("CTRL", channel_reg(c, 0), 32'd0);
      expect_reg("QBASE", channel_reg(c, 2), 32'(512 * c));
      expect_reg("QSIZE", channel_reg(c, 3), 32'd256);
      expect_reg("RBASE", channel_reg(c, 4), 32'(512 * c + 256));
      expect_reg("RSIZE", channel_reg(c, 5), 32'd256);
      expect_reg("QHEAD", channel_reg(c, 6), 32'd0);
      expect_reg("QTAIL", channel_reg(c, 7), 32'd0);
      expect_reg("UNDERRUN", channel_reg(c, 10), 32'd0);
      expect_reg("unmapped channel", channel_reg(c, 12), 32'd0);
    end

    $display("top N=%0d: microcode write and read-back", N);
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < 4; k++) begin
        write_reg(channel_reg(c, 256 + 85 * k), 32'h1000_0000 * (k + 1) + 32'(c * 256 + k));
      end
    end
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < 4; k++) begin
        expect_reg("UCODE", channel_reg(c, 256 + 85 * k), 32'h1000_0000 * (k + 1) + 32'(c * 256 + k));
      end
    end

    $display("top N=%0d: refusals while channel 0 runs", N);
    write_reg(channel_reg(0, 256), LOOP_AT_ZERO);
    write_reg(channel_reg(0, 0), 32'd1);
    expect_reg("CTRL enabled", channel_reg(0, 0), 32'd1);
    write_reg(channel_reg(0, 341), 32'h1234_5678);
    read_reg(channel_reg(0, 1), value);
    check("STATUS refused after microcode write", value & 32'h11, 32'h11);
    expect_reg("UCODE unchanged", channel_reg(0, 341), 32'h2000_0001);
    expect_reg("UCODE read while running", channel_reg(0, 256), LOOP_AT_ZERO);
    write_reg(channel_reg(0, 2), 32'd100);
    expect_reg("QBASE unchanged while enabled", channel_reg(0, 2), 32'd0);
    write_reg(channel_reg(0, 0), 32'd0);
    read_reg(channel_reg(0, 1), value);
    check("STATUS refused cleared", value & 32'h10, 32'h00);

    $display("top N=%0d: ring sizes", N);
    write_reg(channel_reg(0, 3), 32'd100);
    expect_reg("QSIZE not a power of two", channel_reg(0, 3), 32'd256);
    write_reg(channel_reg(0, 3), 32'd128);
    expect_reg("QSIZE below MAX_TXN", channel_reg(0, 3), 32'd256);
    read_reg(channel_reg(0, 1), value);
    check("STATUS refused after size", value & 32'h10, 32'h10);
    write_reg(channel_reg(0, 3), 32'd512);
    expect_reg("QSIZE", channel_reg(0, 3), 32'd512);
    write_reg(channel_reg(0, 5), 32'd2048);
    expect_reg("RSIZE too large", channel_reg(0, 5), 32'd256);
    write_reg(channel_reg(0, 5), 32'd32);
    expect_reg("RSIZE", channel_reg(0, 5), 32'd32);
    write_reg(channel_reg(0, 2), 32'h0000_1F00);
    expect_reg("QBASE", channel_reg(0, 2), 32'h0000_0F00);
    write_reg(16'h0001, 32'd512);
    expect_reg("MAX_TXN above the smallest ring", 16'h0001, 32'd256);
    write_reg(16'h0001, 32'd128);
    expect_reg("MAX_TXN", 16'h0001, 32'd128);
    write_reg(16'h0001, 32'd2048);
    expect_reg("MAX_TXN out of range", 16'h0001, 32'd128);
    write_reg(16'h0001, 32'd256);
    expect_reg("MAX_TXN restored", 16'h0001, 32'd256);

    $display("top N=%0d: steps and counters", N);
    write_reg(16'h0005, 32'd0);
    write_reg(16'h0004, 32'd0);
    pulse_steps(3);
    expect_reg("STEP_COUNT", 16'h0004, 32'd3);
    write_reg(16'h0004, 32'd7);
    expect_reg("STEP_COUNT cleared", 16'h0004, 32'd0);
    expect_reg("STALL_COUNT", 16'h0005, 32'd0);
    write_reg(16'h0006, 32'd1);
    read_reg(16'h0007, first);
    read_reg(16'h0007, value);
    if (value <= first) begin
      $display("FAIL CYCLE_COUNT does not count: 0x%08h then 0x%08h", first, value);
      errors++;
    end
    write_reg(16'h0006, 32'd2);
    read_reg(16'h0007, first);
    expect_reg("CYCLE_COUNT held", 16'h0007, first);

    $display("top N=%0d: core_clk reset alone", N);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    emu_step <= 1'b1;
    #20;
    check_core_reset_ports("core reset");
    emu_step <= 1'b0;
    core_rst_n <= 1'b1;
    expect_reg("QSIZE after core reset", channel_reg(0, 3), 32'd256);
    expect_reg("MAX_TXN after core reset", 16'h0001, 32'd256);
    expect_reg("STEP_COUNT after core reset", 16'h0004, 32'd0);
    expect_reg("UCODE kept over core reset", channel_reg(N - 1, 256 + 85), 32'h2000_0000 + 32'((N - 1) * 256 + 1));

    $display("top N=%0d: register access held over a core_clk reset", N);
    fork
      begin
        expect_reg("ID across core reset", 16'h0000, BLOCK_ID);
      end
      begin
        @(posedge cfg_clk);
        core_rst_n <= 1'b0;
        #30;
        if (reg_ack !== 1'b0) begin
          $display("FAIL reg_ack rose during core reset");
          errors++;
        end
        core_rst_n <= 1'b1;
      end
    join

    $display("top N=%0d: cfg_clk reset alone", N);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (2) @(posedge cfg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
      $display("FAIL register port not idle in cfg reset");
      errors++;
    end
    #40;
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    expect_reg("ID in the first cycle after cfg reset", 16'h0000, BLOCK_ID);

    if (errors == 0) begin
      $display("PASS top N=%0d", N);
    end else begin
      $display("FAIL top N=%0d: %0d errors", N, errors);
    end
    $finish;
  end

endmodule
