// Sheffield-XTR top-level testbench
`timescale 1ns/1ps

module xtr_tb #(
  parameter int NUM_CHANNELS = 4
);
  import xtr_tb_pkg::*;

  localparam int N = MAX_CHANNELS;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_STEPS = 32768;
  localparam int MAX_EGRESS = 16384;
  localparam int MAX_IDS = 4096;
  localparam int ECHO_WORDS = 12;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_ECHO = 2;

  // clocks and resets
  real core_period;
  real host_period;
  real cfg_period;
  logic core_clk;
  logic host_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic cfg_rst_n;

  initial begin
    core_period = 1.176;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    host_period = 2.5;
    if ($value$plusargs("host_period_ns=%f", host_period)) ;
    host_clk = 0;
    #0.313;
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  initial begin
    cfg_period = 10.0;
    if ($value$plusargs("cfg_period_ns=%f", cfg_period)) ;
    cfg_clk = 0;
    #0.771;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // design ports
  logic           emu_step;
  logic           emu_stall;
  logic [64*N-1:0] emu_drive;
  logic [64*N-1:0] emu_sample;
  logic           ingress_valid;
  logic [7:0]     ingress_ready;
  logic [127:0]   ingress_data;
  logic [2:0]     ingress_chan;
  logic           ingress_last;
  logic           egress_valid;
  logic           egress_ready;
  logic [127:0]   egress_data;
  logic [2:0]     egress_chan;
  logic           egress_last;
  logic           reg_req;
  logic           reg_ack;
  logic           reg_write;
  logic [15:0]    reg_addr;
  logic [31:0]    reg_wdata;
  logic [31:0]    reg_rdata;
  logic [31:0]    scan_out;
  logic [64*NUM_CHANNELS-1:0] dut_drive;

  // the emulator model is sized for the largest channel count
  assign emu_drive = (64*N)'(dut_drive);

  // A netlist has no NUM_CHANNELS parameter and fails to build with one given,
  // so the value is passed only in builds that define XTR_TB_CHANNELS.
  xtr
`ifdef XTR_TB_CHANNELS
    #(.NUM_CHANNELS (NUM_CHANNELS))
`endif
  dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .emu_step      (emu_step),
    .emu_stall     (emu_stall),
    .emu_drive     (dut_drive),
    .emu_sample    (emu_sample[64*NUM_CHANNELS-1:0]),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_chan  (ingress_chan),
    .ingress_last  (ingress_last),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_chan   (egress_chan),
    .egress_last   (egress_last),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // port agents
  logic         accept_valid;
  logic [2:0]   accept_chan;
  logic         accept_last;
  logic [127:0] accept_data;
  logic         beat_valid;
  logic [2:0]   beat_chan;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         cut_valid;
  logic [2:0]   cut_chan;
  logic         cut_host;

  xtr_tb_regs u_regs (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  xtr_tb_ingress u_ingress (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .core_rst_n    (core_rst_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_chan  (ingress_chan),
    .ingress_last  (ingress_last),
    .accept_valid  (accept_valid),
    .accept_chan   (accept_chan),
    .accept_last   (accept_last),
    .accept_data   (accept_data)
  );

  xtr_tb_egress u_egress (
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .core_rst_n   (core_rst_n),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_chan  (egress_chan),
    .egress_last  (egress_last),
    .beat_valid   (beat_valid),
    .beat_chan    (beat_chan),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .cut_valid    (cut_valid),
    .cut_chan     (cut_chan),
    .cut_host     (cut_host)
  );

  xtr_tb_emu #(.N(N), .MAX_STEPS(MAX_STEPS)) u_emu (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .emu_step   (emu_step),
    .emu_sample (emu_sample),
    .emu_stall  (emu_stall),
    .emu_drive  (emu_drive)
  );

  // run selection
  string test;
  string case_list;
  int seed;
  real timeout_us;
  logic [31:0] rng;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // watchdog, a few times the length of a passing run
  initial begin
    #(0.5);
    case (test)
      "workload": timeout_us = 250.0;
      "latency": timeout_us = 250.0;
      "resets": timeout_us = 400.0;
      "reset_min": timeout_us = 800.0;
      "mixed": timeout_us = 400.0;
      "ring_writes": timeout_us = 900.0;
      "reset_access": timeout_us = 300.0;
      "max_txn_rise": timeout_us = 500.0;
      "egress_rate": timeout_us = 200.0;
      "egress_mixed": timeout_us = 800.0;
      default: timeout_us = 100.0;
    endcase
    if ($value$plusargs("timeout_us=%f", timeout_us)) ;
    #(timeout_us * 1000.0);
    $display("[%0t] ERROR watchdog: run %s did not finish in %0.0f us", $realtime, test, timeout_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // progress lines
  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test, message);
  endfunction

  // checking state

  int check_mode;

  // case files
  logic [31:0]  case_config [64];
  logic [47:0]  case_regs [256];
  logic [31:0]  case_ucode [N][256];
  logic [135:0] case_ingress [MAX_BEATS];
  logic [63:0]  case_drive [N][MAX_STEPS];
  logic [131:0] case_egress [N][MAX_EGRESS];
  int case_drive_count [N];
  int case_drive_checked [N];
  int case_egress_count [N];
  int case_egress_got [N];
  int case_ingress_beats;

  // echo traffic: self-describing queue words played back and sampled
  int echo_epoch;
  bit echo_flowing;
  int echo_length [N];
  bit echo_enabled [N];
  bit echo_traffic [N];
  bit echo_standby [N];
  int echo_max_beats;
  int echo_backlog;
  int echo_next_id [N];
  int echo_words [N][MAX_IDS];
  byte echo_state [N][MAX_IDS];
  byte echo_fate [N][MAX_IDS];
  realtime echo_done_at [N][MAX_IDS];
  int echo_expect_txn [N];
  int echo_expect_word [N];
  int echo_played [N];
  int echo_record [N];
  bit echo_skip_ok [N];
  bit echo_resend [N];
  int echo_skipped_records;
  int echo_lost_txns;
  bit rx_open [N];
  int rx_record [N];
  int rx_word [N];
  bit host_reset_seen;
  bit core_reset_seen;

  localparam byte STATE_QUEUED = 0;
  localparam byte STATE_STARTED = 1;
  localparam byte STATE_DONE = 2;
  localparam byte FATE_ALIVE = 0;
  localparam byte FATE_MAYBE = 1;
  localparam byte FATE_LOST = 2;

  // measurement window at the host ports
  bit window_open;
  int window_host_cycles;
  int window_ingress;
  int window_egress;

  initial begin
    check_mode = CHECK_NONE;
    echo_epoch = 0;
    echo_flowing = 0;
    echo_max_beats = 8;
    echo_backlog = 12;
    echo_skipped_records = 0;
    echo_lost_txns = 0;
    host_reset_seen = 0;
    core_reset_seen = 0;
    window_open = 0;
    window_host_cycles = 0;
    window_ingress = 0;
    window_egress = 0;
    case_ingress_beats = 0;
    for (int c = 0; c < num_channels; c++) begin
      echo_length[c] = 1;
      echo_enabled[c] = 0;
      echo_traffic[c] = 0;
      echo_standby[c] = 0;
      echo_next_id[c] = 0;
      echo_expect_txn[c] = 0;
      echo_expect_word[c] = 0;
      echo_played[c] = 0;
      echo_record[c] = 0;
      echo_skip_ok[c] = 0;
      echo_resend[c] = 0;
      rx_open[c] = 0;
      rx_record[c] = 0;
      rx_word[c] = 0;
      case_drive_count[c] = 0;
      case_drive_checked[c] = 0;
      case_egress_count[c] = 0;
      case_egress_got[c] = 0;
    end
  end

  // one number per channel, for progress lines
  function automatic string per_channel(int values [N]);
    string text;
    text = "";
    for (int c = 0; c < num_channels; c++) text = {text, $sformatf(" %0d", values[c])};
    return text;
  endfunction

  // record length of an echo channel: header, payload, pad to even
  function automatic int echo_record_words(int c);
    return (echo_length[c] + 2) & ~1;
  endfunction

  function automatic int echo_records_due(int c);
    return u_emu.step_count[c] > 3 ? (u_emu.step_count[c] - 3) / echo_length[c] : 0;
  endfunction

  function automatic int echo_user(int c);
    return 16'hE000 | echo_length[c];
  endfunction

  // drive words

  function automatic void echo_drive(int c, int step, logic [63:0] word);
    int txn;
    int index;
    if (!queue_word_ok(word) || int'(word[59:56]) != c) begin
      fail($sformatf("channel %0d step %0d drove 0x%016h, not a queue word of the channel",
                     c, step, word));
      return;
    end
    txn = int'(word[55:40]);
    index = int'(word[39:32]);
    if (txn != echo_expect_txn[c] || index != echo_expect_word[c]) begin
      if (echo_expect_word[c] == 0 && index == 0 && txn > echo_expect_txn[c]) begin
        for (int t = echo_expect_txn[c]; t < txn; t++)
          if (echo_fate[c][t] == FATE_ALIVE) begin
            fail($sformatf("channel %0d step %0d skipped transaction %0d, which must survive",
                           c, step, t));
            return;
          end
        echo_lost_txns += txn - echo_expect_txn[c];
        echo_expect_txn[c] = txn;
      end else begin
        fail($sformatf("channel %0d step %0d drove transaction %0d word %0d, expected %0d word %0d",
                       c, step, txn, index, echo_expect_txn[c], echo_expect_word[c]));
        return;
      end
    end
    if (index == 0 && echo_fate[c][txn] == FATE_LOST)
      fail($sformatf("channel %0d step %0d plays transaction %0d, which a reset must have dropped",
                     c, step, txn));
    echo_played[c]++;
    echo_expect_word[c]++;
    if (echo_expect_word[c] >= echo_words[c][txn]) begin
      echo_expect_word[c] = 0;
      echo_expect_txn[c]++;
    end
  endfunction

  function automatic void case_drive_check(int c, int step, logic [63:0] word);
    if (step < case_drive_count[c]) begin
      if (word !== case_drive[c][step])
        fail($sformatf("channel %0d step %0d: emu_drive 0x%016h, expected 0x%016h",
                       c, step, word, case_drive[c][step]));
      case_drive_checked[c]++;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int c = 0; c < num_channels; c++)
      if (u_emu.drive_valid[c]) begin
        if (check_mode == CHECK_CASE) case_drive_check(c, u_emu.drive_step[c], u_emu.drive_word[c]);
        else if (check_mode == CHECK_ECHO) echo_drive(c, u_emu.drive_step[c], u_emu.drive_word[c]);
      end
  end

  // egress beats

  // With beat_summary set, wrong beats are counted and the first is kept for one error line.
  bit beat_summary;
  int beats_wrong [N];
  string first_wrong [N];

  initial begin
    beat_summary = 0;
    for (int c = 0; c < N; c++) begin
      beats_wrong[c] = 0;
      first_wrong[c] = "";
    end
  end

  function automatic void case_beat(int c, bit last, logic [127:0] data);
    int index;
    string message;
    index = case_egress_got[c];
    message = "";
    if (index >= case_egress_count[c])
      message = $sformatf("channel %0d egress beat %0d is beyond the %0d expected: 0x%032h",
                          c, index, case_egress_count[c], data);
    else if (data !== case_egress[c][index][127:0] || last !== case_egress[c][index][128])
      message = $sformatf("channel %0d egress beat %0d: last %0b data 0x%032h, expected last %0b data 0x%032h",
                          c, index, last, data, case_egress[c][index][128], case_egress[c][index][127:0]);
    if (message != "") begin
      if (!beat_summary) begin
        fail(message);
        if (index >= case_egress_count[c]) return;
      end else begin
        if (beats_wrong[c] == 0) first_wrong[c] = message;
        beats_wrong[c]++;
      end
    end
    case_egress_got[c]++;
  endfunction

  function automatic void echo_word(int c, int position, logic [63:0] word);
    logic [63:0] expected;
    if (position <= echo_length[c])
      expected = sample_word(c, echo_epoch, rx_record[c] * echo_length[c] + position - 1);
    else
      expected = '0;
    if (word !== expected)
      fail($sformatf("channel %0d record %0d word %0d: 0x%016h, expected 0x%016h",
                     c, rx_record[c], position, word, expected));
  endfunction

  function automatic void echo_beat(int c, bit first, bit last, logic [127:0] data);
    logic [63:0] header;
    logic [63:0] expected;
    int serial;
    int ahead;
    if (first) begin
      header = data[63:0];
      serial = int'(header[31:24]);
      ahead = (serial - echo_record[c]) & 255;
      if (ahead != 0) begin
        if (echo_resend[c]) begin
          fail($sformatf("channel %0d record %0d was cut off by a host reset and not sent again whole; record %0d followed",
                         c, echo_record[c], serial));
          return;
        end
        if (echo_skip_ok[c] && ahead < 32) begin
          echo_skipped_records += ahead;
          echo_record[c] += ahead;
        end else begin
          fail($sformatf("channel %0d record serial %0d, expected %0d",
                         c, serial, echo_record[c] & 255));
          return;
        end
      end
      expected = record_header(echo_record_words(c), 0, (echo_length[c] + 1) % 2 == 1,
                               echo_record[c] & 255, echo_user(c), c);
      if (header !== expected)
        fail($sformatf("channel %0d record %0d header 0x%016h, expected 0x%016h",
                       c, echo_record[c], header, expected));
      rx_open[c] = 1;
      rx_record[c] = echo_record[c];
      echo_word(c, 1, data[127:64]);
      rx_word[c] = 2;
    end else begin
      if (!rx_open[c]) return;
      echo_word(c, rx_word[c], data[63:0]);
      echo_word(c, rx_word[c] + 1, data[127:64]);
      rx_word[c] += 2;
    end
    if (last) begin
      rx_open[c] = 0;
      echo_record[c] = rx_record[c] + 1;
      echo_skip_ok[c] = 0;
      echo_resend[c] = 0;
    end
  endfunction

  always @(posedge host_clk) begin
    if (window_open) window_host_cycles++;
    if (beat_valid) begin
      if (window_open) window_egress++;
      if (check_mode == CHECK_CASE) case_beat(int'(beat_chan), beat_last, beat_data);
      else if (check_mode == CHECK_ECHO) echo_beat(int'(beat_chan), beat_first, beat_last, beat_data);
    end
    if (cut_valid) begin
      if (check_mode == CHECK_ECHO) begin
        rx_open[cut_chan] = 0;
        if (cut_host) echo_resend[cut_chan] = 1;
      end
      if (check_mode == CHECK_CASE) fail($sformatf("record of channel %0d cut off", cut_chan));
    end
  end

  // ingress acceptance and the effect of resets on transactions

  function automatic void echo_accept(int c, bit last, logic [127:0] data);
    int txn;
    int index;
    if (c >= num_channels) return;
    txn = int'(data[55:40]);
    index = int'(data[39:32]);
    if (index == 0) echo_state[c][txn] = STATE_STARTED;
    if (!core_rst_n || core_reset_seen) echo_fate[c][txn] = FATE_LOST;
    if (last) begin
      echo_state[c][txn] = STATE_DONE;
      echo_done_at[c][txn] = $realtime;
    end
  endfunction

  // A host reset loses the transaction in progress, and one whose last beat
  // was still in the ingress FIFO may go either way.
  function automatic void echo_host_reset();
    for (int c = 0; c < num_channels; c++)
      for (int t = 0; t < echo_next_id[c]; t++) begin
        if (echo_state[c][t] == STATE_STARTED && echo_fate[c][t] == FATE_ALIVE)
          echo_fate[c][t] = FATE_LOST;
        if (echo_state[c][t] == STATE_DONE && echo_fate[c][t] == FATE_ALIVE
            && $realtime - echo_done_at[c][t] < 100.0)
          echo_fate[c][t] = FATE_MAYBE;
      end
    for (int c = 0; c < num_channels; c++) echo_skip_ok[c] = 1;
  endfunction

  // A core reset loses every transaction that the block had seen.
  function automatic void echo_core_reset();
    for (int c = 0; c < num_channels; c++) begin
      for (int t = 0; t < echo_next_id[c]; t++)
        if (echo_state[c][t] != STATE_QUEUED) echo_fate[c][t] = FATE_LOST;
      echo_expect_txn[c] = echo_next_id[c];
      for (int t = echo_next_id[c] - 1; t >= 0; t--)
        if (echo_state[c][t] == STATE_QUEUED) echo_expect_txn[c] = t;
        else break;
      echo_expect_word[c] = 0;
    end
  endfunction

  always @(posedge host_clk) begin
    if (accept_valid) begin
      if (window_open) window_ingress++;
      if (check_mode == CHECK_ECHO) echo_accept(int'(accept_chan), accept_last, accept_data);
    end
    if (!host_rst_n && !host_reset_seen) begin
      host_reset_seen = 1;
      u_ingress.abandon_started();
      if (check_mode == CHECK_ECHO) echo_host_reset();
    end
    if (host_rst_n) host_reset_seen = 0;
    if (!core_rst_n) core_reset_seen = 1;
    else if (core_reset_seen) begin
      core_reset_seen = 0;
      if (check_mode == CHECK_ECHO) echo_core_reset();
    end
  end

  // queue one echo transaction
  function automatic void echo_send(int c, int beats);
    int txn;
    txn = echo_next_id[c];
    if (txn >= MAX_IDS) begin
      fail($sformatf("channel %0d ran out of transaction ids", c));
      return;
    end
    echo_next_id[c]++;
    echo_words[c][txn] = 2 * beats;
    echo_state[c][txn] = STATE_QUEUED;
    echo_fate[c][txn] = FATE_ALIVE;
    echo_done_at[c][txn] = 0;
    for (int b = 0; b < beats; b++)
      u_ingress.push(c, b == beats - 1, {queue_word(c, txn, 2 * b + 1), queue_word(c, txn, 2 * b)});
  endfunction

  // keep every echo channel with traffic supplied
  always @(posedge host_clk) begin
    if (check_mode == CHECK_ECHO && echo_flowing)
      for (int c = 0; c < num_channels; c++)
        if (echo_traffic[c] && u_ingress.backlog_chan(c) < echo_backlog)
          echo_send(c, random_range(1, echo_max_beats));
  end

  // register and reset helpers

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    u_regs.write(addr, data);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    u_regs.read(addr, data);
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value, input string what);
    u_regs.expect_read(addr, value, what);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // assert the chosen resets together, each for its own length; the small
  // offset keeps the assertion off the clock edge that a caller waited for
  task automatic pulse_resets(input bit core, input bit host, input bit cfg,
                              input real core_ns, input real host_ns, input real cfg_ns);
    #(0.041);
    fork
      if (core) begin
        u_emu.reset_fall = $realtime;
        core_rst_n = 0;
        #(core_ns);
        core_rst_n = 1;
      end
      if (host) begin
        host_rst_n = 0;
        #(host_ns);
        host_rst_n = 1;
      end
      if (cfg) begin
        cfg_rst_n = 0;
        #(cfg_ns);
        cfg_rst_n = 1;
      end
    join
  endtask

  // wait until the host ports have finished their drain
  task automatic wait_ports_open(input string what);
    int cycles;
    cycles = 0;
    while (ingress_ready[7] !== 1'b1) begin
      @(posedge host_clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("%s: ingress_ready still low %0d host cycles after reset", what, cycles));
        return;
      end
    end
  endtask

  task automatic reset_all();
    echo_flowing = 0;
    u_emu.run = 0;
    for (int c = 0; c < num_channels; c++) u_emu.active[c] = 0;
    pulse_resets(1, 1, 1, 100.0, 100.0, 100.0);
    wait_ports_open("reset");
  endtask

  // load microcode through the UCODE window
  task automatic load_program(input int c, input logic [31:0] words [256], input int count);
    for (int i = 0; i < count; i++) write_register(chan_reg(c, CH_UCODE + 12'(i)), words[i]);
  endtask

  // quiet time on the drive pins around an enable change
  task automatic pause_steps();
    u_emu.run = 0;
    wait_core(8);
  endtask

  task automatic wait_steps_done(input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (u_emu.steps_left != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s: %0d steps still owed after %0d core cycles (emu_stall %0b)",
                       what, u_emu.steps_left, cycles, emu_stall));
        return;
      end
    end
  endtask

  // echo traffic

  logic [31:0] program_words [256];

  // play every queue word and store one record per length samples
  function automatic void echo_program(int length);
    for (int i = 0; i < 256; i++) program_words[i] = op_nop();
    program_words[0] = op_bfm(BFM_DRIVE, 1, 0, 16'hFFFF);
    program_words[1] = op_ldq(1, 0);
    program_words[2] = op_ldq(1, 0);
    program_words[3] = op_ldq(1, 0);
    program_words[4] = op_loop(0, 6, length);
    program_words[5] = op_ldq(1, 0);
    program_words[6] = op_sts();
    program_words[7] = op_end(16'hE000 | length);
    program_words[8] = op_br(0, 0, 4);
  endfunction

  // start a reset epoch: load every channel with traffic, enable and step the chosen ones
  task automatic echo_start(input bit enable [N]);
    check_mode = CHECK_ECHO;
    for (int c = 0; c < num_channels; c++) begin
      if (enable[c] || echo_traffic[c] || echo_standby[c]) begin
        echo_program(echo_length[c]);
        load_program(c, program_words, ECHO_WORDS);
      end
    end
    echo_epoch++;
    u_emu.sample_mode = SAMPLE_ECHO;
    u_emu.restart(echo_epoch);
    for (int c = 0; c < num_channels; c++) begin
      echo_record[c] = 0;
      echo_played[c] = 0;
      echo_skip_ok[c] = 0;
      echo_resend[c] = 0;
      rx_open[c] = 0;
      echo_enabled[c] = enable[c];
    end
    for (int c = 0; c < num_channels; c++)
      if (enable[c]) write_register(chan_reg(c, CH_CTRL), 1);
    wait_core(32);
    for (int c = 0; c < num_channels; c++) u_emu.active[c] = enable[c];
    u_emu.steps_left = -1;
    u_emu.run = 1;
    echo_flowing = 1;
  endtask

  // enable one more channel in the running epoch
  task automatic echo_enable(input int c);
    pause_steps();
    write_register(chan_reg(c, CH_CTRL), 1);
    wait_core(32);
    echo_enabled[c] = 1;
    u_emu.active[c] = 1;
    u_emu.run = 1;
  endtask

  // Let every enabled channel play what it was sent, then check that all
  // complete records arrived and nothing ran short or over. The channels
  // step together, so traffic goes on until the slowest has caught up.
  task automatic echo_settle(input string what, input int limit_ns);
    int target [N];
    int waited;
    bit busy;
    for (int c = 0; c < num_channels; c++) begin
      target[c] = echo_next_id[c];
      echo_traffic[c] = echo_enabled[c];
    end

    // every transaction sent so far played
    waited = 0;
    do begin
      #(100.0);
      waited += 100;
      busy = 0;
      for (int c = 0; c < num_channels; c++)
        if (echo_enabled[c] && echo_expect_txn[c] < target[c]) busy = 1;
      if (waited > limit_ns) begin
        max_errors = error_count + num_channels + 1;
        dump_channels();
        for (int c = 0; c < num_channels; c++)
          if (echo_enabled[c] && echo_expect_txn[c] < target[c])
            fail($sformatf("%s: channel %0d stopped at transaction %0d word %0d of %0d sent (steps %0d, emu_stall %0b)",
                           what, c, echo_expect_txn[c], echo_expect_word[c], target[c],
                           u_emu.step_count[c], emu_stall));
        return;
      end
    end while (busy);
    for (int c = 0; c < num_channels; c++) echo_traffic[c] = 0;

    // Steps have stopped at the stall. The program stores a sample only after
    // loading the word three ahead, so the last three samples may stay in the
    // sample buffer; every record before them must be out.
    while (u_emu.cycle - u_emu.last_step_cycle < 64) #(50.0);
    waited = 0;
    do begin
      #(100.0);
      waited += 100;
      busy = 0;
      for (int c = 0; c < num_channels; c++)
        if (echo_enabled[c] && echo_record[c] < echo_records_due(c)) busy = 1;
      if (waited > limit_ns) begin
        max_errors = error_count + num_channels + 1;
        dump_channels();
        for (int c = 0; c < num_channels; c++)
          if (echo_enabled[c] && echo_record[c] < echo_records_due(c))
            fail($sformatf("%s: channel %0d sent %0d records for %0d steps of %0d samples",
                           what, c, echo_record[c], u_emu.step_count[c], echo_length[c]));
        return;
      end
    end while (busy);
    echo_counters(what);
    note($sformatf("%s: settled, steps%s", what, per_channel(u_emu.step_count)));
  endtask

  // channel registers, printed when a phase gets stuck
  task automatic dump_channels();
    logic [31:0] value [10];
    for (int c = 0; c < num_channels; c++) begin
      read_register(chan_reg(c, CH_STATUS), value[0]);
      read_register(chan_reg(c, CH_QHEAD), value[1]);
      read_register(chan_reg(c, CH_QTAIL), value[2]);
      read_register(chan_reg(c, CH_RHEAD), value[3]);
      read_register(chan_reg(c, CH_RTAIL), value[4]);
      read_register(chan_reg(c, CH_UNDERRUN), value[5]);
      read_register(chan_reg(c, CH_OVERRUN), value[6]);
      $display("channel %0d: STATUS 0x%08h QHEAD %0d QTAIL %0d RHEAD %0d RTAIL %0d UNDERRUN %0d OVERRUN %0d, %0d steps, %0d egress beats",
               c, value[0], value[1], value[2], value[3], value[4], value[5], value[6],
               u_emu.step_count[c], u_egress.received_chan[c]);
    end
  endtask

  task automatic echo_counters(input string what);
    for (int c = 0; c < num_channels; c++)
      if (echo_enabled[c]) begin
        expect_register(chan_reg(c, CH_UNDERRUN), 0, $sformatf("%s: UNDERRUN of channel %0d", what, c));
        expect_register(chan_reg(c, CH_OVERRUN), 0, $sformatf("%s: OVERRUN of channel %0d", what, c));
      end
  endtask

  // generated cases

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
  endtask

  logic [63:0]  file_words64 [MAX_STEPS];
  logic [131:0] file_words132 [MAX_EGRESS];
  logic [31:0]  file_words32 [256];

  int case_used;
  int case_steps;
  int case_spacing;

  task automatic load_case(input string name);
    string dir;
    string path;
    dir = {"tests/cases/", name, "/"};
    path = {dir, "config.hex"};
    require_file(path);
    for (int i = 0; i < 64; i++) case_config[i] = '0;
    $readmemh(path, case_config);
    case_used = int'(case_config[0]);
    case_steps = int'(case_config[1]);
    case_spacing = int'(case_config[2]);
    if (case_used < 1 || case_used > num_channels || case_steps > MAX_STEPS || case_spacing < 2)
      fail($sformatf("case %s: config uses %0d channels, %0d steps, spacing %0d",
                     name, case_used, case_steps, case_spacing));

    for (int i = 0; i < 256; i++) case_regs[i] = '0;
    if (case_config[5] != 0) begin
      path = {dir, "regs.hex"};
      require_file(path);
      $readmemh(path, case_regs);
    end

    for (int i = 0; i < MAX_BEATS; i++) case_ingress[i] = {4'hF, 132'h0};
    path = {dir, "ingress.hex"};
    require_file(path);
    $readmemh(path, case_ingress);
    case_ingress_beats = 0;
    while (case_ingress_beats < MAX_BEATS && case_ingress[case_ingress_beats][135:132] != 4'hF)
      case_ingress_beats++;

    for (int c = 0; c < num_channels; c++) begin
      case_drive_count[c] = c < case_used ? int'(case_config[40 + c]) : 0;
      case_egress_count[c] = c < case_used ? int'(case_config[32 + c]) : 0;
      case_drive_checked[c] = 0;
      case_egress_got[c] = 0;
      if (c >= case_used) continue;

      for (int i = 0; i < 256; i++) file_words32[i] = 32'hC000_0000;
      path = $sformatf("%sucode_c%0d.hex", dir, c);
      require_file(path);
      $readmemh(path, file_words32);
      for (int i = 0; i < 256; i++) case_ucode[c][i] = file_words32[i];

      for (int i = 0; i < MAX_STEPS; i++) file_words64[i] = '0;
      path = $sformatf("%ssample_c%0d.hex", dir, c);
      require_file(path);
      $readmemh(path, file_words64);
      for (int i = 0; i < MAX_STEPS; i++) u_emu.sample_mem[c][i] = file_words64[i];

      for (int i = 0; i < MAX_STEPS; i++) file_words64[i] = '0;
      if (case_drive_count[c] > 0) begin
        path = $sformatf("%sdrive_c%0d.hex", dir, c);
        require_file(path);
        $readmemh(path, file_words64);
      end
      for (int i = 0; i < MAX_STEPS; i++) case_drive[c][i] = file_words64[i];

      for (int i = 0; i < MAX_EGRESS; i++) file_words132[i] = '0;
      if (case_egress_count[c] > 0) begin
        path = $sformatf("%segress_c%0d.hex", dir, c);
        require_file(path);
        $readmemh(path, file_words132);
      end
      for (int i = 0; i < MAX_EGRESS; i++) case_egress[c][i] = file_words132[i];
    end
  endtask

  // microcode words up to the last one that differs from the fill, plus a margin
  function automatic int program_length(int c);
    int last;
    last = 0;
    for (int i = 0; i < 256; i++)
      if (case_ucode[c][i] != 32'hC000_0000) last = i;
    return last + 4 > 256 ? 256 : last + 4;
  endfunction

  // reset, load and start a case; single-step cases leave stepping to the caller
  task automatic start_case(input string name, input bit single_step);
    load_case(name);
    note($sformatf("case %s: %0d channels, %0d steps at spacing %0d, %0d ingress beats",
                   name, case_used, case_steps, case_spacing, case_ingress_beats));
    reset_all();
    check_mode = CHECK_CASE;
    expect_register(REG_ID, id_value(), "ID");

    for (int c = 0; c < case_used; c++) begin
      for (int i = 0; i < 256; i++) program_words[i] = case_ucode[c][i];
      load_program(c, program_words, program_length(c));
    end
    for (int i = 0; i < int'(case_config[5]); i++)
      write_register(case_regs[i][47:32], case_regs[i][31:0]);
    for (int c = 0; c < case_used; c++) write_register(chan_reg(c, CH_CTRL), 1);

    // host ports
    u_ingress.clear();
    u_ingress.strict_order = 1;
    u_ingress.density = int'(case_config[4]);
    if (case_config[3] == 1) u_egress.ready_mode = READY_ALWAYS;
    else u_egress.set_pattern(case_config[3]);
    for (int i = 0; i < case_ingress_beats; i++)
      u_ingress.push(int'(case_ingress[i][135:132]), case_ingress[i][128], case_ingress[i][127:0]);

    // emulator
    u_emu.sample_mode = SAMPLE_FILE;
    u_emu.spacing = case_spacing;
    u_emu.restart(0);
    wait_core(32);
    for (int c = 0; c < num_channels; c++) u_emu.active[c] = c < case_used;
    u_emu.steps_left = single_step ? 0 : case_steps;
    u_emu.run = 1;
  endtask

  // wait for the expected outputs of a case, then compare its counters
  task automatic finish_case(input string name, input int limit_ns);
    int waited;
    bit busy;
    logic [31:0] value;
    waited = 0;
    do begin
      #(200.0);
      waited += 200;
      busy = u_emu.steps_left != 0 || u_ingress.backlog() != 0;
      for (int c = 0; c < case_used; c++)
        if (case_egress_got[c] < case_egress_count[c]) busy = 1;
      if (waited > limit_ns) begin
        fail($sformatf("case %s: %0d steps owed, %0d ingress beats unsent, egress beats%s of%s, emu_stall %0b",
                       name, u_emu.steps_left, u_ingress.backlog(), per_channel(case_egress_got),
                       per_channel(case_egress_count), emu_stall));
        return;
      end
    end while (busy);

    // nothing more may arrive
    #(1000.0);
    for (int c = 0; c < case_used; c++)
      if (case_drive_checked[c] != case_drive_count[c])
        fail($sformatf("case %s: channel %0d checked %0d drive words of %0d",
                       name, c, case_drive_checked[c], case_drive_count[c]));
    for (int c = 0; c < case_used; c++) begin
      expect_register(chan_reg(c, CH_UNDERRUN), case_config[16 + c], $sformatf("case %s UNDERRUN %0d", name, c));
      expect_register(chan_reg(c, CH_OVERRUN), case_config[24 + c], $sformatf("case %s OVERRUN %0d", name, c));
    end
    expect_register(REG_DROP_COUNT, case_config[6], $sformatf("case %s DROP_COUNT", name));
    read_register(REG_STEP_COUNT, value);
    if (value != 32'(u_emu.total_steps))
      fail($sformatf("case %s: STEP_COUNT %0d, %0d steps given", name, value, u_emu.total_steps));
    expect_register(REG_STALL_COUNT, u_emu.stall_counted, $sformatf("case %s STALL_COUNT", name));
    note($sformatf("case %s passed: %0d steps, egress beats%s", name, u_emu.total_steps,
                   per_channel(case_egress_got)));
    u_emu.total_steps = 0;
  endtask

  task automatic run_case(input string name);
    start_case(name, 0);
    finish_case(name, 60000);
  endtask

  // runs

  // directed cases named by +case, one after another
  task automatic run_cases();
    string name;
    name = "";
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (name.len() > 0) run_case(name);
        name = "";
      end else begin
        name = {name, string'(case_list[i])};
      end
    end
  endtask

  // sustained workload with the throughput figures
  task automatic run_workload();
    logic [31:0] cycles;
    logic [31:0] accesses;
    real lowest;
    real percent;
    start_case("workload", 0);
    fork
      begin
        wait (u_emu.total_steps >= case_steps / 8);
        write_register(REG_PERF_CTRL, 1);
        window_host_cycles = 0;
        window_ingress = 0;
        window_egress = 0;
        window_open = 1;
        note("measurement window open");
        wait (u_emu.total_steps >= case_steps * 7 / 8 || u_ingress.backlog() < case_ingress_beats / 8);
        write_register(REG_PERF_CTRL, 2);
        window_open = 0;
        note("measurement window closed");
      end
      finish_case("workload", 180000);
    join

    read_register(REG_CYCLE_COUNT, cycles);
    lowest = 100.0;
    for (int c = 0; c < case_used; c++) begin
      read_register(REG_ACCESS_COUNT + 16'(c), accesses);
      percent = cycles == 0 ? 0.0 : 100.0 * real'(accesses) / real'(cycles);
      note($sformatf("channel %0d: %0d accesses in %0d core cycles, %0.2f%%", c, accesses, cycles, percent));
      if (percent < lowest) lowest = percent;
    end
    for (int r = num_channels; r < num_channels + 2; r++) begin
      read_register(REG_ACCESS_COUNT + 16'(r), accesses);
      note($sformatf("requester %0d: %0d accesses", r, accesses));
    end
    note($sformatf("host window: %0d host cycles, %0d ingress beats, %0d egress beats",
                   window_host_cycles, window_ingress, window_egress));
    $display("FIGURE channel_access_pct %0.2f", lowest);
    $display("FIGURE ingress_beat_pct %0.2f",
             window_host_cycles == 0 ? 0.0 : 100.0 * real'(window_ingress) / real'(window_host_cycles));
    $display("FIGURE egress_beat_pct %0.2f",
             window_host_cycles == 0 ? 0.0 : 100.0 * real'(window_egress) / real'(window_host_cycles));
  endtask

  // latency of every requester and bank pair, and register collisions

  int latency_table [MAX_REQ][16];

  task automatic probe_latency(input int r, input int bank, input string what);
    logic [31:0] value;
    read_register(REG_LATENCY + 16'(r), value);
    if (value[7:0] == 8'hFF || value[7:0] != value[15:8])
      fail($sformatf("%s: LATENCY %0d reads 0x%08h after one request to bank %0d", what, r, value, bank));
    else if (int'(value[15:8]) != BANK_LATENCY)
      fail($sformatf("%s: %0d cycles for one request to bank %0d, expected %0d", what, value[15:8], bank, BANK_LATENCY));
    latency_table[r][bank] = int'(value[15:8]);
  endtask

  task automatic poll_register(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      read_register(addr, data);
      if (data == value) return;
    end
    fail($sformatf("%s: register 0x%04h reads 0x%08h, waited for 0x%08h", what, addr, data, value));
  endtask

  // pick a ring base near the default so that position maps to bank
  function automatic int base_for_bank(int region, int position, int bank);
    for (int x = 0; x < 16; x++)
      if (bank_of(12'(region + x + position % 256)) == 4'(bank)) return region + x;
    return region;
  endfunction

  task automatic run_latency();
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] accesses;
    int position;
    int base;
    int records;
    int high;
    int low;
    string line;

    // channel requesters: the latency case steps one access at a time
    start_case("latency", 1);
    for (int j = 0; j < case_steps; j++) begin
      if (j < 16 * case_used) write_register(REG_PERF_CTRL, 1);
      u_emu.steps_left = 1;
      wait_steps_done(20000, $sformatf("latency step %0d", j));
      wait_core(40);
      if (j < 16 * case_used) probe_latency(j / 16, j % 16, $sformatf("channel %0d", j / 16));
    end
    finish_case("latency", 50000);

    // register map after reset
    reset_all();
    check_mode = CHECK_NONE;
    note("register reset values");
    expect_register(REG_ID, id_value(), "ID");
    expect_register(REG_MAX_TXN, 256, "MAX_TXN");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_DROP_COUNT, 0, "DROP_COUNT");
    expect_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");
    expect_register(REG_LATENCY, 32'hFF, "LATENCY");
    for (int c = 0; c < num_channels; c++) begin
      expect_register(chan_reg(c, CH_CTRL), 0, "CTRL");
      expect_register(chan_reg(c, CH_QBASE), 512 * c, "QBASE");
      expect_register(chan_reg(c, CH_QSIZE), 256, "QSIZE");
      expect_register(chan_reg(c, CH_RBASE), 512 * c + 256, "RBASE");
      expect_register(chan_reg(c, CH_RSIZE), 256, "RSIZE");
      expect_register(chan_reg(c, CH_QTAIL), 0, "QTAIL");
      expect_register(chan_reg(c, CH_RHEAD), 0, "RHEAD");
    end
    expect_register(16'h0008, 0, "unmapped global address");
    expect_register(chan_reg(num_channels, CH_QBASE), 0, "page of a channel that does not exist");
    write_register(chan_reg(num_channels, CH_QBASE), 32'h55);
    expect_register(chan_reg(num_channels, CH_QBASE), 0, "write to a page of a channel that does not exist");
    check_size_rules();

    // channels beyond those of the latency case: one read of each bank
    for (int c = case_used; c < num_channels; c++) begin
      note($sformatf("channel %0d requester", c));
      for (int i = 0; i < 256; i++) program_words[i] = op_halt();
      program_words[0] = op_alu(3, 3, 1, 0);
      program_words[2] = op_alu(2, 1, 0, 0);
      for (int bank = 0; bank < 16; bank++) begin
        program_words[1] = op_lda(0, 1, 3, bank);
        load_program(c, program_words, bank == 0 ? 5 : 2);
        write_register(REG_PERF_CTRL, 1);
        write_register(chan_reg(c, CH_CTRL), 3);
        wait_core(64);
        probe_latency(c, bank, $sformatf("channel %0d", c));
      end
      write_register(chan_reg(c, CH_CTRL), 0);
    end

    // host write requester: one beat into each bank, queue base set per bank
    note("host write requester");
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_loop(0, 1, 16383);
    program_words[1] = op_ldq(0, 0);
    program_words[2] = op_br(0, 0, 0);
    program_words[3] = op_nop();
    program_words[4] = op_nop();
    load_program(0, program_words, 5);
    u_ingress.clear();
    u_ingress.strict_order = 0;
    u_ingress.density = 100;
    for (int bank = 0; bank < 16; bank++) begin
      write_register(chan_reg(0, CH_CTRL), 0);
      read_register(chan_reg(0, CH_QTAIL), value);
      position = int'(value);
      expect_register(chan_reg(0, CH_QHEAD), value, "QHEAD of a drained queue");
      base = base_for_bank(0, position, bank);
      write_register(chan_reg(0, CH_QBASE), base);
      expect_register(chan_reg(0, CH_QBASE), base, "QBASE of a disabled channel with an empty queue");
      write_register(chan_reg(0, CH_CTRL), 1);
      write_register(REG_PERF_CTRL, 1);
      u_ingress.push(0, 1, {queue_word(0, bank, 1), queue_word(0, bank, 0)});
      poll_register(chan_reg(0, CH_QHEAD), position + 2, "queue consumed");
      probe_latency(host_write_req(), bank, "host write");
    end
    write_register(chan_reg(0, CH_CTRL), 0);

    // host read requester: one record with its header in each bank
    note("host read requester");
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_end(16'h1234);
    load_program(1, program_words, 3);
    for (int bank = 0; bank < 16; bank++) begin
      write_register(chan_reg(1, CH_CTRL), 0);
      read_register(chan_reg(1, CH_RTAIL), value);
      position = int'(value);
      base = base_for_bank(768, position, bank);
      write_register(chan_reg(1, CH_RBASE), base);
      expect_register(chan_reg(1, CH_RBASE), base, "RBASE of a disabled channel");
      write_register(REG_PERF_CTRL, 1);
      records = u_egress.records;
      write_register(chan_reg(1, CH_CTRL), 3);
      for (int i = 0; i < 2000 && u_egress.records == records; i++) @(posedge host_clk);
      if (u_egress.records == records) fail($sformatf("no record from channel 1 for bank %0d", bank));
      probe_latency(host_read_req(), bank, "host read");
    end
    write_register(chan_reg(1, CH_CTRL), 0);

    // table and figures
    high = 0;
    low = 1000;
    $display("latency in core cycles, requester by bank");
    line = "requester ";
    for (int bank = 0; bank < 16; bank++) line = {line, $sformatf("%4d", bank)};
    $display("%s", line);
    for (int r = 0; r < num_channels + 2; r++) begin
      line = r < num_channels ? $sformatf("channel %0d ", r) : (r == num_channels ? "host wr   " : "host rd   ");
      for (int bank = 0; bank < 16; bank++) begin
        line = {line, $sformatf("%4d", latency_table[r][bank])};
        if (latency_table[r][bank] > high) high = latency_table[r][bank];
        if (latency_table[r][bank] < low) low = latency_table[r][bank];
      end
      $display("%s", line);
    end
    $display("FIGURE bank_latency_max %0d", high);
    $display("FIGURE bank_latency_min %0d", low);

    // One channel alone issues a read every cycle. Register loads alone cannot
    // do it, since each register holds at most three loads, so every other
    // load goes to the drive buffer and the steps drain it.
    note("single requester rate");
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_alu(3, 3, 1, 0);
    program_words[1] = op_bfm(BFM_DRIVE, 0, 0, 16'hFFFF);
    program_words[2] = op_loop(0, 8, 16383);
    program_words[3] = op_lda(0, 0, 3, 0);
    program_words[4] = op_lda(1, 0, 3, 1);
    program_words[5] = op_lda(0, 1, 3, 2);
    program_words[6] = op_lda(1, 0, 3, 3);
    program_words[7] = op_lda(0, 2, 3, 4);
    program_words[8] = op_lda(1, 0, 3, 5);
    program_words[9] = op_halt();
    program_words[10] = op_nop();
    load_program(2, program_words, 11);
    write_register(chan_reg(2, CH_CTRL), 1);
    u_emu.restart(0);
    u_emu.active[2] = 1;
    u_emu.spacing = 2;
    u_emu.steps_left = -1;
    u_emu.run = 1;
    #(200.0);
    write_register(REG_PERF_CTRL, 1);
    #(400.0);
    write_register(REG_PERF_CTRL, 2);
    read_register(REG_CYCLE_COUNT, cycles);
    read_register(REG_ACCESS_COUNT + 16'd2, accesses);
    note($sformatf("channel 2 alone: %0d accesses in %0d core cycles", accesses, cycles));
    if (cycles == 0 || real'(accesses) < 0.95 * real'(cycles))
      fail($sformatf("a single channel reached %0d accesses in %0d core cycles", accesses, cycles));
    pause_steps();
    u_emu.active[2] = 0;
    write_register(chan_reg(2, CH_CTRL), 0);

    // collisions on the register port
    note("register collisions");
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_br(0, 0, 0);
    program_words[1] = op_nop();
    program_words[2] = op_nop();
    load_program(1, program_words, 3);
    load_program(2, program_words, 3);
    write_register(chan_reg(1, CH_CTRL), 3);
    write_register(chan_reg(2, CH_CTRL), 3);
    expect_register(chan_reg(1, CH_UCODE), op_br(0, 0, 0), "microcode read of a running channel");
    read_register(chan_reg(1, CH_STATUS), value);
    if (!value[ST_RUNNING] || value[ST_REFUSED])
      fail($sformatf("STATUS of a running channel reads 0x%08h", value));
    write_register(chan_reg(1, CH_UCODE + 12'd2), 32'h1234_5678);
    expect_register(chan_reg(1, CH_UCODE + 12'd2), op_nop(), "microcode after a write to a running channel");
    read_register(chan_reg(1, CH_STATUS), value);
    if (!value[ST_REFUSED]) fail("microcode write to a running channel did not set the refused bit");

    write_register(chan_reg(2, CH_QBASE), 12'h123);
    expect_register(chan_reg(2, CH_QBASE), 512 * 2, "QBASE after a write to an enabled channel");
    write_register(chan_reg(2, CH_RSIZE), 64);
    expect_register(chan_reg(2, CH_RSIZE), 256, "RSIZE after a write to an enabled channel");
    read_register(chan_reg(2, CH_STATUS), value);
    if (!value[ST_REFUSED]) fail("ring write to an enabled channel did not set the refused bit");

    write_register(chan_reg(0, CH_QSIZE), 100);
    expect_register(chan_reg(0, CH_QSIZE), 256, "QSIZE after an invalid size");
    write_register(chan_reg(0, CH_QSIZE), 128);
    expect_register(chan_reg(0, CH_QSIZE), 256, "QSIZE after a size below MAX_TXN");
    read_register(chan_reg(0, CH_STATUS), value);
    if (!value[ST_REFUSED]) fail("refused QSIZE write did not set the refused bit");

    write_register(chan_reg(3, CH_RSIZE), 64);
    expect_register(chan_reg(3, CH_RSIZE), 64, "RSIZE of a disabled channel");
    write_register(chan_reg(3, CH_RBASE), 12'h7C0);
    expect_register(chan_reg(3, CH_RBASE), 12'h7C0, "RBASE of a disabled channel");
    read_register(chan_reg(3, CH_STATUS), value);
    if (value[ST_REFUSED]) fail("accepted ring writes set the refused bit");
    write_register(chan_reg(1, CH_CTRL), 0);
    write_register(chan_reg(2, CH_CTRL), 0);

    run_sequencer_check();
  endtask

  // write ring sizes and MAX_TXN on disabled channels with empty queues
  task automatic check_size_rules();
    int sizes [15] = '{16, 32, 48, 64, 96, 128, 256, 384, 512, 640, 768, 1023, 1024, 1536, 2048};
    int max_txn [8] = '{16, 31, 32, 100, 256, 257, 1024, 2048};
    bit valid;
    int c;
    note("ring size and MAX_TXN rules");

    // response ring sizes: a power of two from 32 to 1,024 words
    for (int i = 0; i < 15; i++) begin
      c = i % num_channels;
      valid = sizes[i] >= MIN_RING_WORDS && sizes[i] <= MAX_RING_WORDS && (sizes[i] & (sizes[i] - 1)) == 0;
      write_register(chan_reg(c, CH_RSIZE), sizes[i]);
      expect_register(chan_reg(c, CH_RSIZE), valid ? sizes[i] : 256, $sformatf("RSIZE after a write of %0d", sizes[i]));
      write_register(chan_reg(c, CH_RSIZE), 256);
    end
    write_register(chan_reg(1, CH_RSIZE), 32'h0001_0040);
    expect_register(chan_reg(1, CH_RSIZE), 256, "RSIZE after a write with bits above 10");

    // queue ring sizes: also at least MAX_TXN
    write_register(chan_reg(2, CH_QSIZE), 128);
    expect_register(chan_reg(2, CH_QSIZE), 256, "QSIZE below MAX_TXN");
    write_register(chan_reg(2, CH_QSIZE), 768);
    expect_register(chan_reg(2, CH_QSIZE), 256, "QSIZE of 768");

    // MAX_TXN: 32 to 1,024 words and at most the smallest queue ring
    for (int i = 0; i < 8; i++) begin
      valid = max_txn[i] >= MIN_RING_WORDS && max_txn[i] <= 256;
      write_register(REG_MAX_TXN, max_txn[i]);
      expect_register(REG_MAX_TXN, valid ? max_txn[i] : 256, $sformatf("MAX_TXN after a write of %0d", max_txn[i]));
      write_register(REG_MAX_TXN, 256);
    end
    write_register(REG_MAX_TXN, 32'h0001_0040);
    expect_register(REG_MAX_TXN, 256, "MAX_TXN after a write with bits above 10");
    for (int i = 0; i < num_channels; i++) write_register(chan_reg(i, CH_QSIZE), 1024);
    write_register(REG_MAX_TXN, 1024);
    expect_register(REG_MAX_TXN, 1024, "MAX_TXN of 1,024 with every queue ring at 1,024");
    write_register(REG_MAX_TXN, 1025);
    expect_register(REG_MAX_TXN, 1024, "MAX_TXN after a write of 1,025");
    write_register(chan_reg(0, CH_QSIZE), 512);
    expect_register(chan_reg(0, CH_QSIZE), 1024, "QSIZE below MAX_TXN of 1,024");
    write_register(REG_MAX_TXN, 256);
    for (int i = 0; i < num_channels; i++) write_register(chan_reg(i, CH_QSIZE), 256);
    for (int i = 0; i < num_channels; i++) expect_register(chan_reg(i, CH_QSIZE), 256, "QSIZE restored");
  endtask

  // queue words of the sequencer check
  function automatic logic [63:0] sequencer_word(int c, int run, int k);
    logic [31:0] key;
    key = {8'hC0, 4'(c), 4'(run), 16'(k)};
    return {mix32(key), mix32(key ^ 32'h0f0f_0f0f)};
  endfunction

  // Run one program on every channel, then restart it, and check both records. Each load is
  // followed by a load to another register before it returns, and every counter loops once
  // without and once with a taken branch in its body, so that the restore after a flush is seen.
  // A Fibonacci loop on two queue words then gives the adder random operands in every bit.
  task automatic run_sequencer_check();
    localparam int PROGRAM_WORDS = 53;
    localparam int QUEUE_WORDS = 8;
    localparam int RECORD_WORDS = 10;
    localparam int FIBONACCI_ROUNDS = 16;
    logic [63:0] words [QUEUE_WORDS];
    logic [63:0] record [RECORD_WORDS];
    int waited;
    bit busy;
    note("sequencer check on every channel");
    reset_all();

    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_ldq(0, 0);
    program_words[1] = op_ldq(0, 1);
    program_words[2] = op_ldq(0, 2);
    program_words[3] = op_ldq(0, 3);
    program_words[4] = op_ldq(0, 0);
    program_words[5] = op_ldq(0, 1);
    program_words[6] = op_std(2);
    program_words[7] = op_alu(2, 3, ALU_ADD, 0);
    program_words[8] = op_std(0);
    program_words[9] = op_std(1);
    program_words[10] = op_std(2);
    program_words[11] = op_std(3);
    program_words[12] = op_alu(3, 3, ALU_ANDI, 0);
    program_words[13] = op_alu(1, 1, ALU_ANDI, 0);
    program_words[14] = op_loop(0, 18, 3);
    program_words[15] = op_alu(1, 1, ALU_ADDI, 1);
    program_words[16] = op_loop(3, 17, 4);
    program_words[17] = op_alu(1, 1, ALU_ADDI, 16);
    program_words[18] = op_alu(1, 1, ALU_ADDI, 256);
    program_words[19] = op_loop(1, 21, 2);
    program_words[20] = op_alu(1, 1, ALU_ADDI, 4096);
    program_words[21] = op_alu(1, 1, ALU_ADDI, 8192);
    program_words[22] = op_loop(2, 24, 3);
    program_words[23] = op_alu(1, 1, ALU_ADDI, 2);
    program_words[24] = op_alu(1, 1, ALU_ADDI, 3);
    program_words[25] = op_std(1);
    program_words[26] = op_alu(2, 2, ALU_ANDI, 0);
    program_words[27] = op_alu(0, 3, ALU_ADDI, 5);
    program_words[28] = op_loop_reg(2, 35, 0);
    program_words[29] = op_alu(2, 2, ALU_ADDI, 1);
    program_words[30] = op_br(0, 0, 32);
    program_words[31] = op_alu(2, 2, ALU_ADDI, 100);
    program_words[32] = op_loop(0, 34, 2);
    program_words[33] = op_br(0, 0, 34);
    program_words[34] = op_alu(2, 2, ALU_ADDI, 10);
    program_words[35] = op_alu(2, 2, ALU_ADDI, 1000);
    program_words[36] = op_loop(1, 39, 2);
    program_words[37] = op_br(0, 0, 39);
    program_words[38] = op_alu(2, 2, ALU_ADDI, 100);
    program_words[39] = op_alu(2, 2, ALU_ADDI, 20000);
    program_words[40] = op_loop(3, 42, 3);
    program_words[41] = op_br(0, 0, 42);
    program_words[42] = op_alu(2, 2, ALU_ADDI, 7);
    program_words[43] = op_std(2);
    program_words[44] = op_ldq(0, 0);
    program_words[45] = op_ldq(0, 3);
    program_words[46] = op_loop(0, 48, FIBONACCI_ROUNDS);
    program_words[47] = op_alu(0, 0, ALU_ADD, 3);
    program_words[48] = op_alu(3, 3, ALU_ADD, 0);
    program_words[49] = op_std(0);
    program_words[50] = op_std(3);
    program_words[51] = op_end(16'h5E00);
    program_words[52] = op_halt();
    for (int c = 0; c < num_channels; c++) load_program(c, program_words, PROGRAM_WORDS);

    // expected records, two per channel
    check_mode = CHECK_CASE;
    case_used = num_channels;
    for (int c = 0; c < num_channels; c++) begin
      case_drive_count[c] = 0;
      case_egress_count[c] = 2 * (RECORD_WORDS / 2);
      case_egress_got[c] = 0;
      for (int run = 0; run < 2; run++) begin
        for (int k = 0; k < QUEUE_WORDS; k++) words[k] = sequencer_word(c, run, k);
        record[0] = record_header(RECORD_WORDS, 0, 0, run, 16'h5E00, c);
        record[1] = words[2];
        record[2] = words[4];
        record[3] = words[5];
        record[4] = words[3] + words[4];
        record[5] = words[3];
        record[6] = 3 * (1 + 4 * 16 + 256) + 2 * (4096 + 8192) + 3 * (2 + 3);
        record[7] = 5 * (1 + 2 * 10 + 1000) + 2 * 20000 + 3 * 7;
        record[8] = words[6];
        record[9] = words[7];
        for (int i = 0; i < FIBONACCI_ROUNDS; i++) begin
          record[8] = record[8] + record[9];
          record[9] = record[9] + record[8];
        end
        for (int b = 0; b < RECORD_WORDS / 2; b++)
          case_egress[c][run * RECORD_WORDS / 2 + b] = {3'b0, b == RECORD_WORDS / 2 - 1, record[2 * b + 1], record[2 * b]};
      end
    end

    // one oversize transaction per channel, then the program's own
    write_register(REG_MAX_TXN, 32);
    expect_register(REG_MAX_TXN, 32, "MAX_TXN of 32");
    u_ingress.clear();
    u_ingress.strict_order = 1;
    u_ingress.density = 100;
    for (int c = 0; c < num_channels; c++)
      for (int i = 0; i < 17; i++) u_ingress.push(c, i == 16, {64'(i), 64'hD0D0_0000 + 64'(c)});

    for (int run = 0; run < 2; run++) begin
      for (int c = 0; c < num_channels; c++) begin
        for (int k = 0; k < QUEUE_WORDS; k += 2)
          u_ingress.push(c, k == QUEUE_WORDS - 2, {sequencer_word(c, run, k + 1), sequencer_word(c, run, k)});
      end
      for (int c = 0; c < num_channels; c++) write_register(chan_reg(c, CH_CTRL), run == 0 ? 1 : 3);
      waited = 0;
      do begin
        #(200.0);
        waited += 200;
        busy = 0;
        for (int c = 0; c < num_channels; c++) if (case_egress_got[c] < RECORD_WORDS / 2 * (run + 1)) busy = 1;
        if (waited > 20000) begin
          fail($sformatf("sequencer check run %0d: egress beats%s", run, per_channel(case_egress_got)));
          return;
        end
      end while (busy);
      note($sformatf("sequencer check run %0d: records of every channel correct", run));
    end
    expect_register(REG_DROP_COUNT, num_channels, "DROP_COUNT after one oversize transaction per channel");
    check_mode = CHECK_NONE;
  endtask

  // resets

  // register read in the first cfg cycle after a reset ends
  task automatic first_cycle_read(input string what);
    logic [31:0] data;
    bit done;
    u_regs.access_now(0, REG_ID, '0, data, done);
    if (!done || data != id_value())
      fail($sformatf("%s: ID read in the first cycle after reset gave 0x%08h", what, data));
  endtask

  task automatic core_reset_and_restart(input real length, input string what);
    bit all [N];
    u_emu.run = 0;
    for (int c = 0; c < num_channels; c++) u_emu.active[c] = 0;
    fork
      pulse_resets(1, 0, 0, length, 0.0, 0.0);
      begin
        @(posedge core_rst_n);
        first_cycle_read(what);
      end
    join
    wait_ports_open(what);
    for (int c = 0; c < num_channels; c++) all[c] = echo_enabled[c] || echo_traffic[c];
    echo_start(all);
  endtask

  task automatic echo_lengths(input int low, input int high);
    for (int c = 0; c < num_channels; c++) echo_length[c] = random_range(low, high);
  endtask

  task automatic run_resets();
    bit all [N];
    logic [63:0] held;
    int last;
    last = num_channels - 1;
    for (int c = 0; c < num_channels; c++) begin
      all[c] = 1;
      echo_traffic[c] = 1;
    end
    echo_lengths(1, 6);
    u_ingress.strict_order = 0;
    u_ingress.hold_beat = 1;
    note("echo traffic on every channel");
    echo_start(all);
    #(4000.0);

    // stop the last channel with a word on its pins, then reset the core under it
    pause_steps();
    write_register(chan_reg(last, CH_CTRL), 0);
    echo_enabled[last] = 0;
    echo_traffic[last] = 0;
    u_emu.active[last] = 0;
    u_emu.run = 1;
    #(1000.0);
    held = emu_drive[64*last +: 64];
    if (held == '0) fail("stopped channel 5 holds no drive word accepted_before the core reset");
    note($sformatf("core_rst_n alone in mid-traffic, channel %0d stopped", last));
    echo_traffic[last] = 1;
    core_reset_and_restart(CORE_RESET_NS, "core reset");
    #(4000.0);

    note("host_rst_n alone in mid-traffic");
    fork
      pulse_resets(0, 1, 0, 0.0, HOST_RESET_NS, 0.0);
      begin
        @(posedge host_rst_n);
        first_cycle_read("host reset");
      end
    join
    #(4000.0);

    note("cfg_rst_n alone during a register access");
    fork
      begin
        logic [31:0] data;
        bit done;
        u_regs.access(1, REG_STEP_COUNT, 0, data, done);
      end
      begin
        #(25.0);
        pulse_resets(0, 0, 1, 0.0, 0.0, CFG_RESET_NS);
        first_cycle_read("cfg reset");
      end
    join
    #(3000.0);
    echo_settle("resets", 60000);
    note($sformatf("%0d transactions and %0d records lost to resets", echo_lost_txns, echo_skipped_records));

    note("register accesses cut by core_rst_n");
    run_reset_access();
  endtask

  // one reset event at the minimum lengths, then the block back in use
  task automatic min_reset(input bit core, input bit host, input bit cfg, input string what);
    if (core) begin
      u_emu.run = 0;
      for (int c = 0; c < num_channels; c++) u_emu.active[c] = 0;
    end
    pulse_resets(core, host, cfg, CORE_RESET_NS, HOST_RESET_NS, CFG_RESET_NS);
    if (!u_regs.busy) first_cycle_read(what);
    if (core || host) wait_ports_open(what);
    if (core) begin
      bit used [N];
      for (int c = 0; c < num_channels; c++) used[c] = echo_traffic[c] || echo_enabled[c];
      echo_start(used);
    end
  endtask

  // the block works again: a short transaction through to its response
  task automatic recovered(input string what);
    echo_settle(what, 30000);
  endtask

  task automatic run_reset_min();
    bit used [N];
    int kind;
    int delay;
    int stride;
    logic [31:0] data;
    int accepted_before;
    for (int c = 0; c < num_channels; c++) used[c] = (c == 0 || c == 3);
    echo_length[0] = 1;
    echo_length[3] = 3;
    u_ingress.strict_order = 0;
    u_ingress.hold_beat = 1;
    echo_traffic[0] = 1;
    echo_traffic[3] = 1;
    echo_start(used);

    // from a random state, each reset alone and all together
    for (int round = 0; round < 10; round++) begin
      for (int c = 0; c < num_channels; c++) echo_traffic[c] = used[c];
      u_egress.ready_mode = READY_RANDOM;
      u_egress.ready_pct = random_range(30, 100);
      #(real'(random_range(200, 2000)));
      kind = round % 5;
      case (kind)
        0: min_reset(1, 0, 0, "core alone");
        1: min_reset(0, 1, 0, "host alone");
        2: min_reset(0, 0, 1, "cfg alone");
        3: min_reset(1, 1, 1, "all together");
        default: begin
          fork
            min_reset(1, 0, 0, "core with host");
            begin
              #(real'(random_range(0, 15)) + 0.17);
              pulse_resets(0, 1, 0, 0.0, HOST_RESET_NS, 0.0);
            end
          join
        end
      endcase
      u_egress.ready_mode = READY_ALWAYS;
      recovered($sformatf("round %0d", round));
    end

    // each cycle of an ingress beat's crossing, until well after its publication
    for (int which = 0; which < 2; which++)
      for (delay = 0; delay < 20; delay++) begin
        accepted_before = u_ingress.accepted_chan[0];
        echo_send(0, 1);
        wait (u_ingress.accepted_chan[0] != accepted_before);
        wait_core(delay);
        #(0.21);
        if (which == 0) min_reset(0, 1, 0, $sformatf("host reset %0d core cycles into a beat", delay));
        else min_reset(1, 0, 0, $sformatf("core reset %0d core cycles into a beat", delay));
        recovered($sformatf("beat crossing %0d", delay));
      end
    note("ingress crossing swept");

    // each cycle of a register access's four phases, every other one for the
    // core reset because each of those reloads the microcode
    for (int which = 0; which < 2; which++) begin
      stride = which == 0 ? 1 : 2;
      for (delay = 0; delay < 80; delay += stride) begin
        fork
          begin
            bit done;
            u_regs.access(1, chan_reg(1, CH_RBASE), 32'h400 + delay, data, done);
          end
          begin
            @(posedge reg_req);
            wait_core(delay);
            #(0.23);
            if (which == 0) min_reset(0, 0, 1, $sformatf("cfg reset %0d core cycles into an access", delay));
            else min_reset(1, 0, 0, $sformatf("core reset %0d core cycles into an access", delay));
          end
        join
        read_register(chan_reg(1, CH_RBASE), data);
        if (data != 32'h400 + delay && data != 32'h400 + delay - stride && data != 512 + 256)
          fail($sformatf("RBASE of channel 1 reads 0x%08h after a reset cut its write", data));
        if (delay % 10 == 0 || which == 1) recovered($sformatf("access crossing %0d", delay));
      end
    end
    note("register crossing swept");
    recovered("reset_min");
  endtask

  // register accesses cut by core_rst_n

  localparam real CUT_RESET_NS = 20.9;
  localparam real CUT_AT_NS = 25.8;
  localparam int CUT_POSITIONS = 48;
  localparam int CUT_EARLIEST = 6;

  bit cut_watch;
  string cut_what;
  realtime cut_ack;
  realtime cut_fall;

  initial begin
    cut_watch = 0;
    cut_what = "";
    cut_ack = -1.0;
    cut_fall = 0;
  end

  // no acknowledge may rise while the core side is in reset
  always @(posedge reg_ack) begin
    cut_ack = $realtime;
    if (cut_watch && !core_rst_n)
      fail($sformatf("%s: reg_ack rose %0.1f ns into the core reset", cut_what, $realtime - cut_fall));
  end

  // One access of MAX_TXN, a write of 64 or a read, with core_rst_n pulsed
  // at the given time after reg_req rises. MAX_TXN holds 128 before it.
  // Returns -1, 0 or 1 for an acknowledge before, during or after the reset;
  // the monitor above fails the second.
  task automatic cut_access(input bit write, input real position, input string what, output int when);
    logic [31:0] data;
    logic [31:0] value;
    realtime fall;
    realtime rise;
    realtime ack;
    bit done;
    write_register(REG_MAX_TXN, 128);
    expect_register(REG_MAX_TXN, 128, {what, ": MAX_TXN before the access"});
    cut_what = what;
    cut_ack = -1.0;
    fall = 0;
    rise = 0;
    fork
      begin
        u_regs.access(write, REG_MAX_TXN, 64, data, done);
        ack = cut_ack;
      end
      begin
        @(posedge reg_req);
        #(position);
        fall = $realtime;
        cut_fall = fall;
        u_emu.reset_fall = fall;
        core_rst_n = 0;
        #(CUT_RESET_NS);
        core_rst_n = 1;
        rise = $realtime;
      end
    join
    wait_ports_open(what);
    read_register(REG_MAX_TXN, value);

    // outcome by the time of the acknowledge
    if (!done) fail($sformatf("%s: the access did not complete", what));
    when = ack < fall ? -1 : (ack > rise ? 1 : 0);
    if (write && when < 0 && value != 256)
      fail($sformatf("%s: write acknowledged before the reset, MAX_TXN reads %0d after it, expected 256", what, value));
    if (write && when > 0 && value != 64)
      fail($sformatf("%s: write acknowledged %0.1f ns after the reset, MAX_TXN reads %0d, expected 64",
                     what, ack - rise, value));
    if (!write && when < 0 && data != 128)
      fail($sformatf("%s: read acknowledged before the reset returned %0d, expected 128", what, data));
    if (!write && when > 0 && data != 256)
      fail($sformatf("%s: read acknowledged %0.1f ns after the reset returned %0d, expected 256 from after it",
                     what, ack - rise, data));
    if (!write && value != 256)
      fail($sformatf("%s: MAX_TXN reads %0d after the reset, expected 256", what, value));
  endtask

  // the reset at one point, then moved a third of a cfg cycle at a time across a write and a read
  task automatic run_reset_access();
    int when;
    int acks_before;
    int acks_after;
    int acks_during;
    real step;
    step = cfg_period / 3.0;
    u_emu.run = 0;
    for (int c = 0; c < num_channels; c++) u_emu.active[c] = 0;
    check_mode = CHECK_NONE;
    cut_watch = 1;
    note($sformatf("core_rst_n %0.1f ns long, %0.1f ns into a write of MAX_TXN", CUT_RESET_NS, CUT_AT_NS));
    cut_access(1, CUT_AT_NS, "write cut by a core reset", when);
    note($sformatf("core_rst_n %0.1f ns long, %0.1f ns into a read of MAX_TXN", CUT_RESET_NS, CUT_AT_NS));
    cut_access(0, CUT_AT_NS, "read cut by a core reset", when);
    for (int write = 1; write >= 0; write--) begin
      acks_before = 0;
      acks_after = 0;
      acks_during = 0;
      for (int k = 0; k < CUT_POSITIONS; k++) begin
        cut_access(write, CUT_AT_NS + real'(k - CUT_EARLIEST) * step,
                   $sformatf("%s, reset %0.1f ns after reg_req", write ? "write" : "read",
                             CUT_AT_NS + real'(k - CUT_EARLIEST) * step), when);
        if (when < 0) acks_before++;
        if (when > 0) acks_after++;
        if (when == 0) acks_during++;
      end
      note($sformatf("%s swept over %0d reset positions: acknowledged %0d before the reset, %0d during it, %0d after it",
                     write ? "write" : "read", CUT_POSITIONS, acks_before, acks_during, acks_after));
    end
    cut_watch = 0;
  endtask

  // mixed traffic

  task automatic run_mixed();
    bit all [N];
    bit some [N];
    int accepted_before;
    int played;
    int steps;
    u_ingress.strict_order = 0;

    // identical channels from the same step
    note("six identical channels in step");
    for (int c = 0; c < num_channels; c++) begin
      all[c] = 1;
      echo_traffic[c] = 1;
      echo_length[c] = 4;
    end
    echo_start(all);
    #(5000.0);
    echo_settle("in step", 60000);

    // odd and even records, one slow channel (0), a slow egress, a queue that runs dry, a full response ring
    reset_all();
    note("mixed record lengths with a slow egress");
    echo_length[0] = 13;
    echo_length[1] = 1;
    echo_length[2] = 2;
    echo_length[3] = 3;
    echo_length[4] = 5;
    echo_length[5] = 8;
    echo_length[6] = 4;
    for (int c = 0; c < num_channels; c++) echo_traffic[c] = 1;
    u_egress.ready_mode = READY_RANDOM;
    u_egress.ready_pct = 60;
    echo_start(all);
    #(5000.0);
    note("queues run dry at the minimum step spacing");
    u_ingress.density = 4;
    #(4000.0);
    u_ingress.density = 100;
    #(2000.0);
    note("response rings fill while egress is held");
    u_egress.ready_mode = READY_HOLD;
    #(6000.0);
    steps = u_emu.total_steps;
    #(1000.0);
    if (u_emu.total_steps != steps || !emu_stall)
      fail("steps went on with every response ring full");
    u_egress.ready_mode = READY_ALWAYS;
    #(3000.0);
    echo_settle("slow egress", 100000);

    // one full ring while another channel is dry
    reset_all();
    note("full queue ring beside a dry channel");
    for (int c = 0; c < num_channels; c++) begin
      some[c] = c != 1;
      echo_standby[c] = c == 1;
      echo_traffic[c] = c >= 2;
      echo_length[c] = 2;
    end
    echo_start(some);
    accepted_before = u_ingress.accepted_chan[1];
    for (int i = 0; i < 20; i++) echo_send(1, 8);
    #(3000.0);
    if (u_ingress.accepted_chan[1] - accepted_before != 128)
      fail($sformatf("channel 1 accepted %0d beats into its 256-word ring", u_ingress.accepted_chan[1] - accepted_before));
    if (ingress_ready[1]) fail("ingress_ready[1] is high with ring 1 full");
    if (!emu_stall) fail("emu_stall is low with channel 0 dry");
    played = echo_played[0];
    echo_traffic[0] = 1;
    #(3000.0);
    if (echo_played[0] - played < 100) fail($sformatf("channel 0 played only %0d words beside a full ring",
                                                       echo_played[0] - played));
    if (ingress_ready[1]) fail("ingress_ready[1] rose while channel 1 was disabled");
    echo_traffic[1] = 1;
    echo_enable(1);
    #(3000.0);
    echo_settle("full ring", 60000);
  endtask

  // ring register writes with data in flight

  int host_cycle;
  int rate_beats;
  int rate_first;
  int rate_last;

  initial begin
    host_cycle = 0;
    rate_beats = 0;
    rate_first = -1;
    rate_last = -1;
  end

  // count egress beats and the host cycles from the first to the last
  always @(posedge host_clk) begin
    host_cycle++;
    if (beat_valid) begin
      if (rate_first < 0) rate_first = host_cycle;
      rate_last = host_cycle;
      rate_beats++;
    end
  end

  // read the queue ring in records of four payload words
  function automatic void queue_record_program();
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_loop(0, 9, 8);
    program_words[1] = op_ldq(0, 0);
    program_words[2] = op_ldq(0, 1);
    program_words[3] = op_ldq(0, 2);
    program_words[4] = op_ldq(0, 3);
    program_words[5] = op_std(0);
    program_words[6] = op_std(1);
    program_words[7] = op_std(2);
    program_words[8] = op_std(3);
    program_words[9] = op_end(16'h0A40);
    program_words[10] = op_halt();
  endfunction

  // expected records of one 32-word transaction, four queue words each
  function automatic void expect_queue_records(int c, int txn, int first_serial);
    logic [63:0] header;
    int index;
    for (int r = 0; r < 8; r++) begin
      header = record_header(6, 0, 1, first_serial + r, 16'h0A40, c);
      index = case_egress_count[c];
      case_egress[c][index] = {4'b0, queue_word(c, txn, 4 * r), header};
      case_egress[c][index + 1] = {4'b0, queue_word(c, txn, 4 * r + 2), queue_word(c, txn, 4 * r + 1)};
      case_egress[c][index + 2] = {4'b0001, 64'h0, queue_word(c, txn, 4 * r + 3)};
      case_egress_count[c] = index + 3;
    end
  endfunction

  // wait until every expected egress beat of a channel has arrived
  task automatic wait_records(input int c, input int limit_ns, input string what);
    int waited;
    waited = 0;
    while (case_egress_got[c] < case_egress_count[c] && waited < limit_ns) begin
      #(100.0);
      waited += 100;
    end
    if (case_egress_got[c] < case_egress_count[c])
      fail($sformatf("%s: channel %0d sent %0d of %0d expected egress beats",
                     what, c, case_egress_got[c], case_egress_count[c]));
  endtask

  // report the wrong beats counted since the last call
  task automatic report_wrong_beats(input string what);
    for (int c = 0; c < num_channels; c++) begin
      if (beats_wrong[c] != 0)
        fail($sformatf("%s: %0d wrong egress beats, the first: %s", what, beats_wrong[c], first_wrong[c]));
      beats_wrong[c] = 0;
    end
  endtask

  task automatic wait_queue_tail(input int c, input int position, input string what);
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      read_register(chan_reg(c, CH_QTAIL), value);
      if (value == 32'(position)) return;
    end
    fail($sformatf("%s: QTAIL of channel %0d reads %0d, expected %0d", what, c, value, position));
  endtask

  // Send one 32-word transaction at half the beat rate and write a ring
  // register about 28 host cycles after its first beat. The last beat is held
  // back until the write is acknowledged, so that the write always meets
  // accepted beats that are not yet published.
  task automatic txn_with_ring_write(input int c, input int txn, input logic [11:0] offset,
                                     input logic [31:0] value, input logic [31:0] unchanged,
                                     input string what);
    int accepted_before;
    logic [31:0] status;
    logic [31:0] tail;
    read_register(chan_reg(c, CH_QTAIL), tail);
    accepted_before = u_ingress.accepted_chan[c];
    u_ingress.density = 50;
    for (int b = 0; b < 15; b++)
      u_ingress.push(c, 0, {queue_word(c, txn, 2 * b + 1), queue_word(c, txn, 2 * b)});
    wait (u_ingress.accepted_chan[c] != accepted_before);
    repeat (28) @(posedge host_clk);
    write_register(chan_reg(c, offset), value);
    note($sformatf("%s: written with %0d of 16 beats accepted", what,
                   u_ingress.accepted_chan[c] - accepted_before));
    read_register(chan_reg(c, CH_STATUS), status);
    if (!status[ST_REFUSED])
      fail($sformatf("%s: write during a transaction was not refused (STATUS 0x%08h)", what, status));
    expect_register(chan_reg(c, offset), unchanged, $sformatf("%s: register after the write", what));
    u_ingress.push(c, 1, {queue_word(c, txn, 31), queue_word(c, txn, 30)});
    wait_queue_tail(c, int'(tail) + 32, what);
    u_ingress.density = 100;
  endtask

  // ring register writes swept across a streaming transaction

  // a beat accepted this close before the write may go unseen
  localparam real UNSEEN_NS = 10.0;
  localparam int SWEEP_FIRST = -16;
  localparam int SWEEP_LAST = 30;

  int sweep_chan;
  realtime sweep_first;
  realtime sweep_request;
  realtime sweep_ack;
  int sweep_request_beats;

  initial begin
    sweep_chan = -1;
    sweep_first = -1.0;
    sweep_request = 0;
    sweep_ack = 0;
    sweep_request_beats = 0;
  end

  // time of the first beat accepted for the swept channel, and of the write's handshake
  always @(posedge host_clk)
    if (accept_valid && int'(accept_chan) == sweep_chan && sweep_first < 0) sweep_first = $realtime - host_period;

  always @(posedge reg_req) begin
    sweep_request = $realtime;
    sweep_request_beats = sweep_chan >= 0 ? u_ingress.accepted_chan[sweep_chan] : 0;
  end

  always @(posedge reg_ack) sweep_ack = $realtime;

  // Stream a 32-word transaction into the disabled channel and write a ring
  // register about delay host cycles after its first beat, or before it when
  // delay is negative. A refused write leaves the register unchanged, a taken
  // one is allowed only while the ring was empty, and the channel must then
  // read the transaction whole from the ring that the register names.
  task automatic swept_ring_write(input int c, input logic [11:0] offset, input logic [31:0] first_value,
                                  input logic [31:0] second_value, input int delay, input int txn,
                                  inout int serial, output bit refused, input string what);
    int lead;
    int cfg_cycles;
    int accepted_before;
    logic [31:0] old_value;
    logic [31:0] wanted;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] tail;
    real offset_ns;
    realtime request;
    realtime ack;
    int request_beats;
    read_register(chan_reg(c, offset), old_value);
    wanted = old_value == first_value ? second_value : first_value;
    read_register(chan_reg(c, CH_QTAIL), tail);
    accepted_before = u_ingress.accepted_chan[c];
    sweep_chan = c;
    sweep_first = -1.0;

    // Raise reg_req at a cfg edge and start the beats a number of host cycles
    // from the edge before, so that the write moves by one host cycle per step
    // although cfg_clk is four times slower.
    cfg_cycles = delay > 0 ? (delay + 3) / 4 : 0;
    lead = 4 * (cfg_cycles + 1) - 2 - delay;
    @(negedge cfg_clk);
    fork
      begin
        repeat (lead) @(posedge host_clk);
        for (int b = 0; b < 16; b++)
          u_ingress.push(c, b == 15, {queue_word(c, txn, 2 * b + 1), queue_word(c, txn, 2 * b)});
      end
      begin
        repeat (cfg_cycles) @(negedge cfg_clk);
        write_register(chan_reg(c, offset), wanted);
        request = sweep_request;
        ack = sweep_ack;
        request_beats = sweep_request_beats;
      end
    join

    // outcome of the write
    wait_queue_tail(c, int'(tail) + 32, what);
    read_register(chan_reg(c, CH_STATUS), status);
    read_register(chan_reg(c, offset), value);
    refused = status[ST_REFUSED];
    offset_ns = request - sweep_first;
    note($sformatf("%s: reg_req %0.1f ns and reg_ack %0.1f ns after the first beat, %0d of 16 beats accepted, %s",
                   what, offset_ns, ack - sweep_first, request_beats - accepted_before,
                   refused ? "refused" : "taken"));
    if (refused && value !== old_value)
      fail($sformatf("%s: refused, but the register reads 0x%08h, was 0x%08h", what, value, old_value));
    if (!refused && value !== wanted)
      fail($sformatf("%s: not refused, but the register reads 0x%08h after a write of 0x%08h", what, value, wanted));
    if (!refused && sweep_first < request - UNSEEN_NS)
      fail($sformatf("%s: taken although a beat of the ring was accepted %0.1f ns before reg_req rose",
                     what, offset_ns));
    if (refused && ack < sweep_first)
      fail($sformatf("%s: refused although the ring was empty until %0.1f ns after reg_ack rose",
                     what, sweep_first - ack));
    sweep_chan = -1;

    // the transaction read back from the ring in use
    expect_queue_records(c, txn, serial);
    serial += 8;
    write_register(chan_reg(c, CH_CTRL), 3);
    wait_records(c, 20000, what);
    write_register(chan_reg(c, CH_CTRL), 0);
    report_wrong_beats(what);
  endtask

  // one register, the write moved one host cycle at a time across the transaction
  task automatic sweep_ring_write(input int c, input logic [11:0] offset, input logic [31:0] first_value,
                                  input logic [31:0] second_value, inout int txn, inout int serial,
                                  input string name);
    bit refused;
    int refusals;
    int takes;
    refusals = 0;
    takes = 0;
    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
      swept_ring_write(c, offset, first_value, second_value, delay, txn, serial, refused,
                       $sformatf("%s, step %0d", name, delay));
      if (refused) refusals++;
      else takes++;
      txn++;
    end
    note($sformatf("%s swept: %0d writes refused, %0d taken", name, refusals, takes));
  endtask

  task automatic run_ring_writes();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] rbase;
    int txn;
    int serial;
    localparam int QUEUE_CHAN = 2;
    localparam int RESPONSE_CHAN = 1;
    max_errors = 40;
    beat_summary = 1;
    u_ingress.strict_order = 1;
    u_ingress.strict_ready = 1;

    // QBASE of a channel never enabled while a transaction crosses
    note("QBASE written while a transaction for its ring is in flight");
    reset_all();
    check_mode = CHECK_CASE;
    case_used = num_channels;
    for (int c = 0; c < num_channels; c++) begin
      case_egress_count[c] = 0;
      case_egress_got[c] = 0;
      case_drive_count[c] = 0;
    end
    write_register(REG_MAX_TXN, 32);
    expect_register(chan_reg(QUEUE_CHAN, CH_QBASE), 1024, "QBASE at reset");
    expect_register(chan_reg(QUEUE_CHAN, CH_QSIZE), 256, "QSIZE at reset");
    queue_record_program();
    load_program(QUEUE_CHAN, program_words, 12);
    txn_with_ring_write(QUEUE_CHAN, 0, CH_QBASE, 32'hDD5, 1024, "QBASE");
    expect_queue_records(QUEUE_CHAN, 0, 0);
    write_register(chan_reg(QUEUE_CHAN, CH_CTRL), 1);
    wait_records(QUEUE_CHAN, 20000, "QBASE");
    write_register(chan_reg(QUEUE_CHAN, CH_CTRL), 0);
    note($sformatf("QBASE: %0d of %0d record beats arrived", case_egress_got[QUEUE_CHAN],
                   case_egress_count[QUEUE_CHAN]));
    report_wrong_beats("QBASE");

    // QSIZE of a 32-word ring, positions past the first lap so that the mask matters
    note("QSIZE written while a transaction fills its 32-word ring");
    reset_all();
    for (int c = 0; c < num_channels; c++) begin
      case_egress_count[c] = 0;
      case_egress_got[c] = 0;
    end
    write_register(REG_MAX_TXN, 32);
    write_register(chan_reg(QUEUE_CHAN, CH_QSIZE), 32);
    expect_register(chan_reg(QUEUE_CHAN, CH_QSIZE), 32, "QSIZE of an idle ring");
    queue_record_program();
    load_program(QUEUE_CHAN, program_words, 12);
    for (int b = 0; b < 16; b++)
      u_ingress.push(QUEUE_CHAN, b == 15, {queue_word(QUEUE_CHAN, 1, 2 * b + 1), queue_word(QUEUE_CHAN, 1, 2 * b)});
    wait_queue_tail(QUEUE_CHAN, 32, "QSIZE first lap");
    expect_queue_records(QUEUE_CHAN, 1, 0);
    write_register(chan_reg(QUEUE_CHAN, CH_CTRL), 1);
    wait_records(QUEUE_CHAN, 20000, "QSIZE first lap");
    report_wrong_beats("QSIZE first lap");
    write_register(chan_reg(QUEUE_CHAN, CH_CTRL), 0);
    expect_register(chan_reg(QUEUE_CHAN, CH_QHEAD), 32, "QHEAD after the first lap");
    txn_with_ring_write(QUEUE_CHAN, 2, CH_QSIZE, 64, 32, "QSIZE");
    expect_queue_records(QUEUE_CHAN, 2, 8);
    write_register(chan_reg(QUEUE_CHAN, CH_CTRL), 3);
    wait_records(QUEUE_CHAN, 20000, "QSIZE");
    write_register(chan_reg(QUEUE_CHAN, CH_CTRL), 0);
    note($sformatf("QSIZE: %0d of %0d record beats arrived", case_egress_got[QUEUE_CHAN],
                   case_egress_count[QUEUE_CHAN]));
    report_wrong_beats("QSIZE");

    // RBASE while 30 published records wait for egress
    note("RBASE written while published records wait for egress");
    reset_all();
    for (int c = 0; c < num_channels; c++) begin
      case_egress_count[c] = 0;
      case_egress_got[c] = 0;
    end
    u_egress.ready_mode = READY_HOLD;
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_alu(0, 0, ALU_ANDI, 0);
    program_words[1] = op_alu(1, 1, ALU_ANDI, 0);
    program_words[2] = op_alu(2, 2, ALU_ANDI, 0);
    program_words[3] = op_loop(0, 10, 30);
    program_words[4] = op_alu(0, 0, ALU_ADDI, 1);
    program_words[5] = op_alu(1, 1, ALU_ADDI, 3);
    program_words[6] = op_alu(2, 2, ALU_ADDI, 7);
    program_words[7] = op_std(0);
    program_words[8] = op_std(1);
    program_words[9] = op_std(2);
    program_words[10] = op_end(16'h0B30);
    program_words[11] = op_halt();
    load_program(RESPONSE_CHAN, program_words, 13);
    for (int r = 0; r < 30; r++) begin
      case_egress[RESPONSE_CHAN][2 * r] = {4'b0, 64'(r + 1), record_header(4, 0, 0, r, 16'h0B30, RESPONSE_CHAN)};
      case_egress[RESPONSE_CHAN][2 * r + 1] = {4'b0001, 64'(7 * (r + 1)), 64'(3 * (r + 1))};
    end
    case_egress_count[RESPONSE_CHAN] = 60;
    write_register(chan_reg(RESPONSE_CHAN, CH_CTRL), 1);
    poll_register(chan_reg(RESPONSE_CHAN, CH_RTAIL), 120, "RBASE: 30 records published");
    write_register(chan_reg(RESPONSE_CHAN, CH_CTRL), 0);
    read_register(chan_reg(RESPONSE_CHAN, CH_RBASE), rbase);
    write_register(chan_reg(RESPONSE_CHAN, CH_RBASE), rbase + 64);
    read_register(chan_reg(RESPONSE_CHAN, CH_STATUS), status);
    read_register(chan_reg(RESPONSE_CHAN, CH_RBASE), value);
    if (status[ST_REFUSED] && value == rbase)
      note("RBASE: write refused");
    else if (!status[ST_REFUSED] && value == rbase + 64)
      note("RBASE: write taken");
    else
      fail($sformatf("RBASE reads 0x%08h after a write of 0x%08h, refused bit %0b",
                     value, rbase + 64, status[ST_REFUSED]));
    u_egress.ready_mode = READY_ALWAYS;
    wait_records(RESPONSE_CHAN, 20000, "RBASE");
    #(1000.0);
    note($sformatf("RBASE: %0d of 60 record beats arrived, %0d beats in all",
                   case_egress_got[RESPONSE_CHAN], u_egress.received));
    report_wrong_beats("RBASE");

    // QBASE, QSIZE and RBASE written across a streaming transaction
    note("ring registers written across a streaming transaction");
    reset_all();
    for (int c = 0; c < num_channels; c++) begin
      case_egress_count[c] = 0;
      case_egress_got[c] = 0;
    end
    write_register(REG_MAX_TXN, 32);
    write_register(chan_reg(QUEUE_CHAN, CH_QSIZE), 32);
    queue_record_program();
    load_program(QUEUE_CHAN, program_words, 12);
    u_ingress.density = 90;
    txn = 0;
    serial = 0;
    sweep_ring_write(QUEUE_CHAN, CH_QBASE, 512 * QUEUE_CHAN, 12'hC00, txn, serial, "QBASE");
    sweep_ring_write(QUEUE_CHAN, CH_QSIZE, 32, 64, txn, serial, "QSIZE");
    sweep_ring_write(QUEUE_CHAN, CH_RBASE, 512 * QUEUE_CHAN + 256, 12'hD00, txn, serial, "RBASE");
    u_ingress.density = 100;
    u_ingress.strict_ready = 0;

    run_max_txn_rise();
  endtask

  // MAX_TXN raised while a transaction meets a full queue ring

  localparam int RISE_TRIALS = 40;
  localparam int RISE_WINDOW_PS = 6000;
  localparam int RISE_SWEEP = 48;
  localparam real RISE_SWEEP_FIRST_NS = -34.0;
  localparam int RISE_LEAD = 4;
  localparam int RISE_QSIZE = 64;

  // read the queue ring in records of two payload words
  function automatic void pair_record_program(int records);
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_loop(0, 5, records);
    program_words[1] = op_ldq(0, 0);
    program_words[2] = op_ldq(0, 1);
    program_words[3] = op_std(0);
    program_words[4] = op_std(1);
    program_words[5] = op_end(16'h0A20);
    program_words[6] = op_halt();
  endfunction

  // expected records of the words of a list of transactions, two words each
  function automatic void expect_pair_records(int c, int txn_words [$]);
    logic [63:0] words [$];
    int index;
    index = 0;
    foreach (txn_words[t])
      for (int k = 0; k < txn_words[t]; k++) words.push_back(queue_word(c, t, k));
    for (int r = 0; r < words.size() / 2; r++) begin
      case_egress[c][index++] = {4'b0, words[2 * r], record_header(4, 0, 1, r, 16'h0A20, c)};
      case_egress[c][index++] = {4'b0001, 64'h0, words[2 * r + 1]};
    end
    case_egress_count[c] = index;
  endfunction

  // One trial: a 32-word transaction published and left unread in a 64-word
  // ring, then MAX_TXN raised from 32 to 64 while a 34-word transaction
  // starts at the given time after reg_req rises.
  task automatic max_txn_rise(input int c, input real start_ns, input string what, output bit dropped);
    int accepted_before;
    int accepted;
    logic [31:0] drops_before;
    logic [31:0] drops;
    logic [31:0] head;
    logic [31:0] tail;
    int txn_words [$];
    realtime pushed;
    realtime request;
    u_ingress.clear();
    reset_all();
    check_mode = CHECK_CASE;
    case_used = num_channels;
    for (int k = 0; k < num_channels; k++) begin
      case_egress_count[k] = 0;
      case_egress_got[k] = 0;
      case_drive_count[k] = 0;
    end
    u_egress.ready_mode = READY_ALWAYS;
    write_register(REG_MAX_TXN, 32);
    write_register(chan_reg(c, CH_QSIZE), RISE_QSIZE);
    expect_register(chan_reg(c, CH_QSIZE), RISE_QSIZE, {what, ": QSIZE"});
    pair_record_program(33);
    load_program(c, program_words, 8);

    // first transaction, published and not read
    for (int b = 0; b < 16; b++)
      u_ingress.push(c, b == 15, {queue_word(c, 0, 2 * b + 1), queue_word(c, 0, 2 * b)});
    wait_queue_tail(c, 32, what);
    read_register(REG_DROP_COUNT, drops_before);
    accepted_before = u_ingress.accepted_chan[c];

    // Limit raised as the second transaction starts, one beat per host cycle.
    // The master raises reg_req at the falling edge after the call, so the
    // beats can also be started ahead of it.
    @(negedge cfg_clk);
    fork
      begin
        repeat (RISE_LEAD) @(negedge cfg_clk);
        write_register(REG_MAX_TXN, 64);
      end
      begin
        #(real'(RISE_LEAD + 1) * cfg_period + start_ns);
        pushed = $realtime;
        for (int b = 0; b < 17; b++)
          u_ingress.push(c, b == 16, {queue_word(c, 1, 2 * b + 1), queue_word(c, 1, 2 * b)});
      end
      begin
        @(posedge reg_req);
        request = $realtime;
      end
    join
    #(400.0);
    accepted = u_ingress.accepted_chan[c] - accepted_before;
    read_register(chan_reg(c, CH_QTAIL), tail);
    read_register(chan_reg(c, CH_QHEAD), head);
    read_register(REG_DROP_COUNT, drops);
    expect_register(REG_MAX_TXN, 64, {what, ": MAX_TXN after the write"});
    if (int'(tail) - int'(head) > RISE_QSIZE)
      fail($sformatf("%s: QTAIL - QHEAD is %0d with QSIZE %0d", what, int'(tail) - int'(head), RISE_QSIZE));

    // dropped against the old limit, or held at beat 17 until the ring has room
    dropped = drops == drops_before + 1;
    if (dropped) note($sformatf("%s: beats started %0.3f ns after reg_req, transaction dropped", what, pushed - request));
    else note($sformatf("%s: beats started %0.3f ns after reg_req, transaction kept", what, pushed - request));
    if (dropped) begin
      if (accepted != 17)
        fail($sformatf("%s: dropped, but %0d of 17 beats accepted", what, accepted));
      if (tail != 32)
        fail($sformatf("%s: dropped, but QTAIL reads %0d, expected 32", what, tail));
      txn_words = '{32};
    end else begin
      if (drops != drops_before)
        fail($sformatf("%s: DROP_COUNT went from %0d to %0d", what, drops_before, drops));
      if (accepted != 16)
        fail($sformatf("%s: kept, and %0d of 17 beats accepted with room for 16", what, accepted));
      if (ingress_ready[c])
        fail($sformatf("%s: ingress_ready[%0d] high with the ring full", what, c));
      if (tail != 32)
        fail($sformatf("%s: QTAIL reads %0d before the last beat was accepted, expected 32", what, tail));
      txn_words = '{32, 34};
    end

    // the channel reads the ring, and every word must be the one written
    expect_pair_records(c, txn_words);
    write_register(chan_reg(c, CH_CTRL), 1);
    wait_records(c, 20000, what);
    if (!dropped) begin
      wait_queue_tail(c, 66, what);
      if (u_ingress.accepted_chan[c] - accepted_before != 17)
        fail($sformatf("%s: %0d beats accepted once the ring had room", what,
                       u_ingress.accepted_chan[c] - accepted_before));
    end
    write_register(chan_reg(c, CH_CTRL), 0);
    report_wrong_beats(what);
  endtask

  task automatic run_max_txn_rise();
    int c;
    int drops;
    real start_ns;
    bit dropped;
    c = num_channels - 1;
    drops = 0;
    beat_summary = 1;
    u_ingress.clear();
    u_ingress.strict_order = 1;
    u_ingress.density = 100;
    note($sformatf("MAX_TXN raised from 32 to 64 as a 34-word transaction meets the full ring of channel %0d", c));
    for (int trial = 0; trial < RISE_TRIALS; trial++) begin
      start_ns = real'(random_range(0, RISE_WINDOW_PS - 1)) / 1000.0;
      max_txn_rise(c, start_ns, $sformatf("MAX_TXN rise, trial %0d", trial), dropped);
      if (dropped) drops++;
    end
    note($sformatf("MAX_TXN rise: %0d of %0d transactions dropped, %0d kept",
                   drops, RISE_TRIALS, RISE_TRIALS - drops));

    // The new limit reaches the host side some cycles after reg_req, so the
    // start is also moved a third of a host cycle at a time from well ahead
    // of reg_req, until beat 17 has met the change at every edge around it.
    drops = 0;
    for (int k = 0; k < RISE_SWEEP; k++) begin
      start_ns = RISE_SWEEP_FIRST_NS + real'(k) * host_period / 3.0;
      max_txn_rise(c, start_ns, $sformatf("MAX_TXN rise, sweep step %0d", k), dropped);
      if (dropped) drops++;
    end
    note($sformatf("MAX_TXN rise swept: %0d of %0d transactions dropped, %0d kept",
                   drops, RISE_SWEEP, RISE_SWEEP - drops));
    beat_summary = 0;
    check_mode = CHECK_NONE;
  endtask

  // egress rate of short records

  // clear the expected records and hold egress_ready low
  task automatic start_egress_case();
    reset_all();
    check_mode = CHECK_CASE;
    case_used = num_channels;
    for (int c = 0; c < num_channels; c++) begin
      case_egress_count[c] = 0;
      case_egress_got[c] = 0;
      case_drive_count[c] = 0;
    end
    u_egress.ready_mode = READY_HOLD;
  endtask

  // Raise egress_ready for good, take every expected beat and give the egress
  // rate as beats over the host cycles from the first beat to the last.
  task automatic drain_egress(input int channels, input string what, output real percent);
    int cycles;
    int waited;
    bit busy;
    rate_beats = 0;
    rate_first = -1;
    rate_last = -1;
    u_egress.ready_mode = READY_ALWAYS;
    waited = 0;
    do begin
      #(100.0);
      waited += 100;
      busy = 0;
      for (int c = 0; c < channels; c++) if (case_egress_got[c] < case_egress_count[c]) busy = 1;
    end while (busy && waited < 20000);
    #(200.0);
    if (busy)
      fail($sformatf("%s: egress beats%s of%s", what, per_channel(case_egress_got), per_channel(case_egress_count)));
    report_wrong_beats(what);
    cycles = rate_last - rate_first + 1;
    percent = rate_first < 0 ? 0.0 : 100.0 * real'(rate_beats) / real'(cycles);
    note($sformatf("egress rate, %s: %0d beats in %0d host cycles, %0.1f%%", what, rate_beats, cycles, percent));
  endtask

  // publish records of one size on the chosen channels, then measure the egress
  task automatic egress_rate(input int words, input int channels, input string what);
    localparam int RATE_RECORDS_2 = 100;
    localparam int RATE_RECORDS_4 = 60;
    localparam int RATE_RECORDS_8 = 30;
    int records;
    real percent;
    case (words)
      2: records = RATE_RECORDS_2;
      4: records = RATE_RECORDS_4;
      default: records = RATE_RECORDS_8;
    endcase
    start_egress_case();

    // records of words - 1 equal payload words, so none is padded
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_alu(0, 0, ALU_ANDI, 0);
    program_words[1] = op_loop(0, words + 2, records);
    program_words[2] = op_alu(0, 0, ALU_ADDI, 1);
    for (int i = 0; i < words - 1; i++) program_words[3 + i] = op_std(0);
    program_words[words + 2] = op_end(16'h0C00 | words);
    for (int c = 0; c < channels; c++) begin
      load_program(c, program_words, words + 5);
      for (int r = 0; r < records; r++)
        for (int b = 0; b < words / 2; b++)
          case_egress[c][r * words / 2 + b] = {3'b0, b == words / 2 - 1, 64'(r + 1),
                                               b == 0 ? record_header(words, 0, 0, r, 16'h0C00 | words, c) : 64'(r + 1)};
      case_egress_count[c] = records * words / 2;
    end
    for (int c = 0; c < channels; c++) write_register(chan_reg(c, CH_CTRL), 1);
    for (int c = 0; c < channels; c++)
      poll_register(chan_reg(c, CH_RTAIL), records * words, $sformatf("%s: records published", what));

    drain_egress(channels, what, percent);
    if (percent < 95.0)
      fail($sformatf("%s: egress rate %0.1f%%, below 95%%", what, percent));
    for (int c = 0; c < channels; c++) write_register(chan_reg(c, CH_CTRL), 0);
    check_mode = CHECK_NONE;
  endtask

  task automatic run_egress_rate();
    max_errors = 20;
    beat_summary = 1;
    egress_rate(2, num_channels, "2-word records, every channel");
    egress_rate(2, 1, "2-word records, one channel");
    egress_rate(4, num_channels, "4-word records, every channel");
    egress_rate(4, 1, "4-word records, one channel");
    egress_rate(8, num_channels, "8-word records, every channel");
    egress_rate(8, 1, "8-word records, one channel");
  endtask

  // egress rate of records of varying lengths

  localparam int ALU_INSI = 6;
  localparam int PATTERN_REPEATS = 3;
  localparam int RANDOM_RECORDS = 18;
  localparam int LEAD_RECORDS = 8;
  localparam int LEAD_WORDS = 4;
  localparam int RUN_RECORDS = 24;

  // payload words of each record of the program being built, per channel;
  // a record is padded when the count is even
  int mixed_payload [N][$];

  // records and payload words that each channel has published since its reset
  int mixed_records [N];
  int mixed_words [N];
  int mixed_published [N];

  function automatic int mixed_length(int payload);
    return (payload + 2) & ~1;
  endfunction

  // payload word k of channel c, counted from its reset
  function automatic logic [63:0] mixed_word(int c, int k);
    return 64'({16'hC000 | 16'(c), 16'h0}) + 64'(k + 1);
  endfunction

  // records of the given lengths, unpadded, the whole list repeated
  function automatic void mixed_pattern(int c, int lengths [$], int repeats);
    mixed_payload[c].delete();
    repeat (repeats)
      foreach (lengths[i]) mixed_payload[c].push_back(lengths[i] - 1);
  endfunction

  // Draw even lengths of 2 to 12 words, each unlike the one before, with
  // padded records among them.
  function automatic void mixed_random(int c, int records);
    int payload;
    int previous;
    mixed_payload[c].delete();
    previous = 0;
    repeat (records) begin
      do payload = random_range(1, 11);
      while (mixed_length(payload) == previous);
      mixed_payload[c].push_back(payload);
      previous = mixed_length(payload);
    end
  endfunction

  // One record per four instructions: a loop stores the counted payload
  // words, and END pads and publishes. The user field is D000 plus the
  // record's number since reset, and d0 carries on from the last word published.
  function automatic void mixed_program(int c);
    int pc;
    for (int i = 0; i < 256; i++) program_words[i] = op_halt();
    program_words[0] = op_alu(0, 0, ALU_ANDI, 0);
    program_words[1] = op_alu(0, 0, ALU_INSI, 16'hC000 | c);
    program_words[2] = op_alu(0, 0, ALU_INSI, mixed_words[c]);
    pc = 3;
    foreach (mixed_payload[c][r]) begin
      program_words[pc] = op_loop(0, pc + 2, mixed_payload[c][r]);
      program_words[pc + 1] = op_alu(0, 0, ALU_ADDI, 1);
      program_words[pc + 2] = op_std(0);
      program_words[pc + 3] = op_end(16'hD000 | (mixed_records[c] + r));
      pc += 4;
    end
  endfunction

  // append the expected beats of the program's records
  function automatic void expect_mixed_records(int c);
    logic [63:0] words [$];
    int index;
    int length;
    int serial;
    index = case_egress_count[c];
    foreach (mixed_payload[c][r]) begin
      length = mixed_length(mixed_payload[c][r]);
      serial = mixed_records[c] + r;
      words.delete();
      words.push_back(record_header(length, 0, mixed_payload[c][r] % 2 == 0, serial & 255, 16'hD000 | serial, c));
      for (int k = 0; k < mixed_payload[c][r]; k++) words.push_back(mixed_word(c, mixed_words[c]++));
      if (mixed_payload[c][r] % 2 == 0) words.push_back(64'h0);
      for (int b = 0; b < length / 2; b++)
        case_egress[c][index++] = {3'b0, b == length / 2 - 1, words[2 * b + 1], words[2 * b]};
      mixed_published[c] += length;
    end
    mixed_records[c] += mixed_payload[c].size();
    case_egress_count[c] = index;
  endfunction

  function automatic string mixed_lengths_text(int c);
    string text;
    text = "";
    foreach (mixed_payload[c][r]) text = {text, $sformatf(" %0d", mixed_length(mixed_payload[c][r]))};
    return text;
  endfunction

  // load and start each channel's program, then wait until its records are published
  task automatic publish_mixed(input int channels, input string what);
    for (int c = 0; c < channels; c++) begin
      write_register(chan_reg(c, CH_CTRL), 0);
      mixed_program(c);
      load_program(c, program_words, 4 * mixed_payload[c].size() + 4);
      note($sformatf("%s: channel %0d publishes %0d records of%s words", what, c,
                     mixed_payload[c].size(), mixed_lengths_text(c)));
      expect_mixed_records(c);
    end
    for (int c = 0; c < channels; c++) write_register(chan_reg(c, CH_CTRL), 3);
    for (int c = 0; c < channels; c++)
      poll_register(chan_reg(c, CH_RTAIL), mixed_published[c], $sformatf("%s: records published", what));
  endtask

  // reset, with egress_ready low and no record expected
  task automatic start_mixed_case();
    start_egress_case();
    for (int c = 0; c < num_channels; c++) begin
      mixed_records[c] = 0;
      mixed_words[c] = 0;
      mixed_published[c] = 0;
    end
  endtask

  // drain what was published and hold the rate to 95%
  task automatic measure_mixed(input int channels, input string what);
    real percent;
    drain_egress(channels, what, percent);
    if (percent < 95.0)
      fail($sformatf("%s: egress rate %0.1f%%, below 95%%", what, percent));
    u_egress.ready_mode = READY_HOLD;
  endtask

  // the same lengths on every channel taking part
  task automatic egress_pattern(input int lengths [$], input int channels, input string what);
    start_mixed_case();
    for (int c = 0; c < channels; c++) mixed_pattern(c, lengths, PATTERN_REPEATS);
    publish_mixed(channels, what);
    measure_mixed(channels, what);
  endtask

  task automatic egress_random(input int channels, input string what);
    start_mixed_case();
    for (int c = 0; c < channels; c++) mixed_random(c, RANDOM_RECORDS);
    publish_mixed(channels, what);
    measure_mixed(channels, what);
  endtask

  // A run of records of one length, then a run of another length published
  // once the first has been sent. Nothing is reset in between, so the second
  // run starts from whatever the first left behind.
  task automatic egress_new_run(input int words, input int channels, input string what);
    int lead [$];
    int run [$];
    lead = '{LEAD_WORDS};
    run = '{words};
    start_mixed_case();
    for (int c = 0; c < channels; c++) mixed_pattern(c, lead, LEAD_RECORDS);
    publish_mixed(channels, {what, ", first run"});
    measure_mixed(channels, {what, ", first run"});
    for (int c = 0; c < channels; c++) mixed_pattern(c, run, RUN_RECORDS);
    publish_mixed(channels, what);
    measure_mixed(channels, what);
  endtask

  task automatic run_egress_mixed();
    int pattern_a [$] = '{2, 4, 2, 8, 6, 2, 10, 4};
    int pattern_b [$] = '{2, 2, 4, 4, 2, 2, 8, 8};
    max_errors = 20;
    beat_summary = 1;
    egress_pattern(pattern_a, 1, "A, one channel alone");
    egress_pattern(pattern_b, 1, "B, one channel alone");
    egress_random(1, "C, one channel alone");
    egress_pattern(pattern_a, num_channels, "A, every channel");
    egress_pattern(pattern_b, num_channels, "B, every channel");
    egress_new_run(8, num_channels, "D of 8 words, every channel");
    egress_new_run(10, num_channels, "D of 10 words, every channel");
    for (int c = 0; c < num_channels; c++) write_register(chan_reg(c, CH_CTRL), 0);
    check_mode = CHECK_NONE;
  endtask

  initial begin
    logic [31:0] id;
    core_rst_n = 0;
    host_rst_n = 0;
    cfg_rst_n = 0;
    test = "workload";
    case_list = "";
    seed = 1;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("case=%s", case_list)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    if ($value$plusargs("stall_lag=%d", u_emu.lag)) ;
    rng = mix32(32'(seed) ^ 32'h1357_9bdf) | 32'h1;
    u_ingress.rng = mix32(32'(seed) + 32'h2468) | 32'h1;
    u_emu.rng = mix32(32'(seed) + 32'h9e37) | 32'h1;
    note($sformatf("seed %0d, core_clk %0.3f ns, host_clk %0.3f ns, cfg_clk %0.3f ns",
                   seed, core_period, host_period, cfg_period));

    // first reset, after which the port checks apply; the ID gives the channel count
    #(1.0);
    reset_all();
    u_regs.read(REG_ID, id);
    if (id[31:8] != ID_PREFIX || int'(id[7:0]) != NUM_CHANNELS)
      fail($sformatf("ID reads 0x%08h with NUM_CHANNELS %0d", id, NUM_CHANNELS));
    else
      num_channels = int'(id[7:0]);
    note($sformatf("%0d channels", num_channels));
    u_regs.armed = 1;
    u_ingress.armed = 1;
    u_egress.armed = 1;
    u_emu.armed = 1;

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "mixed": run_mixed();
      "ring_writes": run_ring_writes();
      "reset_access": run_reset_access();
      "max_txn_rise": run_max_txn_rise();
      "egress_rate": run_egress_rate();
      "egress_mixed": run_egress_mixed();
      "case": run_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", u_emu.cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d error(s)", error_count);
    $finish;
  end

endmodule
