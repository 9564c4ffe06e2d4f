`timescale 1ps / 1ps
// Register block testbench
module xtr_regs_tb;
  import xtr_pkg::*;

  localparam int N = 4;
  localparam int CORE_HALF = 588;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int CFG_HALF = 5000;
  localparam int CFG_PERIOD = 2 * CFG_HALF;

  // Both clocks meet the same phase again every 1.47 us (147 cfg and 1,250 core cycles), so
  // every trial starts at that period and sees the same phase of both clocks.
  localparam longint TRIAL_PS = 1_470_000;
  localparam longint FIRST_TRIAL = 100_000;
  localparam longint REQUEST_AT = 300_000;
  localparam longint COUNT_AT = 800_000;

  localparam logic [15:0] CTRL_ADDR = 16'h1000;
  localparam logic [31:0] CTRL_RESTART = 32'h0000_0002;
  localparam logic [15:0] UCODE_ADDR = 16'h112A;
  localparam logic [31:0] UCODE_WORD = 32'hC0DE_0A5A;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   phase_ps = 0;

  initial begin
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps);
    forever #CORE_HALF core_clk = !core_clk;
  end

  initial begin
    forever #CFG_HALF cfg_clk = !cfg_clk;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst;
  logic host_rst;
  logic cfg_rst;
  logic host_rst_at_core;
  logic core_rst_at_host;
  logic cfg_rst_at_core;
  logic core_rst_at_cfg;
  logic core_rst_cfg;
  logic regs_core_rst;

  xtr_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (1'b0),
    .host_rst_n      (1'b0),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (1'b0),
    .core_rst        (core_rst),
    .host_rst        (host_rst),
    .cfg_rst         (cfg_rst),
    .host_rst_at_core(host_rst_at_core),
    .core_rst_at_host(core_rst_at_host),
    .cfg_rst_at_core (cfg_rst_at_core),
    .core_rst_at_cfg (core_rst_at_cfg),
    .core_rst_cfg    (core_rst_cfg)
  );

  xtr_reset_copy u_regs_reset (
    .clk   (core_clk),
    .rst_in(core_rst),
    .rst   (regs_core_rst)
  );

  // unit under test
  logic                 reg_req = 1'b0;
  logic                 reg_ack;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic [31:0]          reg_rdata;
  logic [N-1:0]         enable;
  logic [N-1:0]         restart;
  logic [N*12-1:0]      qbase;
  logic [N*12-1:0]      rbase;
  logic [N*11-1:0]      qsize;
  logic [N*11-1:0]      rsize;
  logic [10:0]          max_txn;
  logic [N-1:0]         ucode_req;
  logic                 ucode_write;
  logic [7:0]           ucode_addr;
  logic [31:0]          ucode_wdata;
  logic [N-1:0]         ucode_ack;
  logic [N-1:0]         ucode_pending;

  xtr_regs #(.NUM_CHANNELS(N)) dut (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_rst_at_cfg(core_rst_at_cfg),
    .core_rst_cfg   (core_rst_cfg),
    .core_clk       (core_clk),
    .core_rst       (regs_core_rst),
    .cfg_rst_at_core(cfg_rst_at_core),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .enable         (enable),
    .restart        (restart),
    .qbase          (qbase),
    .rbase          (rbase),
    .qsize          (qsize),
    .rsize          (rsize),
    .max_txn        (max_txn),
    .running        ('0),
    .halted         ('0),
    .illegal        ('0),
    .stall_flag     ('0),
    .exec_pc        ('0),
    .underrun_event ('0),
    .overrun_event  ('0),
    .q_tail_pub     ('0),
    .q_head_pub     ('0),
    .r_tail_pub     ('0),
    .r_head_pub     ('0),
    .ucode_req      (ucode_req),
    .ucode_write    (ucode_write),
    .ucode_addr     (ucode_addr),
    .ucode_wdata    (ucode_wdata),
    .ucode_ack      (ucode_ack),
    .ucode_rdata    ('0),
    .drop_event     (1'b0),
    .step_event     (1'b0),
    .stall_event    (1'b0),
    .xbar_req_valid ('0),
    .xbar_req_write ('0),
    .xbar_req_tag   ('0),
    .xbar_rsp_valid ('0),
    .xbar_rsp_write ('0),
    .xbar_rsp_tag   ('0)
  );

  // answer microcode accesses two cycles after the request, as a channel window does
  always_ff @(posedge core_clk) begin
    if (regs_core_rst) begin
      ucode_pending <= '0;
      ucode_ack <= '0;
    end else begin
      ucode_pending <= ucode_req;
      ucode_ack <= ucode_pending;
    end
  end

  // test state
  int     errors = 0;
  int     doubles = 0;
  bit     use_ucode = 1'b0;
  int     writes = 0;
  bit     ack_must_be_low = 1'b0;
  longint mark_tick = 0;
  bit     tracing = 1'b0;
  string  trace [$];

  int     max_errors = 20;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // count the effects of the write on the core side
  always @(posedge core_clk) begin
    if (use_ucode) begin
      if (ucode_req[0] && ucode_write) begin
        writes++;
        if (ucode_addr != UCODE_ADDR[7:0] || ucode_wdata != UCODE_WORD) begin
          fail($sformatf("microcode write to %02h with %08h", ucode_addr, ucode_wdata));
        end
      end
      if (|ucode_req[N-1:1]) begin
        fail("microcode request to another channel");
      end
    end else begin
      if (restart[0]) begin
        writes++;
      end
      if (enable != '0 || restart[N-1:1] != '0) begin
        fail("control write reached the wrong bits");
      end
    end
  end

  // drop the request once answered, and at once when the port is reset; the core_held test
  // drops it itself
  bit auto_drop = 1'b1;

  always @(negedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n || (auto_drop && reg_ack)) begin
      reg_req <= 1'b0;
    end
  end

  // hold reg_ack low from the first cfg edge of a reset until the next request
  always @(posedge cfg_clk) begin
    if (ack_must_be_low && reg_ack) begin
      fail("reg_ack high after a reset without a new request");
    end
  end

  // record the handshake for the trace
  function automatic longint core_edges(input longint tick);
    return (tick - phase_ps - CORE_HALF + 64 * CORE_PERIOD) / CORE_PERIOD;
  endfunction

  task automatic note(input string what);
    if (tracing && $time < mark_tick + COUNT_AT - REQUEST_AT) begin
      trace.push_back($sformatf("    %8.3f ns  core edge %3d  %s", real'($time - mark_tick) / 1000.0,
                                core_edges($time) - core_edges(mark_tick), what));
    end
  endtask

  always @(cfg_rst_n) note($sformatf("cfg_rst_n %0b", cfg_rst_n));
  always @(cfg_rst) note($sformatf("cfg_rst %0b", cfg_rst));
  always @(reg_req) note($sformatf("reg_req %0b", reg_req));
  always @(reg_ack) note($sformatf("reg_ack %0b", reg_ack));
  always @(dut.u_port.request_level) note($sformatf("u_port.request_level %0b", dut.u_port.request_level));
  always @(dut.u_bridge.request_at_core) note($sformatf("u_bridge.request_at_core %0b", dut.u_bridge.request_at_core));
  always @(cfg_rst_at_core) note($sformatf("cfg_rst_at_core %0b", cfg_rst_at_core));
  always @(core_rst_n) note($sformatf("core_rst_n %0b", core_rst_n));
  always @(core_rst_at_cfg) note($sformatf("core_rst_at_cfg %0b", core_rst_at_cfg));
  always @(dut.u_bridge.done_level) note($sformatf("u_bridge.done_level %0b", dut.u_bridge.done_level));
  always @(dut.u_port.done_at_cfg) note($sformatf("u_port.done_at_cfg %0b", dut.u_port.done_at_cfg));

  always @(posedge core_clk) begin
    if (dut.u_bridge.start) begin
      note("u_bridge.start taken: busy set, command captured");
    end
    if (dut.u_file.write_accept) begin
      note("u_file.write_accept taken");
    end
    if (dut.u_file.command_done) begin
      note("u_file.command_done taken");
    end
  end

  // wait for an absolute time
  task automatic wait_until(input longint tick);
    if (tick < $time) begin
      fail($sformatf("schedule overrun, %0d ps late", $time - tick));
    end else begin
      #(tick - $time);
    end
  endtask

  // time the answer
  longint ack_rise_tick = -1;
  longint ack_fall_tick = -1;

  longint ack_last_rise_tick = -1;
  bit     ack_rose_in_reset;

  always @(posedge reg_ack) begin
    if (ack_rise_tick < 0) begin
      ack_rise_tick = $time;
    end
    ack_last_rise_tick = $time;
    if (!core_rst_n) begin
      ack_rose_in_reset = 1'b1;
    end
  end

  always @(negedge reg_ack) begin
    if (ack_fall_tick < 0) begin
      ack_fall_tick = $time;
    end
  end

  // Run one write from reset. A negative delay runs it without a cfg reset; otherwise cfg_rst_n
  // falls that long after reg_req rises and the master drops reg_req with it.
  task automatic trial(input longint start_tick, input int delay_ps, input int reset_ps,
                       input bit inject_double, output int count, output longint ack_rise,
                       output longint ack_fall);
    longint request_tick;
    longint fall_tick;
    int     writes_before;

    wait_until(start_tick);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ack_must_be_low = 1'b0;
    #100_000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // raise the write at a falling cfg edge
    wait_until(start_tick + REQUEST_AT);
    request_tick = $time;
    mark_tick = request_tick;
    trace = {};
    writes = 0;
    ack_rise_tick = -1;
    ack_fall_tick = -1;
    reg_write = 1'b1;
    reg_addr = use_ucode ? UCODE_ADDR : CTRL_ADDR;
    reg_wdata = use_ucode ? UCODE_WORD : CTRL_RESTART;
    reg_req = 1'b1;

    // cut the access with a cfg reset
    if (delay_ps >= 0) begin
      wait_until(request_tick + delay_ps);
      cfg_rst_n = 1'b0;
      fall_tick = $time;
      @(posedge cfg_clk);
      #1;
      ack_must_be_low = 1'b1;
      wait_until(fall_tick + reset_ps);
      cfg_rst_n = 1'b1;
    end

    // Hold done_level low for three core cycles after the answer, which makes the bridge start
    // the same access again. This is the bad input that the count must catch.
    if (inject_double) begin
      wait (dut.u_bridge.done_level);
      @(posedge core_clk);
      force dut.u_bridge.done_level = 1'b0;
      repeat (3) @(posedge core_clk);
      release dut.u_bridge.done_level;
    end

    wait_until(start_tick + COUNT_AT);
    count = writes;
    ack_rise = ack_rise_tick < 0 ? -1 : ack_rise_tick - request_tick;
    ack_fall = ack_fall_tick < 0 ? -1 : ack_fall_tick - request_tick;
    if (reg_req) begin
      fail("write left without an answer");
    end

    // the next write must be answered and take effect once
    ack_must_be_low = 1'b0;
    writes_before = writes;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack);
        wait (!reg_ack);
      end
      begin
        #(60 * CFG_PERIOD);
        fail("next write not answered");
      end
    join_any
    disable fork;
    if (writes - writes_before != 1) begin
      fail($sformatf("next write took effect %0d times", writes - writes_before));
    end
  endtask

  // report a run of trials with one outcome
  task automatic report_range(input int first_ps, input int last_ps, input int count,
                              input int trials);
    string plural;
    string mark;

    plural = (count == 1) ? "" : "s";
    mark = (count > 1) ? ", written more than once" : "";
    $display("  cfg_rst_n falls %7.3f to %7.3f ns after reg_req: %0d write%s (%0d trials)%s",
             real'(first_ps) / 1000.0, real'(last_ps) / 1000.0, count, plural, trials, mark);
  endtask

  // MAX_TXN accesses cut by a core reset
  localparam logic [15:0] MAX_TXN_ADDR = 16'h0001;
  localparam logic [31:0] MAX_TXN_BEFORE = 32'd128;
  localparam logic [31:0] MAX_TXN_WRITTEN = 32'd64;
  localparam logic [31:0] MAX_TXN_RESET = 32'd256;
  localparam longint SETUP_AT = 160_000;
  localparam longint READBACK_AT = 700_000;

  longint      core_fall_tick = -1;
  longint      core_rise_tick = -1;
  logic [31:0] answer_rdata;
  longint      answer_tick;

  // run one access through the handshake, starting at a falling cfg edge
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    answer_rdata = 'x;
    fork
      begin
        wait (reg_ack);
        @(negedge cfg_clk);
        answer_rdata = reg_rdata;
        wait (!reg_ack);
      end
      begin
        #(60 * CFG_PERIOD);
        fail($sformatf("access to %04h not answered", addr));
      end
    join_any
    disable fork;
    rdata = answer_rdata;
  endtask

  // Power up, set MAX_TXN to 128, then cut a write of 64 or a read of MAX_TXN with a core_rst_n
  // pulse that falls fall_ps after reg_req rises. The outcome names the acknowledge that the
  // master took: 0 before the reset, 1 after it, 2 any reg_ack rise while core_rst_n was low,
  // 3 none.
  task automatic core_cut(input longint start_tick, input bit write, input int fall_ps,
                          input int length_ps, output int outcome, output longint ack_rise,
                          output logic [31:0] rdata, output logic [31:0] readback);
    longint      request_tick;
    logic [31:0] setup_rdata;

    wait_until(start_tick);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100_000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // known value before the cut access
    wait_until(start_tick + SETUP_AT);
    access(1'b1, MAX_TXN_ADDR, MAX_TXN_BEFORE, setup_rdata);

    // Raise the access 3 ns after a rising cfg edge. The core side then answers about 24 ns
    // later, and cfg_clk first samples that answer after a reset falling at 25.8 ns.
    wait_until(start_tick + REQUEST_AT + CFG_HALF + 3_000);
    request_tick = $time;
    mark_tick = request_tick;
    trace = {};
    ack_rise_tick = -1;
    ack_fall_tick = -1;
    core_fall_tick = request_tick + fall_ps;
    core_rise_tick = core_fall_tick + length_ps;
    reg_write = write;
    reg_addr = MAX_TXN_ADDR;
    reg_wdata = MAX_TXN_WRITTEN;
    reg_req = 1'b1;
    answer_rdata = 'x;
    answer_tick = -1;
    ack_rose_in_reset = 1'b0;
    fork
      begin
        wait_until(core_fall_tick);
        core_rst_n = 1'b0;
        wait_until(core_rise_tick);
        core_rst_n = 1'b1;
      end
      begin
        fork
          begin
            @(negedge cfg_clk iff reg_ack);
            answer_tick = ack_last_rise_tick;
            answer_rdata = reg_rdata;
          end
          wait_until(start_tick + READBACK_AT - CFG_PERIOD);
        join_any
        disable fork;
      end
    join
    rdata = answer_rdata;

    // read back once the port is quiet
    wait_until(start_tick + READBACK_AT);
    if (reg_req || reg_ack) begin
      fail("cut access left without an answer");
    end
    access(1'b0, MAX_TXN_ADDR, '0, readback);
    ack_rise = answer_tick - request_tick;
    if (ack_rose_in_reset) begin
      outcome = 2;
    end else if (answer_tick < 0) begin
      outcome = 3;
    end else if (answer_tick < core_fall_tick) begin
      outcome = 0;
    end else begin
      outcome = 1;
    end
  endtask

  function automatic string access_name(input bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string outcome_name(input int outcome);
    string name;
    case (outcome)
      0: name = "before the reset";
      1: name = "after the reset";
      2: name = "while core_rst_n was low";
      default: name = "never";
    endcase
    return name;
  endfunction

  // check the outcome of one cut access
  // An acknowledge that the core reset withdraws before the master takes it does not count, and
  // the access is then performed again after the reset.
  task automatic check_cut(input bit write, input int fall_ps, input int outcome,
                           input logic [31:0] rdata, input logic [31:0] readback);
    string what;
    string when;
    bit    after;
    what = $sformatf("%s cut %0.3f ns after reg_req", access_name(write), real'(fall_ps) / 1000.0);
    after = outcome == 1;
    when = after ? "after" : "before";
    if (outcome == 2) begin
      fail($sformatf("%s: reg_ack rose while core_rst_n was low", what));
    end else if (outcome == 3) begin
      fail($sformatf("%s: never answered", what));
    end else if (write && readback != (after ? MAX_TXN_WRITTEN : MAX_TXN_RESET)) begin
      fail($sformatf("%s: answered %s the reset, MAX_TXN reads %0d, %0d expected", what, when,
                     readback, after ? MAX_TXN_WRITTEN : MAX_TXN_RESET));
    end else if (!write && rdata != (after ? MAX_TXN_RESET : MAX_TXN_BEFORE)) begin
      fail($sformatf("%s: answered %s the reset with %0d, %0d expected", what, when, rdata,
                     after ? MAX_TXN_RESET : MAX_TXN_BEFORE));
    end
  endtask

  // a write of 64 with core_rst_n low from 25.8 to 46.7 ns after reg_req
  task automatic test_core_cut();
    int          outcome;
    longint      ack_rise;
    logic [31:0] rdata;
    logic [31:0] readback;

    $display("regs: MAX_TXN write of %0d cut by core_rst_n 25.8 to 46.7 ns after reg_req, core_clk %0d ps after cfg_clk",
             MAX_TXN_WRITTEN, phase_ps);
    tracing = 1'b1;
    core_cut(FIRST_TRIAL, 1'b1, 25_801, 20_900, outcome, ack_rise, rdata, readback);
    tracing = 1'b0;
    $display("  reg_ack %0.3f ns after reg_req, MAX_TXN then reads %0d", real'(ack_rise) / 1000.0,
             readback);
    foreach (trace[k]) begin
      $display("%s", trace[k]);
    end
    if (outcome != 1) begin
      fail("the write was not answered after the reset");
    end
    check_cut(1'b1, 25_801, outcome, rdata, readback);
  endtask

  // Move the same pulse across a write and a read, a third of a cfg cycle at a time.
  task automatic test_core_sweep();
    longint      start_tick;
    int          outcome;
    longint      ack_rise;
    logic [31:0] rdata;
    logic [31:0] readback;
    int          tally [4];
    int          errors_before;

    $display("regs: core_rst_n pulses of 20.9 ns across a MAX_TXN write and read, core_clk %0d ps after cfg_clk",
             phase_ps);
    start_tick = FIRST_TRIAL;
    for (int write = 1; write >= 0; write--) begin
      tally = '{0, 0, 0, 0};
      for (int k = 0; k < 48; k++) begin
        int fall_ps;
        fall_ps = 1 + k * 3334;
        errors_before = errors;
        tracing = 1'b1;
        core_cut(start_tick, write[0], fall_ps, 20_900, outcome, ack_rise, rdata, readback);
        tracing = 1'b0;
        start_tick += TRIAL_PS;
        check_cut(write[0], fall_ps, outcome, rdata, readback);
        tally[outcome]++;
        $display("    %s, core_rst_n falls %7.3f ns after reg_req: reg_ack at %7.3f ns, %s, read %0d, MAX_TXN %0d",
                 access_name(write[0]), real'(fall_ps) / 1000.0, real'(ack_rise) / 1000.0,
                 outcome_name(outcome), rdata, readback);
        if (errors > errors_before && errors_before == 0) begin
          foreach (trace[j]) begin
            $display("%s", trace[j]);
          end
        end
      end
      $display("  %s: acknowledged before the reset in %0d trials, after it in %0d, reg_ack rose in the reset in %0d, never in %0d",
               access_name(write[0]), tally[0], tally[1], tally[2], tally[3]);
    end
  endtask

  // A register master that holds reg_req for 1 to 4 cfg cycles after it has seen reg_ack high at
  // a cfg_clk edge, with a core_rst_n pulse of 20.9 ns falling in that time, then raises its next
  // access, a read of ID, in the next cfg cycle. The access that was acknowledged before the reset
  // must not be performed again: MAX_TXN reads its reset value afterwards, the read of ID returns
  // ID, and reg_ack rises once for each request, only while reg_req is high.
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h5854_0100 + N;

  int          held_acks;
  bit          held_watch = 1'b0;
  bit          held_cut;
  bit          held_fell;
  logic [31:0] held_rdata;

  always @(posedge reg_ack) begin
    if (held_watch) begin
      held_acks++;
      if (!reg_req) begin
        fail("reg_ack rose while reg_req was low");
      end
      if (held_acks > 1) begin
        fail("reg_ack rose a second time for one request");
      end
    end
  end

  always @(posedge reg_req) begin
    held_acks = 0;
  end

  task automatic core_held(input longint start_tick, input bit write, input int hold,
                           input int fall_ps, output logic [31:0] first_rdata,
                           output logic [31:0] id_rdata, output logic [31:0] readback,
                           output bit cut_before_seen);
    logic [31:0] setup_rdata;
    longint      seen_tick;

    wait_until(start_tick);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100_000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    wait_until(start_tick + SETUP_AT);
    access(1'b1, MAX_TXN_ADDR, MAX_TXN_BEFORE, setup_rdata);

    // the held access
    wait_until(start_tick + REQUEST_AT);
    mark_tick = $time;
    trace = {};
    auto_drop = 1'b0;
    held_watch = 1'b1;
    ack_rose_in_reset = 1'b0;
    held_cut = 1'b0;
    held_fell = 1'b0;
    held_rdata = 'x;
    id_rdata = 'x;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = MAX_TXN_ADDR;
    reg_wdata = MAX_TXN_WRITTEN;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack);
        // the first rising cfg edge that sees reg_ack high
        @(posedge cfg_clk);
        seen_tick = $time;
        if (!reg_ack) begin
          held_cut = 1'b1;
        end
        held_rdata = reg_rdata;
        fork
          begin
            #(fall_ps);
            core_rst_n = 1'b0;
            held_fell = 1'b1;
            #20_900;
            core_rst_n = 1'b1;
          end
          begin
            repeat (hold) @(posedge cfg_clk);
            @(negedge cfg_clk);
            if (!held_fell) begin
              fail("the reset did not fall while reg_req was held");
            end
            reg_req = 1'b0;
          end
        join
      end
      begin
        #(60 * CFG_PERIOD);
        fail("held access not answered");
      end
    join_any
    disable fork;
    auto_drop = 1'b1;
    cut_before_seen = held_cut;
    first_rdata = held_rdata;

    // the next access at once: a read of ID
    access(1'b0, ID_ADDR, '0, id_rdata);
    held_watch = 1'b0;

    // read back once the port is quiet
    wait_until(start_tick + READBACK_AT);
    if (reg_req || reg_ack) begin
      fail("read of ID left without an answer");
    end
    access(1'b0, MAX_TXN_ADDR, '0, readback);
  endtask

  task automatic test_core_held();
    longint      start_tick;
    logic [31:0] first_rdata;
    logic [31:0] id_rdata;
    logic [31:0] readback;
    bit          cut_before_seen;
    int          errors_before;
    int          failed_trials;

    $display("regs: core_rst_n pulses of 20.9 ns while the master holds reg_req 1 to 4 cfg cycles after reg_ack, then a read of ID, core_clk %0d ps after cfg_clk",
             phase_ps);
    start_tick = FIRST_TRIAL;
    failed_trials = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int hold = 1; hold <= 4; hold++) begin
        for (int k = 0; k < 4; k++) begin
          int fall_ps;
          fall_ps = 5_901 + k * hold * 2_500;
          errors_before = errors;
          tracing = 1'b1;
          core_held(start_tick, write[0], hold, fall_ps, first_rdata, id_rdata, readback,
                    cut_before_seen);
          tracing = 1'b0;
          start_tick += TRIAL_PS;
          if (cut_before_seen) begin
            fail("the reset cut reg_ack before the master saw it");
          end
          if (ack_rose_in_reset) begin
            fail("reg_ack rose while core_rst_n was low");
          end
          if (!write[0] && first_rdata != MAX_TXN_BEFORE) begin
            fail($sformatf("read of MAX_TXN answered with %0d, %0d expected", first_rdata,
                           MAX_TXN_BEFORE));
          end
          if (id_rdata != ID_VALUE) begin
            fail($sformatf("read of ID answered with %08h, %08h expected", id_rdata, ID_VALUE));
          end
          if (readback != MAX_TXN_RESET) begin
            fail($sformatf("MAX_TXN reads %0d after the reset, %0d expected", readback,
                           MAX_TXN_RESET));
          end
          $display("    %s held %0d cycles, core_rst_n falls %6.3f ns after the edge that saw reg_ack: ID read %08h, MAX_TXN %0d%s",
                   access_name(write[0]), hold, real'(fall_ps) / 1000.0, id_rdata, readback,
                   errors > errors_before ? "  FAIL" : "");
          if (errors > errors_before) begin
            failed_trials++;
            if (failed_trials == 1) begin
              foreach (trace[j]) begin
                $display("%s", trace[j]);
              end
            end
          end
        end
      end
    end
    $display("  %0d of 32 trials failed", failed_trials);
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    string  access = "restart";
    string  test_name;
    string  kind;
    int     step_ps = 146;
    int     span_ps = 150_000;
    int     reset_ps = 40_000;
    int     trace_ps = -1;
    bit     inject_double;
    bit     sweep;
    int     count;
    longint ack_rise;
    longint ack_fall;
    longint start_tick;
    int     trials;
    int     tally [3];
    int     range_first;
    int     range_last;
    int     range_count;
    int     range_trials;
    bit     traced;

    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("max_errors=%d", max_errors));

    // core reset tests
    if ($value$plusargs("test=%s", test_name)) begin
      if (test_name == "core_cut") begin
        test_core_cut();
      end else if (test_name == "core_sweep") begin
        test_core_sweep();
      end else if (test_name == "core_held") begin
        test_core_held();
      end else begin
        fail($sformatf("unknown test %s", test_name));
      end
      $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
      $finish;
      disable main;
    end

    void'($value$plusargs("access=%s", access));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("span_ps=%d", span_ps));
    void'($value$plusargs("reset_ps=%d", reset_ps));
    void'($value$plusargs("trace_ps=%d", trace_ps));
    inject_double = $test$plusargs("inject_double");
    sweep = !$test$plusargs("no_sweep");
    use_ucode = (access == "ucode");
    if (access != "ucode" && access != "restart") begin
      fail($sformatf("unknown access %s", access));
    end

    // Clock edges fall on even picoseconds and the reset on odd ones, so that no reset edge
    // meets a clock edge in the same time step.
    if (phase_ps % 2 != 0 || step_ps % 2 != 0 || reset_ps % 2 != 0 || reset_ps < 2 * CFG_PERIOD) begin
      fail("phase, step and reset length must be even, and the reset at least two cfg cycles");
    end

    kind = use_ucode ? "microcode" : "CTRL restart";
    $display("regs: %s write, core_clk %0d ps after cfg_clk, cfg_rst_n low for %0d ns", kind,
             phase_ps, reset_ps / 1000);

    // run the write without a reset
    start_tick = FIRST_TRIAL;
    tracing = 1'b1;
    trial(start_tick, -1, reset_ps, inject_double, count, ack_rise, ack_fall);
    tracing = 1'b0;
    $display("  without a reset: writes %0d, reg_ack %0.3f to %0.3f ns after reg_req", count,
             real'(ack_rise) / 1000.0, real'(ack_fall) / 1000.0);
    foreach (trace[k]) begin
      $display("%s", trace[k]);
    end
    if (count != 1) begin
      fail($sformatf("write without a reset took effect %0d times", count));
    end
    if (ack_fall < 0 || span_ps < ack_fall + 3 * CFG_PERIOD) begin
      fail("the sweep does not reach three cfg cycles past the answer");
    end

    // move the reset through every cycle of the write
    tally = '{0, 0, 0};
    trials = 0;
    traced = 1'b0;
    range_trials = 0;
    for (int delay = 1; sweep && delay <= span_ps; delay += step_ps) begin
      start_tick += TRIAL_PS;
      tracing = !traced || (trace_ps >= 0 && delay >= trace_ps && delay < trace_ps + step_ps);
      trial(start_tick, delay, reset_ps, 1'b0, count, ack_rise, ack_fall);
      tracing = 1'b0;
      if (trace_ps >= 0 && delay >= trace_ps && delay < trace_ps + step_ps) begin
        $display("  trace of the trial with cfg_rst_n falling %0.3f ns after reg_req: %0d writes",
                 real'(delay) / 1000.0, count);
        foreach (trace[k]) begin
          $display("%s", trace[k]);
        end
      end
      trials++;
      if (trials % 200 == 0) begin
        $display("  trial %0d of %0d", trials, (span_ps - 1) / step_ps + 1);
      end
      tally[count > 2 ? 2 : count]++;

      if (range_trials > 0 && count != range_count) begin
        report_range(range_first, range_last, range_count, range_trials);
        range_trials = 0;
      end
      if (range_trials == 0) begin
        range_first = delay;
        range_count = count;
      end
      range_last = delay;
      range_trials++;

      if (count > 1) begin
        doubles++;
        if (!traced) begin
          traced = 1'b1;
          $display("  first trial written more than once: cfg_rst_n falls %0.3f ns after reg_req",
                   real'(delay) / 1000.0);
          foreach (trace[k]) begin
            $display("%s", trace[k]);
          end
        end
      end
    end
    if (range_trials > 0) begin
      report_range(range_first, range_last, range_count, range_trials);
    end

    if (sweep) begin
      $display("  %0d trials, every %0d ps: %0d with no write, %0d with one, %0d with two or more",
               trials, step_ps, tally[0], tally[1], tally[2]);
    end
    if (doubles > 0) begin
      $display("ERROR: %0d trials wrote more than once, where an access cut by a reset may take effect once or not at all",
               doubles);
    end
    if (errors == 0 && doubles == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
