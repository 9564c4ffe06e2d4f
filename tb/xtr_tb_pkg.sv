// Testbench constants and helpers
`timescale 1ns/1ps
package xtr_tb_pkg;

  // The channel count is read from the ID register, so that the bench
  // follows the design's NUM_CHANNELS; arrays are sized for the largest.
  localparam int MAX_CHANNELS = 7;
  localparam int MAX_REQ = MAX_CHANNELS + 2;
  localparam logic [23:0] ID_PREFIX = 24'h5854_01;
  int num_channels = 4;

  function automatic logic [31:0] id_value();
    return {ID_PREFIX, 8'(num_channels)};
  endfunction

  // requesters after the channels
  function automatic int host_write_req();
    return num_channels;
  endfunction

  function automatic int host_read_req();
    return num_channels + 1;
  endfunction

  function automatic logic [7:0] channel_mask();
    return 8'((1 << num_channels) - 1);
  endfunction

  // global registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_MAX_TXN = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0003;
  localparam logic [15:0] REG_STEP_COUNT = 16'h0004;
  localparam logic [15:0] REG_STALL_COUNT = 16'h0005;
  localparam logic [15:0] REG_PERF_CTRL = 16'h0006;
  localparam logic [15:0] REG_CYCLE_COUNT = 16'h0007;
  localparam logic [15:0] REG_ACCESS_COUNT = 16'h0010;
  localparam logic [15:0] REG_LATENCY = 16'h0020;

  // channel register offsets
  localparam logic [11:0] CH_CTRL = 12'h000;
  localparam logic [11:0] CH_STATUS = 12'h001;
  localparam logic [11:0] CH_QBASE = 12'h002;
  localparam logic [11:0] CH_QSIZE = 12'h003;
  localparam logic [11:0] CH_RBASE = 12'h004;
  localparam logic [11:0] CH_RSIZE = 12'h005;
  localparam logic [11:0] CH_QHEAD = 12'h006;
  localparam logic [11:0] CH_QTAIL = 12'h007;
  localparam logic [11:0] CH_RHEAD = 12'h008;
  localparam logic [11:0] CH_RTAIL = 12'h009;
  localparam logic [11:0] CH_UNDERRUN = 12'h00A;
  localparam logic [11:0] CH_OVERRUN = 12'h00B;
  localparam logic [11:0] CH_UCODE = 12'h100;

  // channel STATUS bits
  localparam int ST_RUNNING = 0;
  localparam int ST_REFUSED = 4;

  // BFM mode
  localparam int BFM_DRIVE = 1;

  // ALU functions
  localparam int ALU_ADDI = 0;
  localparam int ALU_ANDI = 1;
  localparam int ALU_ADD = 7;

  // uncontended crossbar latency, request register to response register
  localparam int BANK_LATENCY = 6;

  // queue and transaction sizes in words
  localparam int MIN_RING_WORDS = 32;
  localparam int MAX_RING_WORDS = 1024;

  // egress ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_PATTERN = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD = 3;

  // emulator samples from case files or from the echo pattern
  localparam int SAMPLE_FILE = 0;
  localparam int SAMPLE_ECHO = 1;

  // minimum reset lengths in ns
  localparam real CORE_RESET_NS = 20.0;
  localparam real HOST_RESET_NS = 20.0;
  localparam real CFG_RESET_NS = 40.0;

  // error accounting
  int error_count = 0;
  int max_errors = 1;

  function automatic void fail(string message);
    error_count++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL after %0d error(s)", error_count);
      $finish;
    end
  endfunction

  function automatic logic [15:0] chan_reg(int channel, logic [11:0] offset);
    return {4'(channel + 1), offset};
  endfunction

  function automatic logic [3:0] bank_of(logic [11:0] addr);
    return addr[3:0] + addr[11:8];
  endfunction

  // microcode encoding
  function automatic logic [31:0] op_nop();
    return 32'h0;
  endfunction

  function automatic logic [31:0] op_ldq(bit drive, int rd);
    return {4'h1, drive, 1'b0, 2'(rd), 24'h0};
  endfunction

  function automatic logic [31:0] op_lda(bit drive, int rd, int ra, int offset);
    return {4'h2, drive, 1'b0, 2'(rd), 2'(ra), 10'h0, 12'(offset)};
  endfunction

  function automatic logic [31:0] op_sts();
    return {4'h3, 28'h0};
  endfunction

  function automatic logic [31:0] op_std(int ra);
    return {4'h4, 4'h0, 2'(ra), 22'h0};
  endfunction

  function automatic logic [31:0] op_end(int user);
    return {4'h5, 12'h0, 16'(user)};
  endfunction

  function automatic logic [31:0] op_alu(int rd, int ra, int func, int imm);
    return {4'h6, 2'b0, 2'(rd), 2'(ra), 3'(func), 3'b0, 16'(imm)};
  endfunction

  function automatic logic [31:0] op_bfm(int mode, int capture, int waits, int count);
    return {4'h8, 3'(mode), 2'(capture), 3'b0, 4'(waits), 16'(count)};
  endfunction

  function automatic logic [31:0] op_loop(int counter, int last, int count);
    return {4'h9, 2'(counter), 1'b0, 1'b0, 2'b0, 8'(last), 14'(count)};
  endfunction

  function automatic logic [31:0] op_loop_reg(int counter, int last, int ra);
    return {4'h9, 2'(counter), 1'b1, 1'b0, 2'(ra), 8'(last), 14'h0};
  endfunction

  function automatic logic [31:0] op_br(int cond, int ra, int target);
    return {4'hA, 3'(cond), 1'b0, 2'(ra), 14'h0, 8'(target)};
  endfunction

  function automatic logic [31:0] op_halt();
    return {4'hC, 28'h0};
  endfunction

  // 32-bit integer hash
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // self-describing queue word: channel, transaction, word index, check
  function automatic logic [63:0] queue_word(int channel, int txn, int index);
    logic [31:0] key;
    key = {4'h5, 4'(channel), 16'(txn), 8'(index)};
    return {key, mix32(key)};
  endfunction

  function automatic bit queue_word_ok(logic [63:0] word);
    return word[63:60] == 4'h5 && word[31:0] == mix32(word[63:32]);
  endfunction

  // self-describing sample: channel, reset epoch, step, check
  function automatic logic [63:0] sample_word(int channel, int epoch, int step);
    logic [31:0] key;
    key = {4'hA, 4'(channel), 8'(epoch), 16'(step)};
    return {key, mix32(key ^ 32'h5a5a_0000)};
  endfunction

  // record header fields
  function automatic logic [63:0] record_header(int length, bit continuation, bit padded,
                                                int serial, int user, int channel);
    return {13'h0, 3'(channel), 16'(user), 8'(serial), 6'h0, padded, continuation, 16'(length)};
  endfunction

endpackage
