// Channel unit testbench
`timescale 1ns / 1ps

module chan_tb;
  import xtr_pkg::*;

  localparam int CHANNEL = 2;
  localparam logic [63:0] SAMPLE_BASE = 64'h0000_5A00_0000_0000;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_mode = 1'b0;

  always #0.588 clk = ~clk;

  // channel ports
  logic             enable = 1'b0;
  logic             restart = 1'b0;
  logic             running;
  logic             halted;
  logic             illegal;
  logic             stall_flag;
  logic [7:0]       exec_pc;
  logic             underrun_event;
  logic             overrun_event;
  logic [11:0]      qbase = 12'(512 * CHANNEL);
  logic [11:0]      rbase = 12'(512 * CHANNEL + 256);
  logic [10:0]      qsize = 11'd256;
  logic [10:0]      rsize = 11'd256;
  logic [15:0]      q_tail_pub = '0;
  logic [15:0]      q_head_pub;
  logic [15:0]      r_tail_pub;
  logic [15:0]      r_head_pub = '0;
  logic [15:0]      q_read_pos;
  logic             ucode_req = 1'b0;
  logic             ucode_write = 1'b0;
  logic [7:0]       ucode_addr = '0;
  logic [31:0]      ucode_wdata = '0;
  logic             ucode_ack;
  logic [31:0]      ucode_rdata;
  logic             step = 1'b0;
  logic [63:0]      drive;
  logic [63:0]      sample;
  logic             xbar_req_valid;
  logic             xbar_req_write;
  logic [11:0]      xbar_req_addr;
  logic [63:0]      xbar_req_wdata;
  logic [TAG_W-1:0] xbar_req_tag;
  logic             xbar_credit = 1'b0;
  logic             xbar_rsp_valid = 1'b0;
  logic             xbar_rsp_write = 1'b0;
  logic [TAG_W-1:0] xbar_rsp_tag = '0;
  logic [63:0]      xbar_rsp_rdata = '0;

  xtr_chan #(
    .CHANNEL(CHANNEL)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .enable        (enable),
    .restart       (restart),
    .running       (running),
    .halted        (halted),
    .illegal       (illegal),
    .stall_flag    (stall_flag),
    .exec_pc       (exec_pc),
    .underrun_event(underrun_event),
    .overrun_event (overrun_event),
    .qbase         (qbase),
    .rbase         (rbase),
    .qsize         (qsize),
    .rsize         (rsize),
    .q_tail_pub    (q_tail_pub),
    .q_head_pub    (q_head_pub),
    .r_tail_pub    (r_tail_pub),
    .r_head_pub    (r_head_pub),
    .q_read_pos    (q_read_pos),
    .ucode_req     (ucode_req),
    .ucode_write   (ucode_write),
    .ucode_addr    (ucode_addr),
    .ucode_wdata   (ucode_wdata),
    .ucode_ack     (ucode_ack),
    .ucode_rdata   (ucode_rdata),
    .step          (step),
    .drive         (drive),
    .sample        (sample),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_write(xbar_req_write),
    .xbar_req_addr (xbar_req_addr),
    .xbar_req_wdata(xbar_req_wdata),
    .xbar_req_tag  (xbar_req_tag),
    .xbar_credit   (xbar_credit),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_write(xbar_rsp_write),
    .xbar_rsp_tag  (xbar_rsp_tag),
    .xbar_rsp_rdata(xbar_rsp_rdata)
  );

  int cycle = 0;
  int errors = 0;
  int seed = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transaction memory and crossbar model
  //
  // Every request returns after a fixed 6 cycles from the port's request register
  // plus an optional random extra delay. Requests to one bank stay in order, and
  // different banks may return out of order. Credits come back a few cycles after
  // each request.

  logic [63:0] memory [4096];

  typedef struct {
    int          due;
    int          serial;
    bit          write;
    logic [11:0] addr;
    logic [63:0] wdata;
    logic [4:0]  tag;
  } request_t;

  request_t pending[$];
  int       credit_due[$];
  int       bank_due[16];
  int       extra_max = 0;
  int       credit_extra = 0;
  int       serial = 0;
  int       slow_serial[$];
  int       slow_cycles = 0;
  int       request_cycles[$];
  int       reorders = 0;
  int       latest_serial = -1;

  function automatic int bank(input logic [11:0] addr);
    return int'(addr[3:0] + addr[11:8]) % 16;
  endfunction

  function automatic bit is_slow(input int number);
    foreach (slow_serial[i]) begin
      if (slow_serial[i] == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    request_t request;
    int       best;
    int       due;

    xbar_rsp_valid <= 1'b0;
    xbar_credit <= 1'b0;
    if (rst) begin
      pending.delete();
      credit_due.delete();
      for (int b = 0; b < 16; b++) begin
        bank_due[b] = 0;
      end
    end else begin
      // accept a request from the port's request register
      if (xbar_req_valid) begin
        request_cycles.push_back(cycle);
        due = cycle + 4 + (extra_max > 0 ? $urandom_range(extra_max) : 0);
        if (is_slow(serial)) begin
          due += slow_cycles;
        end
        if (due <= bank_due[bank(xbar_req_addr)]) begin
          due = bank_due[bank(xbar_req_addr)] + 1;
        end
        bank_due[bank(xbar_req_addr)] = due;
        request.due = due;
        request.serial = serial;
        request.write = xbar_req_write;
        request.addr = xbar_req_addr;
        request.wdata = xbar_req_wdata;
        request.tag = xbar_req_tag;
        pending.push_back(request);
        serial++;
        credit_due.push_back(cycle + 1 + (credit_extra > 0 ? $urandom_range(credit_extra) : 0));
      end

      // return one credit per cycle
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        xbar_credit <= 1'b1;
      end

      // return the oldest due request, performing it now
      best = -1;
      foreach (pending[i]) begin
        if (pending[i].due <= cycle && (best < 0 || pending[i].due < pending[best].due)) begin
          best = i;
        end
      end
      if (best >= 0) begin
        request = pending[best];
        pending.delete(best);
        if (request.serial < latest_serial) begin
          reorders++;
        end else begin
          latest_serial = request.serial;
        end
        xbar_rsp_valid <= 1'b1;
        xbar_rsp_write <= request.write;
        xbar_rsp_tag <= request.tag;
        if (request.write) begin
          memory[request.addr] = request.wdata;
          xbar_rsp_rdata <= '0;
        end else begin
          xbar_rsp_rdata <= memory[request.addr];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host side: queue writer and response reader

  int queue_tail = 0;
  int response_head = 0;
  int reader_delay = 0;
  int reader_wait = 0;
  logic [63:0] records[$][$];

  task automatic queue_push(input logic [63:0] word);
    memory[(int'(qbase) + queue_tail % int'(qsize)) % 4096] = word;
    queue_tail++;
    q_tail_pub = 16'(queue_tail);
  endtask

  always @(posedge clk) begin
    logic [63:0] header;
    logic [63:0] words[$];
    int          length;

    if (rst) begin
      response_head = 0;
      r_head_pub <= '0;
      reader_wait = 0;
    end else if (16'(response_head) != r_tail_pub) begin
      if (reader_wait < reader_delay) begin
        reader_wait++;
      end else begin
        reader_wait = 0;
        header = memory[(int'(rbase) + response_head % int'(rsize)) % 4096];
        length = int'(header[15:0]);
        words.delete();
        for (int i = 0; i < length; i++) begin
          words.push_back(memory[(int'(rbase) + (response_head + i) % int'(rsize)) % 4096]);
        end
        records.push_back(words);
        response_head += length;
        r_head_pub <= 16'(response_head);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Emulator: step flop, the block's capture flop and distribution flop, and the
  // registered stall. The sample of step k is SAMPLE_BASE + k, with bit 63 from
  // handshake_steps.

  bit   step_on = 1'b0;
  int   spacing = 2;
  bit   honor_stall = 1'b1;
  logic emu_step = 1'b0;
  logic captured_step = 1'b0;
  logic emu_stall = 1'b1;
  int   since_step = 100;
  int   steps_captured = 0;
  int   steps_issued = 0;
  int   step_limit = 1000000;
  bit   handshake_steps[int];
  logic [63:0] drive_log[$];
  int   underruns = 0;
  int   overruns = 0;
  bit   stall_seen = 1'b0;
  logic acted = 1'b0;

  always_comb begin
    sample = SAMPLE_BASE + 64'(steps_captured);
    sample[63] = handshake_steps.exists(steps_captured);
  end

  always @(posedge clk) begin
    bit want;

    want = step_on && since_step >= spacing - 1 && steps_issued < step_limit;
    if (rst) begin
      emu_step <= 1'b0;
      captured_step <= 1'b0;
      step <= 1'b0;
      emu_stall <= 1'b1;
      since_step <= 100;
    end else begin
      if (want && !(honor_stall && emu_stall)) begin
        emu_step <= 1'b1;
        since_step <= 0;
        steps_issued <= steps_issued + 1;
      end else begin
        emu_step <= 1'b0;
        since_step <= since_step + 1;
      end
      captured_step <= emu_step;
      step <= captured_step;
      emu_stall <= stall_flag;
      if (captured_step) begin
        steps_captured <= steps_captured + 1;
      end
    end
    acted <= step && enable && !rst;
    if (underrun_event) begin
      underruns++;
    end
    if (overrun_event) begin
      overruns++;
    end
    if (stall_flag) begin
      stall_seen = 1'b1;
    end
  end

  // the word each step drives
  always @(negedge clk) begin
    if (acted) begin
      drive_log.push_back(drive);
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction encoding

  function automatic logic [31:0] i_nop();
    return 32'h0;
  endfunction

  function automatic logic [31:0] i_ldq(input bit to_drive, input int rd);
    return {4'd1, to_drive, 1'b0, 2'(rd), 24'd0};
  endfunction

  function automatic logic [31:0] i_lda(input bit to_drive, input int rd, input int ra, input int offset);
    return {4'd2, to_drive, 1'b0, 2'(rd), 2'(ra), 10'd0, 12'(offset)};
  endfunction

  function automatic logic [31:0] i_sts();
    return {4'd3, 28'd0};
  endfunction

  function automatic logic [31:0] i_std(input int ra);
    return {4'd4, 4'd0, 2'(ra), 22'd0};
  endfunction

  function automatic logic [31:0] i_end(input int user);
    return {4'd5, 12'd0, 16'(user)};
  endfunction

  function automatic logic [31:0] i_alu(input int rd, input int ra, input logic [2:0] func, input int imm);
    return {4'd6, 2'd0, 2'(rd), 2'(ra), func, 3'd0, 16'(imm)};
  endfunction

  function automatic logic [31:0] i_drv(input int ra);
    return {4'd7, 4'd0, 2'(ra), 22'd0};
  endfunction

  function automatic logic [31:0] i_bfm(input logic [2:0] mode, input int capture, input int waits, input int count);
    return {4'd8, mode, 2'(capture), 3'd0, 4'(waits), 16'(count)};
  endfunction

  function automatic logic [31:0] i_loop(input int counter, input bit from_reg, input int ra, input int last, input int count);
    return {4'd9, 2'(counter), from_reg, 1'b0, 2'(ra), 8'(last), 14'(count)};
  endfunction

  function automatic logic [31:0] i_br(input logic [2:0] cond, input int ra, input int target);
    return {4'd10, cond, 1'b0, 2'(ra), 14'd0, 8'(target)};
  endfunction

  function automatic logic [31:0] i_wait();
    return {4'd11, 28'd0};
  endfunction

  function automatic logic [31:0] i_halt();
    return {4'd12, 28'd0};
  endfunction

  function automatic logic [31:0] i_idle(input int ra);
    return {4'd13, 4'd0, 2'(ra), 22'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Test steps

  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic clock(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_all();
    enable = 1'b0;
    rst = 1'b1;
    step_on = 1'b0;
    honor_stall = 1'b1;
    spacing = 2;
    step_limit = 1000000;
    extra_max = 0;
    credit_extra = 0;
    slow_serial.delete();
    slow_cycles = 0;
    reader_delay = 0;
    qbase = 12'(512 * CHANNEL);
    rbase = 12'(512 * CHANNEL + 256);
    qsize = 11'd256;
    rsize = 11'd256;
    queue_tail = 0;
    q_tail_pub = '0;
    handshake_steps.delete();
    for (int i = 0; i < 4096; i++) begin
      memory[i] = 64'hDEAD_0000_0000_0000 | 64'(i);
    end
    clock(4);
    rst = 1'b0;
    clock(2);
    serial = 0;
    reorders = 0;
    latest_serial = -1;
    steps_captured = 0;
    steps_issued = 0;
    drive_log.delete();
    records.delete();
    request_cycles.delete();
    underruns = 0;
    overruns = 0;
    stall_seen = 1'b0;
  endtask

  task automatic ucode_access(input bit write, input int addr, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge clk);
    ucode_req <= 1'b1;
    ucode_write <= write;
    ucode_addr <= 8'(addr);
    ucode_wdata <= data;
    do begin
      @(posedge clk);
    end while (!ucode_ack);
    rdata = ucode_rdata;
    ucode_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic load_program(input logic [31:0] code[$]);
    logic [31:0] unused;
    foreach (code[i]) begin
      ucode_access(1'b1, i, code[i], unused);
    end
  endtask

  task automatic run_until_halted(input int limit);
    int start;
    start = cycle;
    enable = 1'b1;
    while (!halted && cycle - start < limit) begin
      @(negedge clk);
    end
    check(halted, "code halts");
  endtask

  task automatic settle(input int count);
    clock(count);
  endtask

  function automatic logic [63:0] header(input int length, input bit cont, input bit pad, input int seq, input int user);
    return {13'd0, 3'(CHANNEL), 16'(user), 8'(seq), 6'd0, pad, cont, 16'(length)};
  endfunction

  task automatic check_record(input int index, input logic [63:0] expected[$], input string what);
    if (index >= records.size()) begin
      check(1'b0, $sformatf("%s: record %0d missing", what, index));
      return;
    end
    check(records[index].size() == expected.size(),
          $sformatf("%s: record %0d has %0d words, expected %0d", what, index, records[index].size(), expected.size()));
    foreach (expected[i]) begin
      if (i < records[index].size()) begin
        check(records[index][i] == expected[i],
              $sformatf("%s: record %0d word %0d is %h, expected %h", what, index, i, records[index][i], expected[i]));
      end
    end
  endtask

  task automatic check_drive(input logic [63:0] expected[$], input string what);
    check(drive_log.size() >= expected.size(),
          $sformatf("%s: %0d steps logged, expected at least %0d", what, drive_log.size(), expected.size()));
    foreach (expected[i]) begin
      if (i < drive_log.size()) begin
        check(drive_log[i] == expected[i],
              $sformatf("%s: step %0d drives %h, expected %h", what, i, drive_log[i], expected[i]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // ALU functions and forwarding from execute, memory and writeback
  task automatic test_alu();
    logic [31:0] code[$];
    logic [63:0] d [4];
    logic [63:0] expected[$];

    $display("test alu");
    reset_all();
    code = '{
      i_alu(0, 0, ALU_ANDI, 0),
      i_alu(0, 0, ALU_ORI, 16'h1234),
      i_alu(0, 0, ALU_INSI, 16'h5678),
      i_alu(1, 0, ALU_SHLI, 4),
      i_alu(2, 0, ALU_ADDI, 16'hFFFF),
      i_alu(3, 0, ALU_XORI, 16'hFFFF),
      i_alu(1, 1, ALU_ADD, 2),
      i_alu(2, 1, ALU_SHRI, 8),
      i_std(0),
      i_std(1),
      i_std(2),
      i_std(3),
      i_alu(0, 3, ALU_ADDI, 16'h8000),
      i_std(0),
      i_alu(3, 3, ALU_INSI, 16'hABCD),
      i_alu(3, 3, ALU_INSI, 16'h0123),
      i_alu(3, 3, ALU_ADD, 3),
      i_std(3),
      i_end(16'hBEEF),
      i_halt()
    };
    load_program(code);
    run_until_halted(500);
    settle(40);

    d[0] = 64'h1234_5678;
    d[1] = d[0] << 4;
    d[2] = d[0] - 1;
    d[3] = d[0] ^ 64'hFFFF;
    d[1] = d[1] + d[2];
    d[2] = d[1] >> 8;
    expected = '{header(8, 0, 1, 0, 16'hBEEF), d[0], d[1], d[2], d[3], 64'h0, 64'h0, 64'h0};
    expected[5] = d[3] - 64'h8000;
    d[3] = {d[3][47:0], 16'hABCD};
    d[3] = {d[3][47:0], 16'h0123};
    expected[6] = d[3] + d[3];
    check_record(0, expected, "alu");
    check(exec_pc == 8'd19, "exec_pc shows HALT");
    check(!illegal, "no illegal flag");
  endtask

  // a taken branch inside a loop, skipped and nested loops, count from a register
  task automatic test_loops();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test loops");
    reset_all();
    code = '{
      i_loop(0, 0, 0, 4, 4),
      i_alu(0, 0, ALU_ADDI, 1),
      i_br(BR_ALWAYS, 0, 4),
      i_alu(2, 2, ALU_ADDI, 1),
      i_alu(1, 1, ALU_ADDI, 1),
      i_std(0),
      i_std(1),
      i_std(2),
      i_br(BR_NEZ, 0, 10),
      i_alu(0, 0, ALU_ORI, 16'hDEAD),
      i_std(0),
      i_loop(1, 0, 0, 12, 0),
      i_alu(3, 3, ALU_ADDI, 1),
      i_std(3),
      i_loop(1, 0, 0, 17, 3),
      i_loop(2, 0, 0, 16, 2),
      i_alu(3, 3, ALU_ADDI, 1),
      i_alu(3, 3, ALU_ADDI, 16'h10),
      i_alu(2, 2, ALU_ANDI, 0),
      i_alu(2, 2, ALU_ORI, 5),
      i_loop(3, 1, 2, 21, 0),
      i_alu(1, 1, ALU_ADDI, 1),
      i_std(3),
      i_std(1),
      i_br(BR_EQZ, 2, 0),
      i_br(BR_NEG, 2, 0),
      i_alu(2, 2, ALU_SHLI, 63),
      i_br(BR_NEG, 2, 29),
      i_halt(),
      i_loop(0, 0, 0, 30, 3),
      i_br(BR_ALWAYS, 0, 31),
      i_alu(0, 0, ALU_ADDI, 16'h100),
      i_std(0),
      i_loop(1, 0, 0, 36, 4),
      i_alu(3, 3, ALU_ADDI, 1),
      i_br(BR_ALWAYS, 0, 36),
      i_alu(1, 1, ALU_ADDI, 16'h100),
      i_std(3),
      i_std(1),
      i_alu(0, 0, ALU_ANDI, 0),
      i_alu(1, 1, ALU_ANDI, 0),
      i_loop(2, 0, 0, 45, 4),
      i_alu(0, 0, ALU_ADDI, 1),
      i_alu(2, 0, ALU_ANDI, 1),
      i_br(BR_NEZ, 2, 42),
      i_alu(1, 1, ALU_ADDI, 1),
      i_std(0),
      i_std(1),
      i_end(7),
      i_halt()
    };
    load_program(code);
    run_until_halted(2000);
    settle(40);
    expected = '{header(14, 0, 1, 0, 7), 64'd4, 64'd4, 64'd0, 64'd4, 64'd0, 64'h36, 64'd9, 64'h104,
                 64'h3A, 64'h409, 64'd8, 64'd4, 64'd0};
    check_record(0, expected, "loops");
  endtask

  // queue and address loads, out-of-order returns, scoreboard waits
  task automatic test_loads();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test loads");
    reset_all();
    queue_push(64'h1111);
    queue_push(64'h2222);
    queue_push(64'h3333);
    memory[12'h050] = 64'hAAAA;
    memory[12'h051] = 64'hBBBB;
    slow_serial = '{0, 2};
    slow_cycles = 15;
    code = '{
      i_ldq(0, 0),
      i_ldq(0, 0),
      i_std(0),
      i_alu(1, 1, ALU_ANDI, 0),
      i_alu(1, 1, ALU_ORI, 16'h50),
      i_lda(0, 2, 1, 1),
      i_lda(0, 2, 1, 0),
      i_std(2),
      i_ldq(0, 3),
      i_alu(3, 3, ALU_ADDI, 1),
      i_std(3),
      i_lda(0, 0, 1, 12'hFB0),
      i_std(0),
      i_br(BR_QREADY, 0, 0),
      i_br(BR_QEMPTY, 0, 16),
      i_std(3),
      i_nop(),
      i_lda(1, 0, 1, 1),
      i_bfm(BFM_DRIVE, 0, 0, 1),
      i_end(1),
      i_halt()
    };
    load_program(code);
    run_until_halted(1000);
    settle(40);
    check(reorders > 0, $sformatf("returns out of order (%0d)", reorders));
    step_on = 1'b1;
    settle(10);
    check(drive_log.size() > 0 && drive_log[0] == 64'hBBBB, "LDA into the drive buffer");
    expected = '{header(6, 0, 1, 0, 1), 64'h2222, 64'hAAAA, 64'h3334, 64'hDEAD_0000_0000_0000, 64'd0};
    check_record(0, expected, "loads");
    check(q_head_pub == 16'd3, $sformatf("queue head published at 3 (%0d)", q_head_pub));
    check(q_read_pos == 16'd3, "queue read position 3");
  endtask

  // one-instruction LDQ loop into the drive buffer, one request per cycle
  task automatic test_stream();
    logic [31:0] code[$];
    logic [63:0] expected[$];
    int          run;
    int          longest;

    $display("test stream");
    reset_all();
    for (int i = 0; i < 8; i++) begin
      queue_push(64'h1000 + 64'(i));
    end
    code = '{
      i_loop(0, 0, 0, 1, 8),
      i_ldq(1, 0),
      i_bfm(BFM_DRIVE, 0, 0, 8),
      i_halt()
    };
    load_program(code);
    run_until_halted(500);
    settle(20);
    longest = 0;
    run = 0;
    foreach (request_cycles[i]) begin
      if (i > 0 && request_cycles[i] == request_cycles[i - 1] + 1) begin
        run++;
      end else begin
        run = 1;
      end
      if (run > longest) begin
        longest = run;
      end
    end
    check(longest == 8, $sformatf("8 loads on consecutive cycles (%0d)", longest));
    check(!stall_flag, "stall flag low with 8 words loaded");
    step_on = 1'b1;
    settle(40);
    for (int i = 0; i < 8; i++) begin
      expected.push_back(64'h1000 + 64'(i));
    end
    expected.push_back(64'h0);
    check_drive(expected, "stream");
    check(underruns == 0, "no underrun");
  endtask

  // the drive buffer takes DRIVE_DEPTH loads ahead of the steps, and the next load waits
  task automatic test_drive_depth();
    logic [31:0] code[$];
    logic [63:0] expected[$];
    int          half;

    $display("test drive depth");
    reset_all();
    half = DRIVE_DEPTH / 2;
    for (int i = 0; i <= half; i++) begin
      queue_push(64'h1800 + 64'(i));
    end
    memory[12'h300] = 64'h1900;
    code = '{
      i_bfm(BFM_DRIVE, 0, 0, DRIVE_DEPTH + 1),
      i_loop(0, 0, 0, 2, half),
      i_ldq(1, 0),
      i_loop(1, 0, 0, 4, half),
      i_lda(1, 0, 0, 12'h300),
      i_ldq(1, 0),
      i_wait(),
      i_halt()
    };
    load_program(code);
    enable = 1'b1;
    settle(60);
    check(request_cycles.size() == DRIVE_DEPTH,
          $sformatf("%0d loads before the first step (%0d)", DRIVE_DEPTH, request_cycles.size()));
    check(!halted, "the last load waits for a free entry");
    step_on = 1'b1;
    run_until_halted(500);
    settle(20);
    for (int i = 0; i < half; i++) begin
      expected.push_back(64'h1800 + 64'(i));
    end
    for (int i = 0; i < half; i++) begin
      expected.push_back(64'h1900);
    end
    expected.push_back(64'h1800 + 64'(half));
    check_drive(expected, "depth");
    check(underruns == 0, "no underrun");
  endtask

  // DRIVE with capture on every step, then the samples stored
  task automatic test_drive_capture();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test drive capture");
    reset_all();
    for (int i = 0; i < 4; i++) begin
      queue_push(64'h2000 + 64'(i));
    end
    code = '{
      i_loop(0, 0, 0, 1, 4),
      i_ldq(1, 0),
      i_bfm(BFM_DRIVE, 1, 0, 4),
      i_loop(0, 0, 0, 4, 4),
      i_sts(),
      i_end(2),
      i_halt()
    };
    load_program(code);
    enable = 1'b1;
    settle(60);
    step_on = 1'b1;
    run_until_halted(500);
    settle(40);
    expected = '{64'h2000, 64'h2001, 64'h2002, 64'h2003, 64'h0};
    check_drive(expected, "drive");
    expected = '{header(6, 0, 1, 0, 2), SAMPLE_BASE, SAMPLE_BASE + 1, SAMPLE_BASE + 2, SAMPLE_BASE + 3, 64'd0};
    check_record(0, expected, "drive capture");
  endtask

  // set the idle word to 0x8000_0000_0000_00FF
  function automatic void idle_program(ref logic [31:0] code[$]);
    code.push_back(i_alu(0, 0, ALU_ANDI, 0));
    code.push_back(i_alu(0, 0, ALU_ORI, 16'h8000));
    code.push_back(i_alu(0, 0, ALU_SHLI, 48));
    code.push_back(i_alu(0, 0, ALU_ORI, 16'h00FF));
    code.push_back(i_idle(0));
  endfunction

  localparam logic [63:0] IDLE_WORD = 64'h8000_0000_0000_00FF;
  localparam logic [63:0] IDLE_CLEAR = 64'h0000_0000_0000_00FF;
  localparam logic [63:0] VALID = 64'h8000_0000_0000_0000;

  // SOURCE with one wait state, capture at completed beats
  task automatic test_source();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test source");
    reset_all();
    for (int i = 0; i < 3; i++) begin
      queue_push(64'h3000 + 64'(i));
    end
    handshake_steps[2] = 1'b1;
    handshake_steps[3] = 1'b1;
    handshake_steps[6] = 1'b1;
    handshake_steps[9] = 1'b1;
    idle_program(code);
    code.push_back(i_ldq(1, 0));
    code.push_back(i_ldq(1, 0));
    code.push_back(i_ldq(1, 0));
    code.push_back(i_bfm(BFM_SOURCE, 2, 1, 3));
    code.push_back(i_loop(0, 0, 0, 10, 3));
    code.push_back(i_sts());
    code.push_back(i_end(3));
    code.push_back(i_halt());
    load_program(code);
    enable = 1'b1;
    settle(60);
    step_on = 1'b1;
    run_until_halted(500);
    settle(40);
    expected = '{VALID | 64'h3000, VALID | 64'h3000, IDLE_CLEAR, VALID | 64'h3001, VALID | 64'h3001,
                 VALID | 64'h3001, IDLE_CLEAR, VALID | 64'h3002, VALID | 64'h3002, IDLE_CLEAR, IDLE_WORD};
    check_drive(expected, "source");
    expected = '{header(4, 0, 0, 0, 3), VALID | (SAMPLE_BASE + 2), VALID | (SAMPLE_BASE + 6), VALID | (SAMPLE_BASE + 9)};
    check_record(0, expected, "source capture");
  endtask

  // SINK with two wait states
  task automatic test_sink();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test sink");
    reset_all();
    handshake_steps[0] = 1'b1;
    handshake_steps[1] = 1'b1;
    handshake_steps[4] = 1'b1;
    handshake_steps[5] = 1'b1;
    idle_program(code);
    code.push_back(i_bfm(BFM_SINK, 2, 2, 2));
    code.push_back(i_sts());
    code.push_back(i_sts());
    code.push_back(i_end(4));
    code.push_back(i_halt());
    load_program(code);
    enable = 1'b1;
    settle(40);
    step_on = 1'b1;
    run_until_halted(500);
    settle(40);
    expected = '{IDLE_WORD, IDLE_CLEAR, IDLE_CLEAR, IDLE_WORD, IDLE_CLEAR, IDLE_CLEAR, IDLE_WORD};
    check_drive(expected, "sink");
    expected = '{header(4, 0, 1, 0, 4), VALID | (SAMPLE_BASE + 1), VALID | (SAMPLE_BASE + 4), 64'd0};
    check_record(0, expected, "sink capture");
  endtask

  // BURST with a wait state, then a DRIVE command from the queue
  task automatic test_burst();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test burst");
    reset_all();
    for (int i = 0; i < 4; i++) begin
      queue_push(64'h4000 + 64'(i));
    end
    idle_program(code);
    code.push_back(i_loop(0, 0, 0, 6, 4));
    code.push_back(i_ldq(1, 0));
    code.push_back(i_bfm(BFM_BURST, 1, 1, 2));
    code.push_back(i_bfm(BFM_DRIVE, 0, 0, 2));
    code.push_back(i_bfm(3'd6, 1, 0, 5));
    code.push_back(i_bfm(BFM_DRIVE, 1, 0, 0));
    code.push_back(i_loop(0, 0, 0, 12, 4));
    code.push_back(i_sts());
    code.push_back(i_end(5));
    code.push_back(i_wait());
    code.push_back(i_halt());
    load_program(code);
    enable = 1'b1;
    settle(60);
    step_on = 1'b1;
    run_until_halted(500);
    settle(40);
    expected = '{VALID | 64'h4000, IDLE_CLEAR, VALID | 64'h4001, IDLE_CLEAR, 64'h4002, 64'h4003, IDLE_WORD};
    check_drive(expected, "burst");
    expected = '{header(6, 0, 1, 0, 5), SAMPLE_BASE, SAMPLE_BASE + 1, SAMPLE_BASE + 2, SAMPLE_BASE + 3, 64'd0};
    check_record(0, expected, "burst capture");
  endtask

  // odd records, an empty record, continuation at half the ring, and a slow reader
  task automatic test_records();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test records");
    reset_all();
    rsize = 11'd32;
    reader_delay = 30;
    extra_max = 6;
    code = '{
      i_alu(0, 0, ALU_ORI, 16'h77),
      i_std(0),
      i_std(0),
      i_end(16'h11),
      i_end(16'h22),
      i_loop(0, 0, 0, 7, 20),
      i_alu(1, 1, ALU_ADDI, 1),
      i_std(1),
      i_end(16'h33),
      i_loop(0, 0, 0, 11, 60),
      i_alu(1, 1, ALU_ADDI, 1),
      i_std(1),
      i_end(16'h44),
      i_halt()
    };
    load_program(code);
    run_until_halted(6000);
    settle(300);
    check(records.size() == 9, $sformatf("9 records (%0d)", records.size()));
    expected = '{header(4, 0, 1, 0, 16'h11), 64'h77, 64'h77, 64'd0};
    check_record(0, expected, "odd record");
    expected = '{header(2, 0, 1, 1, 16'h22), 64'd0};
    check_record(1, expected, "empty record");
    expected = '{header(16, 1, 1, 2, 0)};
    for (int i = 1; i <= 14; i++) begin
      expected.push_back(64'(i));
    end
    expected.push_back(64'd0);
    check_record(2, expected, "continuation part");
    expected = '{header(8, 0, 1, 3, 16'h33)};
    for (int i = 15; i <= 20; i++) begin
      expected.push_back(64'(i));
    end
    expected.push_back(64'd0);
    check_record(3, expected, "last part");
    for (int part = 0; part < 5; part++) begin
      expected = '{header(part < 4 ? 16 : 6, part < 4, 1, 4 + part, part < 4 ? 0 : 16'h44)};
      for (int i = 0; i < (part < 4 ? 14 : 4); i++) begin
        expected.push_back(64'(21 + 14 * part + i));
      end
      expected.push_back(64'd0);
      check_record(4 + part, expected, $sformatf("long response part %0d", part));
    end
    check(r_tail_pub == 16'd100, $sformatf("response tail 100 (%0d)", r_tail_pub));
  endtask

  // steps that come too early find no loaded word once the command has started
  task automatic test_underrun();
    logic [31:0] code[$];
    logic [63:0] words[$];

    $display("test underrun");
    reset_all();
    for (int i = 0; i < 4; i++) begin
      queue_push(64'h5000 + 64'(i));
    end
    extra_max = 12;
    honor_stall = 1'b0;
    step_on = 1'b1;
    code = '{
      i_bfm(BFM_DRIVE, 0, 0, 4),
      i_loop(0, 0, 0, 2, 3),
      i_ldq(1, 0),
      i_loop(1, 0, 0, 4, 40),
      i_nop(),
      i_ldq(1, 0),
      i_wait(),
      i_halt()
    };
    load_program(code);
    run_until_halted(2000);
    settle(20);
    check(underruns > 0, $sformatf("underruns counted (%0d)", underruns));
    foreach (drive_log[i]) begin
      if (drive_log[i] != 64'h0 && (words.size() == 0 || words[$] != drive_log[i])) begin
        words.push_back(drive_log[i]);
      end
    end
    check(words.size() == 4, $sformatf("four words driven (%0d)", words.size()));
    foreach (words[i]) begin
      check(words[i] == 64'h5000 + 64'(i), $sformatf("word %0d in order", i));
    end
  endtask

  // the stall flag covers a short transaction and falls once its words are loaded
  task automatic test_stall_short();
    logic [31:0] code[$];
    logic [63:0] words[$];
    int          waited;

    $display("test stall short");
    reset_all();
    queue_push(64'h6000);
    queue_push(64'h6001);
    extra_max = 10;
    step_on = 1'b1;
    code = '{
      i_ldq(1, 0),
      i_ldq(1, 0),
      i_bfm(BFM_DRIVE, 0, 0, 2),
      i_halt()
    };
    load_program(code);
    run_until_halted(500);
    waited = 0;
    while (stall_flag && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(!stall_flag, "stall flag falls");
    settle(20);
    check(stall_seen, "stall flag rose while the words were loading");
    check(underruns <= 2, $sformatf("at most the two steps in flight underrun (%0d)", underruns));
    foreach (drive_log[i]) begin
      if (drive_log[i] != 64'h0 && (words.size() == 0 || words[$] != drive_log[i])) begin
        words.push_back(drive_log[i]);
      end
    end
    check(words.size() == 2 && words[0] == 64'h6000 && words[1] == 64'h6001, "both words driven in order");
    check(drive_log.size() > 0 && drive_log[$] == 64'h0, "idle word after the transaction");
    check(!stall_flag, "stall flag stays low when idle");

    // words loaded through registers before the command never underrun
    reset_all();
    queue_push(64'h6100);
    queue_push(64'h6101);
    extra_max = 10;
    step_on = 1'b1;
    code = '{
      i_ldq(0, 0),
      i_ldq(0, 1),
      i_drv(0),
      i_drv(1),
      i_bfm(BFM_DRIVE, 0, 0, 2),
      i_wait(),
      i_halt()
    };
    load_program(code);
    run_until_halted(500);
    settle(20);
    check(underruns == 0, $sformatf("no underrun with DRV (%0d)", underruns));
    check(!stall_seen, "no stall with the words loaded first");
    words.delete();
    foreach (drive_log[i]) begin
      if (drive_log[i] != 64'h0) begin
        words.push_back(drive_log[i]);
      end
    end
    check(words.size() == 2 && words[0] == 64'h6100 && words[1] == 64'h6101, "DRV words driven once each");
  endtask

  // a long stream at the minimum step spacing with random latency never underruns
  task automatic test_stall_stream();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test stall stream");
    reset_all();
    for (int i = 0; i < 40; i++) begin
      queue_push(64'h7000 + 64'(i));
    end
    extra_max = 8;
    credit_extra = 3;
    code = '{
      i_loop(0, 0, 0, 1, 3),
      i_ldq(1, 0),
      i_bfm(BFM_DRIVE, 1, 0, 40),
      i_loop(0, 0, 0, 5, 37),
      i_ldq(1, 0),
      i_sts(),
      i_loop(0, 0, 0, 7, 3),
      i_sts(),
      i_end(9),
      i_halt()
    };
    load_program(code);
    enable = 1'b1;
    settle(60);
    step_on = 1'b1;
    run_until_halted(3000);
    settle(40);
    check(underruns == 0, $sformatf("no underrun (%0d)", underruns));
    check(overruns == 0, $sformatf("no overrun (%0d)", overruns));
    for (int i = 0; i < 40; i++) begin
      expected.push_back(64'h7000 + 64'(i));
    end
    check_drive(expected, "stream under stall");
    check(records.size() == 1, "one record");
    if (records.size() == 1) begin
      check(records[0].size() == 42, "record of 40 samples");
      for (int i = 1; i < records[0].size() - 1 && i < 41; i++) begin
        check(records[0][i] == records[0][1] + 64'(i - 1), $sformatf("sample %0d consecutive", i));
      end
    end
  endtask

  // a command that follows another starts at the next step even when its later words are slow
  task automatic test_chain();
    logic [31:0] code[$];
    logic [63:0] expected[$];
    int          first;

    $display("test chain");
    reset_all();
    for (int i = 0; i < 6; i++) begin
      queue_push(64'h8100 + 64'(i));
    end
    slow_serial = '{3, 4, 5};
    slow_cycles = 30;
    step_on = 1'b1;
    code = '{
      i_loop(0, 0, 0, 1, 3),
      i_ldq(1, 0),
      i_bfm(BFM_DRIVE, 0, 0, 2),
      i_bfm(BFM_DRIVE, 0, 0, 4),
      i_loop(0, 0, 0, 5, 3),
      i_ldq(1, 0),
      i_wait(),
      i_halt()
    };
    load_program(code);
    run_until_halted(1000);
    settle(20);
    check(underruns == 0, $sformatf("no underrun (%0d)", underruns));
    check(stall_seen, "stall flag rose while the slow words were loading");
    first = 0;
    while (first < drive_log.size() && drive_log[first] == 64'h0) begin
      first++;
    end
    for (int i = 0; i < 6; i++) begin
      expected.push_back(64'h8100 + 64'(i));
    end
    expected.push_back(64'h0);
    check(drive_log.size() >= first + expected.size(),
          $sformatf("%0d steps logged after %0d idle steps", drive_log.size(), first));
    foreach (expected[i]) begin
      if (first + i < drive_log.size()) begin
        check(drive_log[first + i] == expected[i],
              $sformatf("chain: step %0d drives %h, expected %h", first + i, drive_log[first + i], expected[i]));
      end
    end
  endtask

  // samples lost when nothing stores them and the steps ignore the stall
  task automatic test_overrun();
    logic [31:0] code[$];

    $display("test overrun");
    reset_all();
    honor_stall = 1'b0;
    code = '{
      i_bfm(BFM_SINK, 1, 0, 100),
      i_halt()
    };
    load_program(code);
    run_until_halted(200);
    check(!stall_flag, "no stall before steps");
    step_on = 1'b1;
    step_limit = 8;
    settle(40);
    check(stall_flag, "stall flag with a full sample buffer");
    check(overruns == 4, $sformatf("4 samples lost (%0d)", overruns));
  endtask

  // enable, microcode window while running, restart, illegal opcode
  task automatic test_control();
    logic [31:0] code[$];
    logic [31:0] word;
    int          requests;
    logic [7:0]  pc;

    $display("test control");
    reset_all();
    code = '{
      i_alu(0, 0, ALU_ADDI, 1),
      i_br(BR_ALWAYS, 0, 0),
      i_halt()
    };
    load_program(code);
    enable = 1'b1;
    settle(30);
    check(running && !halted, "running");
    ucode_access(1'b0, 1, 32'h0, word);
    check(word == i_br(BR_ALWAYS, 0, 0), "window read while running");
    enable = 1'b0;
    settle(3);
    pc = exec_pc;
    settle(20);
    check(exec_pc == pc, "disabled channel stays where it is");
    check(!running, "not running while disabled");
    code = '{
      i_std(0),
      i_end(16'h55),
      i_halt()
    };
    load_program(code);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    enable = 1'b1;
    run_until_halted(200);
    settle(40);
    check(records.size() == 1, "record after restart");
    if (records.size() == 1) begin
      check(records[0][1] > 64'd5, $sformatf("loop count kept in d0 (%0d)", records[0][1]));
      check(records[0][0] == header(2, 0, 0, 0, 16'h55), "record header");
    end
    ucode_access(1'b1, 0, 32'hF000_0000, word);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    check(!halted, "restart clears halted");
    requests = request_cycles.size();
    run_until_halted(100);
    check(illegal, "illegal opcode flagged");
    check(exec_pc == 8'd0, "illegal instruction at 0");
    check(request_cycles.size() == requests, "nothing issued after the illegal opcode");
  endtask

  // returns still arrive and retire while the channel is disabled
  task automatic test_disable_in_flight();
    logic [31:0] code[$];
    logic [63:0] expected[$];

    $display("test disable in flight");
    reset_all();
    for (int i = 0; i < 8; i++) begin
      queue_push(64'h8000 + 64'(i));
    end
    extra_max = 6;
    code = '{
      i_loop(0, 0, 0, 1, 8),
      i_ldq(1, 0),
      i_bfm(BFM_DRIVE, 0, 0, 8),
      i_halt()
    };
    load_program(code);
    enable = 1'b1;
    wait (request_cycles.size() >= 3);
    @(negedge clk);
    enable = 1'b0;
    settle(40);
    check(request_cycles.size() < 8, $sformatf("requests stop while disabled (%0d)", request_cycles.size()));
    check(int'(q_head_pub) == request_cycles.size(),
          $sformatf("queue head follows the returns while disabled (%0d of %0d)", q_head_pub, request_cycles.size()));
    check(!halted, "not halted while disabled");
    run_until_halted(300);
    settle(20);
    check(q_head_pub == 16'd8, "queue head at 8");
    step_on = 1'b1;
    settle(40);
    for (int i = 0; i < 8; i++) begin
      expected.push_back(64'h8000 + 64'(i));
    end
    check_drive(expected, "drive after re-enable");

    // restart of a running channel lets its stores finish first
    $display("test restart while running");
    reset_all();
    code = '{
      i_alu(1, 1, ALU_ADDI, 1),
      i_std(1),
      i_br(BR_ALWAYS, 0, 0),
      i_halt()
    };
    load_program(code);
    enable = 1'b1;
    settle(25);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    settle(25);
    enable = 1'b0;
    settle(20);
    code = '{
      i_end(16'h66),
      i_halt()
    };
    load_program(code);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    enable = 1'b1;
    run_until_halted(200);
    settle(60);
    check(records.size() > 0, "record written after restarts");
    if (records.size() > 0) begin
      check(records[0][0][47:32] == 16'h66, "record closed by the new program");
      for (int i = 2; i < records[0].size() - 1; i++) begin
        check(records[0][i] == records[0][i - 1] + 64'd1, $sformatf("store %0d follows the last", i));
      end
    end
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("gate_open")) begin
      scan_mode = 1'b1;
      $display("clock gate held open");
    end
    test_alu();
    test_loops();
    test_loads();
    test_stream();
    test_drive_depth();
    test_drive_capture();
    test_source();
    test_sink();
    test_burst();
    test_records();
    test_underrun();
    test_stall_short();
    test_stall_stream();
    test_chain();
    test_overrun();
    test_control();
    test_disable_in_flight();
    if (errors == 0) begin
      $display("CHAN TB PASS");
    end else begin
      $display("CHAN TB FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("CHAN TB FAIL (watchdog)");
    $finish;
  end

endmodule
