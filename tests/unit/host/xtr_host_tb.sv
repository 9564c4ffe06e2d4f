`timescale 1ps / 1ps
// Host unit testbench
module xtr_host_tb;
  import xtr_pkg::*;

  localparam int N = 6;
  localparam int CORE_HALF = 588;
  localparam int HOST_HALF = 1250;
  localparam int CFG_HALF = 5000;
  localparam int MAX_SEQ = 4096;

  // clocks and resets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    #211;
    forever #CORE_HALF core_clk = !core_clk;
  end

  initial begin
    #97;
    forever #HOST_HALF host_clk = !host_clk;
  end

  initial begin
    #377;
    forever #CFG_HALF cfg_clk = !cfg_clk;
  end

  logic core_rst;
  logic host_rst;
  logic cfg_rst;
  logic host_rst_at_core;
  logic core_rst_at_host;
  logic cfg_rst_at_core;
  logic core_rst_at_cfg;
  logic core_rst_cfg;

  xtr_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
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

  // unit under test
  logic                 ingress_valid = 1'b0;
  logic [7:0]           ingress_ready;
  logic [127:0]         ingress_data = '0;
  logic [2:0]           ingress_chan = '0;
  logic                 ingress_last = 1'b0;
  logic                 egress_valid;
  logic                 egress_ready = 1'b0;
  logic [127:0]         egress_data;
  logic [2:0]           egress_chan;
  logic                 egress_last;
  logic [N*12-1:0]      qbase;
  logic [N*12-1:0]      rbase;
  logic [N*11-1:0]      qsize;
  logic [N*11-1:0]      rsize;
  logic [10:0]          max_txn = 11'd256;
  logic [N*16-1:0]      q_tail_pub;
  logic [N*16-1:0]      q_head_pub;
  logic [N*16-1:0]      r_tail_pub;
  logic [N*16-1:0]      r_head_pub;
  logic                 drop_event;
  logic [1:0]           xbar_req_valid;
  logic [1:0]           xbar_req_write;
  logic [11:0]          xbar_req_addr [2];
  logic [63:0]          xbar_req_wdata [2];
  logic [4:0]           xbar_req_tag [2];
  logic [1:0]           xbar_credit = '0;
  logic [1:0]           xbar_rsp_valid = '0;
  logic [1:0]           xbar_rsp_write = '0;
  logic [4:0]           xbar_rsp_tag [2] = '{default: '0};
  logic [63:0]          xbar_rsp_rdata [2] = '{default: '0};

  xtr_host #(.NUM_CHANNELS(N)) dut (
    .host_clk         (host_clk),
    .host_rst         (host_rst),
    .core_rst_at_host (core_rst_at_host),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .host_rst_at_core (host_rst_at_core),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_chan     (ingress_chan),
    .ingress_last     (ingress_last),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_data      (egress_data),
    .egress_chan      (egress_chan),
    .egress_last      (egress_last),
    .qbase            (qbase),
    .rbase            (rbase),
    .qsize            (qsize),
    .rsize            (rsize),
    .max_txn          (max_txn),
    .q_tail_pub       (q_tail_pub),
    .q_head_pub       (q_head_pub),
    .r_tail_pub       (r_tail_pub),
    .r_head_pub       (r_head_pub),
    .drop_event       (drop_event),
    .wr_xbar_req_valid(xbar_req_valid[0]),
    .wr_xbar_req_write(xbar_req_write[0]),
    .wr_xbar_req_addr (xbar_req_addr[0]),
    .wr_xbar_req_wdata(xbar_req_wdata[0]),
    .wr_xbar_req_tag  (xbar_req_tag[0]),
    .wr_xbar_credit   (xbar_credit[0]),
    .wr_xbar_rsp_valid(xbar_rsp_valid[0]),
    .wr_xbar_rsp_write(xbar_rsp_write[0]),
    .wr_xbar_rsp_tag  (xbar_rsp_tag[0]),
    .wr_xbar_rsp_rdata(xbar_rsp_rdata[0]),
    .rd_xbar_req_valid(xbar_req_valid[1]),
    .rd_xbar_req_write(xbar_req_write[1]),
    .rd_xbar_req_addr (xbar_req_addr[1]),
    .rd_xbar_req_wdata(xbar_req_wdata[1]),
    .rd_xbar_req_tag  (xbar_req_tag[1]),
    .rd_xbar_credit   (xbar_credit[1]),
    .rd_xbar_rsp_valid(xbar_rsp_valid[1]),
    .rd_xbar_rsp_write(xbar_rsp_write[1]),
    .rd_xbar_rsp_tag  (xbar_rsp_tag[1]),
    .rd_xbar_rsp_rdata(xbar_rsp_rdata[1])
  );

  // test state
  string  test_name;
  int     errors = 0;
  longint core_tick = 0;
  longint host_tick = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ring configuration
  int qbase_of [N];
  int rbase_of [N];
  int qsize_of [N];
  int rsize_of [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      qbase[c*12 +: 12] = 12'(qbase_of[c]);
      rbase[c*12 +: 12] = 12'(rbase_of[c]);
      qsize[c*11 +: 11] = 11'(qsize_of[c]);
      rsize[c*11 +: 11] = 11'(rsize_of[c]);
    end
  end

  function automatic int q_tail(input int c);
    return int'(q_tail_pub[c*16 +: 16]);
  endfunction

  function automatic int r_head(input int c);
    return int'(r_head_pub[c*16 +: 16]);
  endfunction

  // transaction memory and crossbar model
  // Each request may start one cycle after it is seen, plus a random wait for other requesters.
  // It returns its credit two cycles and its response four cycles after it starts, which gives
  // the six-cycle uncontended latency. One request per requester starts per cycle, and a request
  // never passes an older one of its requester to the same bank.
  logic [63:0] memory [4096];

  typedef struct {
    bit         write;
    bit [11:0]  addr;
    bit [63:0]  wdata;
    bit [4:0]   tag;
    longint     start;
  } request_t;

  typedef struct {
    bit         write;
    bit [4:0]   tag;
    bit [63:0]  rdata;
    longint     due;
  } response_t;

  // queues are fixed arrays, since this simulator loses pushes into arrays of queues
  request_t  pending [2][16];
  int        pending_count [2] = '{0, 0};
  response_t responses [2][64];
  longint    credits_due [2][64];
  int        response_rd [2] = '{0, 0};
  int        response_wr [2] = '{0, 0};
  int        contention_pct = 20;
  int        hold_pct = 0;

  function automatic bit in_window(input int offset, input int first, input int count,
                                   input int size);
    int distance;
    distance = (offset - first) & (size - 1);
    return distance < count;
  endfunction

  // check that the host requesters touch only words they own
  task automatic check_owner(input int requester, input request_t request);
    int  offset;
    bit  found;
    found = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (requester == 0) begin
        offset = (int'(request.addr) - qbase_of[c]) & 4095;
        if (offset < qsize_of[c]) begin
          found = 1'b1;
          if (!in_window(offset, q_tail(c) & (qsize_of[c] - 1),
                         qsize_of[c] - ((q_tail(c) - int'(q_head_pub[c*16 +: 16])) & 16'hffff),
                         qsize_of[c])) begin
            fail($sformatf("host write to queue %0d outside its free space, address %0d", c,
                           request.addr));
          end
        end
      end else begin
        offset = (int'(request.addr) - rbase_of[c]) & 4095;
        if (offset < rsize_of[c]) begin
          found = 1'b1;
          if (!in_window(offset, r_head(c) & (rsize_of[c] - 1),
                         (int'(r_tail_pub[c*16 +: 16]) - r_head(c)) & 16'hffff, rsize_of[c])) begin
            fail($sformatf("host read of response ring %0d outside its records, address %0d", c,
                           request.addr));
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("requester %0d accesses address %0d outside every ring", requester,
                     request.addr));
    end
  endtask

  always @(negedge core_clk) begin
    core_tick++;
    if (core_rst) begin
      pending_count = '{0, 0};
      response_rd = '{0, 0};
      response_wr = '{0, 0};
      xbar_credit = '0;
      xbar_rsp_valid = '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        request_t request;
        int       chosen;
        bit       held;

        // take new requests
        if (xbar_req_valid[r]) begin
          request.write = xbar_req_write[r];
          request.addr = xbar_req_addr[r];
          request.wdata = xbar_req_wdata[r];
          request.tag = xbar_req_tag[r];
          request.start = core_tick + 1;
          if ($urandom_range(99) < contention_pct) begin
            request.start += $urandom_range(8, 1);
          end
          if (request.write != (r == 0)) begin
            fail($sformatf("requester %0d issues the wrong kind of access", r));
          end
          if (pending_count[r] >= XBAR_CREDITS) begin
            fail($sformatf("requester %0d exceeds its credits", r));
          end else begin
            pending[r][pending_count[r]] = request;
            pending_count[r]++;
          end
        end

        // start the oldest request that may go, unless the crossbar is held this cycle
        chosen = -1;
        held = $urandom_range(99) < hold_pct;
        for (int i = 0; i < pending_count[r] && chosen < 0; i++) begin
          bit blocked;
          blocked = pending[r][i].start > core_tick || held;
          for (int j = 0; j < i; j++) begin
            if (bank_of(pending[r][j].addr) == bank_of(pending[r][i].addr)) begin
              blocked = 1'b1;
            end
          end
          if (!blocked) begin
            chosen = i;
          end
        end
        if (chosen >= 0) begin
          response_t response;
          request = pending[r][chosen];
          for (int i = chosen; i + 1 < pending_count[r]; i++) begin
            pending[r][i] = pending[r][i+1];
          end
          pending_count[r]--;
          check_owner(r, request);
          response.write = request.write;
          response.tag = request.tag;
          response.rdata = memory[request.addr];
          response.due = core_tick + 4;
          if (request.write) begin
            memory[request.addr] = request.wdata;
          end
          responses[r][response_wr[r] % 64] = response;
          credits_due[r][response_wr[r] % 64] = core_tick + 2;
          response_wr[r]++;
        end

        // return credits and responses
        // Both come from requests that started one per cycle, so they are due one per cycle
        // and in order.
        xbar_credit[r] = 1'b0;
        xbar_rsp_valid[r] = 1'b0;
        for (int i = response_rd[r]; i < response_wr[r]; i++) begin
          if (credits_due[r][i % 64] == core_tick) begin
            xbar_credit[r] = 1'b1;
          end
        end
        if (response_rd[r] < response_wr[r] && responses[r][response_rd[r] % 64].due <= core_tick) begin
          xbar_rsp_valid[r] = 1'b1;
          xbar_rsp_write[r] = responses[r][response_rd[r] % 64].write;
          xbar_rsp_tag[r] = responses[r][response_rd[r] % 64].tag;
          xbar_rsp_rdata[r] = responses[r][response_rd[r] % 64].rdata;
          response_rd[r]++;
        end
      end
    end
  end

  // ingress transactions
  // Every word names its channel, transaction, index and length. A transaction is expected to
  // arrive whole unless it must be dropped or a reset may have lost it.
  int  txn_words [8][MAX_SEQ];
  bit  txn_drop [8][MAX_SEQ];
  bit  txn_lossy [8][MAX_SEQ];
  bit  txn_seen [8][MAX_SEQ];
  int  txn_count [8];
  int  send_list [8][MAX_SEQ];
  int  send_rd [8];
  int  send_wr [8];
  int  send_beat [8];
  int  drops_expected = 0;
  int  drops_seen = 0;
  int  beats_sent = 0;
  int  send_pct = 100;
  bit  send_blocked_too = 1'b0;
  bit  host_sending = 1'b1;
  int  alternate [2] = '{-1, -1};

  function automatic logic [63:0] queue_word(input int c, input int seq, input int index,
                                             input int words);
    return {8'ha5, 8'(c), 16'(seq), 16'(index), 16'(words)};
  endfunction

  function automatic int limit_words(input int c);
    if (c >= N) begin
      return 0;
    end
    return qsize_of[c] < int'(max_txn) ? qsize_of[c] : int'(max_txn);
  endfunction

  // queue a transaction of the given length in beats
  task automatic add_txn(input int c, input int beats);
    int seq;
    seq = txn_count[c];
    txn_count[c]++;
    txn_words[c][seq] = 2 * beats;
    txn_drop[c][seq] = c >= N || 2 * beats > limit_words(c);
    txn_lossy[c][seq] = 1'b0;
    txn_seen[c][seq] = 1'b0;
    if (txn_drop[c][seq]) begin
      drops_expected++;
    end
    send_list[c][send_wr[c]] = seq;
    send_wr[c]++;
  endtask

  function automatic bit sending(input int c);
    return send_rd[c] < send_wr[c];
  endfunction

  function automatic int sending_seq(input int c);
    return send_list[c][send_rd[c]];
  endfunction

  // ring position after each transaction, known once its last beat is taken
  int txn_end_pos [8][MAX_SEQ];
  int accepted_pos [8];

  function automatic bit txn_published(input int c, input int s);
    if (c >= N || txn_end_pos[c][s] < 0) begin
      return 1'b0;
    end
    return ((q_tail(c) - txn_end_pos[c][s]) & 16'hffff) < 16'h8000;
  endfunction

  // a transaction whose first beat has been taken
  function automatic bit txn_started(input int c, input int s);
    return !sending(c) || s < sending_seq(c) || (s == sending_seq(c) && send_beat[c] > 0);
  endfunction

  // mark every transaction started but not yet published as possibly lost
  task automatic mark_unpublished_lossy();
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < txn_count[c]; s++) begin
        if (!txn_seen[c][s] && txn_started(c, s) && !txn_published(c, s)) begin
          txn_lossy[c][s] = 1'b1;
        end
      end
    end
  endtask

  logic [7:0] ready_shown = '0;
  logic       link_open_shown = 1'b0;

  always @(negedge host_clk) begin
    bit taken;
    host_tick++;
    taken = ingress_valid && ready_shown[ingress_chan] && host_rst_n;

    // a ready falls only at an edge that took a beat, unless the link closes
    if (link_open_shown && host_rst_n && !taken && (ready_shown & ~ingress_ready) != '0) begin
      fail($sformatf("ingress_ready fell from %02h to %02h with no beat taken", ready_shown,
                     ingress_ready));
    end
    link_open_shown = dut.run_next;

    // count the beat taken at the last edge, under the ready shown before it
    if (taken) begin
      int c;
      int seq;
      c = int'(ingress_chan);
      seq = sending_seq(c);
      beats_sent++;
      send_beat[c]++;
      if (ingress_last) begin
        if (!txn_drop[c][seq] && !txn_lossy[c][seq]) begin
          accepted_pos[c] = (accepted_pos[c] + txn_words[c][seq]) & 16'hffff;
          txn_end_pos[c][seq] = accepted_pos[c];
        end
        send_rd[c]++;
        send_beat[c] = 0;
      end
    end
    ready_shown = ingress_ready;

    // choose the next beat
    ingress_valid = 1'b0;
    if (host_sending && alternate[0] >= 0) begin
      int c;
      int seq;
      int words;

      // alternate between two channels whatever their ready shows
      c = alternate[host_tick % 2];
      if (!sending(c)) begin
        c = alternate[1 - host_tick % 2];
      end
      if (sending(c)) begin
        seq = sending_seq(c);
        words = txn_words[c][seq];
        ingress_valid = 1'b1;
        ingress_chan = 3'(c);
        ingress_last = 2 * (send_beat[c] + 1) == words;
        ingress_data = {queue_word(c, seq, 2 * send_beat[c] + 1, words),
                        queue_word(c, seq, 2 * send_beat[c], words)};
      end
    end else if (host_sending && $urandom_range(99) < send_pct) begin
      int candidates [$];
      candidates.delete();
      for (int c = 0; c < 8; c++) begin
        if (sending(c) && (ingress_ready[c] || (send_blocked_too && $urandom_range(9) == 0))) begin
          candidates.push_back(c);
        end
      end

      // with every port closed, keep offering a beat so that the first open cycle is used
      if (candidates.size() == 0 && send_blocked_too) begin
        for (int c = 0; c < 8; c++) begin
          if (sending(c)) begin
            candidates.push_back(c);
          end
        end
      end
      if (candidates.size() > 0) begin
        int c;
        int seq;
        int words;
        c = candidates[$urandom_range(candidates.size() - 1)];
        seq = sending_seq(c);
        words = txn_words[c][seq];
        ingress_valid = 1'b1;
        ingress_chan = 3'(c);
        ingress_last = 2 * (send_beat[c] + 1) == words;
        ingress_data = {queue_word(c, seq, 2 * send_beat[c] + 1, words),
                        queue_word(c, seq, 2 * send_beat[c], words)};
      end
    end
  end

  // queue consumers, one per channel
  int  q_head [N];
  bit  consume_on [N];
  int  consume_stop [N];
  int  consume_pct = 50;
  int  cons_seq [N];
  int  cons_index [N];
  int  cons_words [N];
  int  cons_last [N];
  int  words_consumed = 0;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      q_head_pub[c*16 +: 16] = 16'(q_head[c]);
    end
  end

  // check one queue word against the transactions sent
  task automatic check_queue_word(input int c, input logic [63:0] word);
    int chan;
    int seq;
    int index;
    int words;
    chan = int'(word[55:48]);
    seq = int'(word[47:32]);
    index = int'(word[31:16]);
    words = int'(word[15:0]);
    if (word[63:56] != 8'ha5 || chan != c) begin
      fail($sformatf("queue %0d holds a foreign word %h", c, word));
      return;
    end
    if (cons_index[c] == 0) begin
      if (index != 0) begin
        fail($sformatf("queue %0d: transaction %0d starts at word %0d", c, seq, index));
      end
      if (seq <= cons_last[c] || seq >= txn_count[c]) begin
        fail($sformatf("queue %0d: transaction %0d out of order after %0d (head %0d tail %0d)", c, seq, cons_last[c], q_head[c], q_tail(c)));
      end
      for (int s = cons_last[c] + 1; s < seq; s++) begin
        if (!txn_drop[c][s] && !txn_lossy[c][s]) begin
          fail($sformatf("queue %0d: transaction %0d lost", c, s));
        end
      end
      if (txn_drop[c][seq]) begin
        fail($sformatf("queue %0d: dropped transaction %0d was published", c, seq));
      end
      if (words != txn_words[c][seq]) begin
        fail($sformatf("queue %0d: transaction %0d has the wrong length", c, seq));
      end
      cons_seq[c] = seq;
      cons_words[c] = words;
    end else if (seq != cons_seq[c] || index != cons_index[c] || words != cons_words[c]) begin
      fail($sformatf("queue %0d: word %h where transaction %0d word %0d was due", c, word,
                     cons_seq[c], cons_index[c]));
    end
    cons_index[c]++;
    if (cons_index[c] == cons_words[c]) begin
      txn_seen[c][cons_seq[c]] = 1'b1;
      cons_last[c] = cons_seq[c];
      cons_index[c] = 0;
    end
  endtask

  always @(negedge core_clk) begin
    for (int c = 0; c < N; c++) begin
      if (core_rst) begin
        q_head[c] = 0;
        cons_index[c] = 0;
      end else if (consume_on[c] && q_head[c] != q_tail(c) && q_head[c] != consume_stop[c]
                   && $urandom_range(99) < consume_pct) begin
        check_queue_word(c, memory[(qbase_of[c] + (q_head[c] & (qsize_of[c] - 1))) & 4095]);
        q_head[c] = (q_head[c] + 1) & 16'hffff;
        words_consumed++;
      end
    end
  end

  // a published tail never runs more than the ring ahead of the head
  int tail_seen [N];

  always @(negedge core_clk) begin
    for (int c = 0; c < N; c++) begin
      if (core_rst) begin
        tail_seen[c] = 0;
      end else if (q_tail(c) != tail_seen[c]) begin
        if (((q_tail(c) - q_head[c]) & 16'hffff) > qsize_of[c]) begin
          fail($sformatf("queue %0d published beyond its size", c));
        end
        tail_seen[c] = q_tail(c);
      end
    end
  end

  always @(negedge core_clk) begin
    if (drop_event) begin
      drops_seen++;
    end
  end

  // response records, one producer per channel
  typedef struct {
    int seq;
    int words;
    int start;
  } record_t;

  record_t expected [N][256];
  int      expected_rd [N];
  int      expected_wr [N];
  int      records_lost [N];
  int      r_tail [N];
  bit      produce_on [N];
  int      produce_pct = 5;
  int      record_max = 64;
  int      record_fixed = 0;
  int      record_count [N];
  int      records_received = 0;
  int      received_end [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      r_tail_pub[c*16 +: 16] = 16'(r_tail[c]);
    end
  end

  function automatic logic [63:0] record_word(input int c, input int seq, input int index,
                                              input int words);
    if (index == 0) begin
      return {13'd0, 3'(c), 16'(seq), 8'(seq), 6'd0, 1'b0, 1'b0, 16'(words)};
    end
    return {8'h5a, 8'(c), 16'(seq), 16'(index), 16'(words)};
  endfunction

  // write a record into the ring and publish it
  task automatic produce(input int c, input int words);
    record_t record;
    record.seq = record_count[c];
    record.words = words;
    record.start = r_tail[c];
    record_count[c]++;
    for (int i = 0; i < words; i++) begin
      memory[(rbase_of[c] + ((r_tail[c] + i) & (rsize_of[c] - 1))) & 4095] =
        record_word(c, record.seq, i, words);
    end
    r_tail[c] = (r_tail[c] + words) & 16'hffff;
    expected[c][expected_wr[c] % 256] = record;
    expected_wr[c]++;
  endtask

  always @(negedge core_clk) begin
    for (int c = 0; c < N; c++) begin
      if (core_rst) begin
        r_tail[c] = 0;
        records_lost[c] = expected_wr[c];
      end else if (produce_on[c] && $urandom_range(99) < produce_pct) begin
        int words;
        words = record_fixed > 0 ? record_fixed : 2 * $urandom_range(record_max / 2, 1);
        if (((r_tail[c] - r_head(c)) & 16'hffff) + words <= rsize_of[c]) begin
          produce(c, words);
        end
      end
    end
  end

  // check that a response head moves only over records already delivered
  always @(negedge core_clk) begin
    for (int c = 0; c < N; c++) begin
      if (!core_rst && ((received_end[c] - r_head(c)) & 16'hffff) >= 16'h8000) begin
        fail($sformatf("response head %0d passed the records delivered", c));
      end
    end
  end

  // egress receiver
  logic [63:0] record_buffer [$];
  int          record_chan = -1;
  int          egress_pct = 100;
  int          egress_beats = 0;
  int          last_served = -1;
  int          served_order [$];

  task automatic finish_record();
    record_t record;
    int      c;
    int      words;
    c = record_chan;
    words = int'(record_buffer[0][15:0]);
    if (expected_rd[c] == expected_wr[c]) begin
      fail($sformatf("egress record from channel %0d was never written", c));
    end else begin
      record = expected[c][expected_rd[c] % 256];
      expected_rd[c]++;
      if (words != record.words || record_buffer.size() != words) begin
        fail($sformatf("egress record %0d of channel %0d has %0d words, %0d expected", record.seq,
                       c, record_buffer.size(), record.words));
      end
      for (int i = 0; i < record_buffer.size() && i < record.words; i++) begin
        if (record_buffer[i] != record_word(c, record.seq, i, record.words)) begin
          fail($sformatf("egress record %0d of channel %0d: word %0d is %h", record.seq, c, i,
                         record_buffer[i]));
        end
      end
      received_end[c] = (record.start + record.words) & 16'hffff;
    end
    records_received++;
    served_order.push_back(c);
    record_buffer.delete();
    record_chan = -1;
  endtask

  // forget records and transactions that a core reset destroys
  // This runs two cycles after the host side sees the reset, once the last beats it let
  // through have been counted.
  logic core_rst_at_host_delayed = 1'b0;
  logic core_rst_at_host_delayed2 = 1'b0;
  logic core_rst_forgotten = 1'b0;

  task automatic forget_after_core_reset();
    if (core_rst_at_host_delayed2 && !core_rst_forgotten) begin
      for (int c = 0; c < N; c++) begin
        if (expected_rd[c] < records_lost[c]) begin
          expected_rd[c] = records_lost[c];
        end
        received_end[c] = 0;
        accepted_pos[c] = 0;
        for (int s = 0; s < txn_count[c]; s++) begin
          if (!txn_seen[c][s] && txn_started(c, s)) begin
            txn_lossy[c][s] = 1'b1;
          end
        end
      end
      for (int c = N; c < 8; c++) begin
        for (int s = 0; s < txn_count[c]; s++) begin
          txn_lossy[c][s] = 1'b1;
        end
      end
      record_buffer.delete();
      record_chan = -1;
    end
    core_rst_forgotten = core_rst_at_host_delayed2;
    core_rst_at_host_delayed2 = core_rst_at_host_delayed;
    core_rst_at_host_delayed = core_rst_at_host;
  endtask

  logic         shown_valid = 1'b0;
  logic [127:0] shown_data;
  logic [2:0]   shown_chan;
  logic         shown_last;

  // count the edges since host_rst_n fell
  // The host side is reset from the second edge, so a beat still transfers at the first two.
  int host_low_edges = 0;

  always @(posedge host_clk) begin
    host_low_edges <= host_rst_n ? 0 : host_low_edges + 1;
  end

  always @(negedge host_clk) begin
    // take the beat shown before the last edge
    if (shown_valid && egress_ready && (host_rst_n || host_low_edges <= 2)) begin
      egress_beats++;
      if (record_chan < 0) begin
        record_chan = int'(shown_chan);
        if (record_chan >= N || int'(shown_data[50:48]) != record_chan) begin
          fail($sformatf("egress beat names channel %0d, header %0d", shown_chan,
                         shown_data[50:48]));
          record_chan = 0;
        end
      end else if (int'(shown_chan) != record_chan) begin
        fail("egress records interleave");
      end
      record_buffer.push_back(shown_data[63:0]);
      record_buffer.push_back(shown_data[127:64]);
      if (shown_last) begin
        finish_record();
      end else if (record_buffer.size() >= int'(record_buffer[0][15:0])) begin
        fail("egress record runs past its length");
      end
    end
    forget_after_core_reset();
    shown_valid = egress_valid;
    shown_data = egress_data;
    shown_chan = egress_chan;
    shown_last = egress_last;
    egress_ready = $urandom_range(99) < egress_pct;
  end

  // ports stay closed while the logic behind them is in reset
  // The port registers follow core_rst_at_host one edge later.
  logic core_rst_at_host_before = 1'b0;

  always @(negedge host_clk) begin
    core_rst_at_host_before <= core_rst_at_host;
    if ((host_rst && host_low_edges == 0) || host_low_edges >= 2
        || (core_rst_at_host && core_rst_at_host_before)) begin
      if (ingress_ready != '0) begin
        fail("ingress_ready high during a reset");
      end
      if (egress_valid) begin
        fail("egress_valid high during a reset");
      end
    end
  end

  // reset helpers
  // Resets change just after a falling host_clk edge, so the testbench and the unit agree on
  // which edges take transfers.
  task automatic give_up_ingress();
    // the transaction being sent is given up, as the host would after its own reset
    mark_unpublished_lossy();
    for (int c = 0; c < 8; c++) begin
      if (send_beat[c] > 0) begin
        send_rd[c]++;
        send_beat[c] = 0;
      end
    end
  endtask

  // drop the record cut off, once the beats of the first two edges are in
  task automatic give_up_record();
    while (host_low_edges < 2) begin
      @(posedge host_clk);
    end
    @(negedge host_clk);
    #1;
    record_buffer.delete();
    record_chan = -1;
  endtask

  task automatic host_reset(input int length_ps);
    @(negedge host_clk);
    #1;
    host_rst_n = 1'b0;
    give_up_ingress();
    give_up_record();
    #(length_ps);
    @(negedge host_clk);
    #1;
    host_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int length_ps);
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #(length_ps);
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(negedge host_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // wait until the ports open again and report how long it took
  task automatic wait_open(input string what, input longint released_tick);
    int guard;
    guard = 0;
    while (ingress_ready == '0 && guard < 2000) begin
      @(negedge host_clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail($sformatf("ports stay closed after %s", what));
    end
    $display("  %s: ingress_ready rose %0d host cycles after release", what,
             host_tick - released_tick);
    for (int c = 0; c < N; c++) begin
      accepted_pos[c] = q_tail(c);
    end
  endtask

  // wait until everything sent has been consumed and every record delivered
  task automatic wait_quiet(input int limit);
    int guard;
    bit busy;
    guard = 0;
    busy = 1'b1;
    while (busy && guard < limit) begin
      wait_host(16);
      guard += 16;
      busy = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (sending(c)) begin
          busy = 1'b1;
        end
      end
      for (int c = 0; c < N; c++) begin
        if (q_head[c] != q_tail(c) || accepted_pos[c] != q_tail(c)
            || expected_rd[c] != expected_wr[c]) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      fail("traffic did not drain");
      for (int c = 0; c < N; c++) begin
        $display("  queue %0d: head %0d, tail %0d, accepted %0d, %0d records left", c, q_head[c],
                 q_tail(c), accepted_pos[c], expected_wr[c] - expected_rd[c]);
      end
    end
  endtask

  // wait until every channel but one has sent everything
  task automatic wait_quiet_except(input int skip, input int limit);
    int guard;
    bit busy;
    guard = 0;
    busy = 1'b1;
    while (busy && guard < limit) begin
      wait_host(16);
      guard += 16;
      busy = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (c != skip && sending(c)) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      fail("other channels stopped while one queue was full");
    end
  endtask

  // every transaction not dropped and not lost to a reset has arrived
  task automatic check_all_received();
    for (int c = 0; c < N; c++) begin
      for (int s = 0; s < txn_count[c]; s++) begin
        if (!txn_drop[c][s] && !txn_lossy[c][s] && !txn_seen[c][s]) begin
          fail($sformatf("queue %0d: transaction %0d never arrived", c, s));
        end
      end
    end
  endtask

  task automatic defaults();
    for (int c = 0; c < N; c++) begin
      qbase_of[c] = 512 * c;
      rbase_of[c] = 512 * c + 256;
      qsize_of[c] = 256;
      rsize_of[c] = 256;
      consume_on[c] = 1'b1;
      consume_stop[c] = -1;
      produce_on[c] = 1'b0;
      cons_last[c] = -1;
      txn_end_pos[c] = '{default: -1};
    end
  endtask

  task automatic power_up();
    defaults();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #30000;
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(negedge host_clk);
    #1;
    host_rst_n = 1'b1;
    wait_open("power-up", host_tick);
  endtask

  // tests
  task automatic test_basic();
    int guard;
    int blocked;
    int seq;
    $display("basic: interleaved ingress with drops and back-pressure, egress records");
    qsize_of[2] = 64;
    send_blocked_too = 1'b1;
    consume_on[1] = 1'b0;
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b1;
    end
    egress_pct = 70;
    for (int k = 0; k < 60; k++) begin
      add_txn($urandom_range(N - 1), $urandom_range(24, 1));
    end
    add_txn(0, 129);
    add_txn(2, 32);
    add_txn(2, 33);
    add_txn(6, 3);
    add_txn(7, 1);
    add_txn(1, 100);
    add_txn(1, 60);
    for (int k = 0; k < 60; k++) begin
      add_txn($urandom_range(N - 1), $urandom_range(40, 1));
    end
    add_txn(3, 1);

    // channel 1 is held full while the others keep going
    guard = 0;
    blocked = 0;
    while (blocked < 100 && guard < 40000) begin
      wait_host(1);
      guard++;
      blocked = sending(1) && !ingress_ready[1] ? blocked + 1 : 0;
    end
    $display("  queue 1 holds %0d words and refuses beats while its channel is stopped",
             (q_tail(1) - q_head[1]) & 16'hffff);
    if (blocked < 100 || ((q_tail(1) - q_head[1]) & 16'hffff) < 100) begin
      fail("queue 1 did not fill while its channel stood still");
    end
    wait_quiet_except(1, 40000);
    seq = txn_count[0];
    add_txn(0, 8);
    wait_host(300);
    if (!txn_published(0, seq)) begin
      fail("a full queue held back another channel");
    end
    consume_on[1] = 1'b1;
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b0;
    end
    wait_quiet(40000);
    check_all_received();
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d drops counted, %0d expected", drops_seen, drops_expected));
    end
    $display("  %0d beats sent, %0d words consumed, %0d records received, %0d drops",
             beats_sent, words_consumed, records_received, drops_seen);
  endtask

  // measure both ports over a window of host cycles
  task automatic measure(input int cycles, output int in_pct, output int out_pct);
    longint start_tick;
    int     start_beats;
    int     start_egress;
    start_tick = host_tick;
    start_beats = beats_sent;
    start_egress = egress_beats;
    wait_host(cycles);
    in_pct = (beats_sent - start_beats) * 100 / int'(host_tick - start_tick);
    out_pct = (egress_beats - start_egress) * 100 / int'(host_tick - start_tick);
  endtask

  task automatic test_rate();
    int in_pct;
    int out_pct;
    $display("rate: both ports at full rate");
    consume_pct = 100;
    produce_pct = 100;
    for (int k = 0; k < 1800; k++) begin
      add_txn(k % N, 8);
    end
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b1;
    end

    // without bank contention, records of 16 and of 4 words
    contention_pct = 0;
    record_fixed = 16;
    wait_host(300);
    measure(1500, in_pct, out_pct);
    $display("  no contention, 16-word records: ingress %0d%%, egress %0d%%", in_pct, out_pct);
    if (in_pct < 95 || out_pct < 95) begin
      fail("a port stays below 95% of its beat rate");
    end
    record_fixed = 4;
    wait_host(300);
    measure(1500, in_pct, out_pct);
    $display("  no contention, 4-word records: ingress %0d%%, egress %0d%%", in_pct, out_pct);
    if (in_pct < 95 || out_pct < 95) begin
      fail("a port stays below 95% of its beat rate");
    end
    record_fixed = 2;
    wait_host(300);
    measure(1500, in_pct, out_pct);
    $display("  no contention, 2-word records: ingress %0d%%, egress %0d%%", in_pct, out_pct);
    if (in_pct < 95 || out_pct < 95) begin
      fail("a port stays below 95% of its beat rate");
    end

    // short records of one channel alone
    for (int c = 1; c < N; c++) begin
      produce_on[c] = 1'b0;
    end
    for (int words = 2; words <= 8; words = 2 * words) begin
      record_fixed = words;
      wait_host(300);
      measure(1500, in_pct, out_pct);
      $display("  no contention, %0d-word records of channel 0 alone: ingress %0d%%, egress %0d%%",
               words, in_pct, out_pct);
      if (in_pct < 95 || out_pct < 95) begin
        fail("a port stays below 95% of its beat rate");
      end
    end
    for (int c = 1; c < N; c++) begin
      produce_on[c] = 1'b1;
    end

    // with one request in 20 held back by 1 to 8 cycles, for information
    contention_pct = 5;
    record_fixed = 16;
    wait_host(300);
    measure(1500, in_pct, out_pct);
    $display("  5%% contention, 16-word records: ingress %0d%%, egress %0d%%", in_pct, out_pct);
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b0;
    end
    wait_quiet(40000);
    check_all_received();
  endtask

  task automatic test_host_reset();
    longint released;
    int     accepted;
    $display("host_reset: host_rst_n alone in mid-traffic");
    send_blocked_too = 1'b1;

    // fill queue 0 with 100 published beats that its channel does not read
    consume_on[0] = 1'b0;
    for (int k = 0; k < 10; k++) begin
      add_txn(0, 10);
    end
    while (q_tail(0) != 200) begin
      wait_host(1);
    end

    // leave a transaction half sent and a record half delivered
    add_txn(1, 12);
    while (send_beat[1] < 5) begin
      wait_host(1);
    end
    host_sending = 1'b0;
    produce(2, 40);
    egress_pct = 100;
    while (record_buffer.size() < 10) begin
      wait_host(1);
    end
    egress_pct = 0;
    $display("  reset with queue 0 at %0d words, a record %0d words into delivery",
             q_tail(0), record_buffer.size());
    host_reset(20000);
    released = host_tick;
    egress_pct = 100;

    // an access offered in the first cycle after the reset
    add_txn(0, 28);
    add_txn(0, 1);
    host_sending = 1'b1;
    wait_open("host reset", released);
    wait_host(200);
    accepted = q_tail(0) - 200;
    $display("  queue 0 took %0d words more while its channel stood still", accepted);
    if (accepted != 56) begin
      fail($sformatf("credits after the reset allowed %0d words, 56 expected", accepted));
    end
    if (send_wr[0] - send_rd[0] != 1) begin
      fail("queue 0 accepted more beats than its credits");
    end
    consume_on[0] = 1'b1;
    wait_quiet(20000);
    check_all_received();
    if (records_received != 1) begin
      fail($sformatf("%0d records delivered, 1 expected", records_received));
    end
  endtask

  task automatic test_core_reset();
    longint released;
    $display("core_reset: core_rst_n alone in mid-traffic");
    send_blocked_too = 1'b1;
    consume_on[0] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      add_txn(0, 10);
    end
    while (q_tail(0) != 80) begin
      wait_host(1);
    end
    add_txn(1, 12);
    while (send_beat[1] < 5) begin
      wait_host(1);
    end
    host_sending = 1'b0;
    produce(2, 60);
    egress_pct = 100;
    while (record_buffer.size() < 10) begin
      wait_host(1);
    end
    egress_pct = 0;
    $display("  reset with transaction 0 of queue 1 at beat %0d", send_beat[1]);
    core_reset(20000);
    released = host_tick;
    egress_pct = 100;

    // the rest of the started transaction is dropped, the next one arrives whole
    add_txn(1, 3);
    add_txn(0, 128);
    add_txn(0, 1);
    host_sending = 1'b1;
    wait_open("core reset", released);
    wait_host(400);
    if (q_tail(1) != 6) begin
      fail($sformatf("queue 1 tail is %0d after the core reset, 6 expected", q_tail(1)));
    end
    if (q_tail(0) != 256 || send_wr[0] - send_rd[0] != 1) begin
      fail($sformatf("queue 0 took %0d words after the core reset, 256 expected", q_tail(0)));
    end
    consume_on[0] = 1'b1;
    produce(3, 8);
    wait_quiet(20000);
    check_all_received();
    if (records_received != 1 || received_end[3] != 8) begin
      fail("the record written after the core reset was not delivered alone");
    end
  endtask

  task automatic test_order();
    int turns [$];
    $display("order: turns in round robin over channels with published records");
    egress_pct = 0;
    for (int c = 0; c < N; c++) begin
      produce(c, 2 * (c + 1));
    end
    produce(0, 6);
    produce(3, 2);
    produce(0, 4);
    produce(3, 8);
    wait_host(50);
    egress_pct = 100;
    wait_quiet(20000);
    $display("  served %p", served_order);

    // a turn sends every record its channel had published, so each channel is one run
    foreach (served_order[k]) begin
      if (k == 0 || served_order[k] != served_order[k-1]) begin
        turns.push_back(served_order[k]);
      end
    end
    $display("  turns %p", turns);
    if (served_order.size() != N + 4) begin
      fail("not every record was served");
    end else if (turns.size() != N) begin
      fail("a channel's published records were split over more than one turn");
    end else begin
      for (int k = 1; k < N; k++) begin
        if (turns[k] != (turns[0] + k) % N) begin
          fail("the turns are not in round-robin order");
        end
      end
    end
  endtask

  task automatic test_ready();
    longint start;
    int     cycles;
    int     taken;
    $display("ready: ingress_ready falls only with a beat taken, and every credit is used");
    qsize_of[0] = 64;
    qsize_of[1] = 64;
    qsize_of[2] = 64;
    for (int c = 0; c < 3; c++) begin
      consume_on[c] = 1'b0;
    end

    // let the new ring sizes reach host_clk
    wait_host(50);

    // fill two queues from a host that alternates between them
    for (int k = 0; k < 40; k++) begin
      add_txn(0, 1);
      add_txn(1, 1);
    end
    alternate = '{0, 1};
    wait_host(200);
    $display("  alternating host: queues 0 and 1 hold %0d and %0d of 64 words", q_tail(0),
             q_tail(1));
    if (q_tail(0) != 64 || q_tail(1) != 64) begin
      fail("a queue did not fill completely");
    end

    // free queue 0 one beat at a time
    for (int k = 1; k <= 4; k++) begin
      consume_stop[0] = 2 * k;
      consume_on[0] = 1'b1;
      wait_host(40);
      if (q_tail(0) != 64 + 2 * k) begin
        fail($sformatf("queue 0 took %0d words after %0d beats were freed", q_tail(0) - 64, k));
      end
    end
    $display("  queue 0 took every beat freed one at a time, tail %0d", q_tail(0));

    // an oversize transaction into a full queue is discarded at the full beat rate
    add_txn(2, 40);
    add_txn(2, 1);
    alternate = '{2, 2};
    start = host_tick;
    while (sending(2) && host_tick - start < 400) begin
      wait_host(1);
    end
    cycles = int'(host_tick - start);
    wait_host(20);
    $display("  41 beats into queue 2 in %0d host cycles, tail %0d", cycles, q_tail(2));
    if (cycles > 42 || q_tail(2) != 2) begin
      fail("the dropped transaction held the port back");
    end

    // a nearly full FIFO under random traffic
    alternate = '{-1, -1};
    hold_pct = 80;
    send_pct = 50;
    for (int k = 0; k < 150; k++) begin
      add_txn($urandom_range(7, 3), $urandom_range(8, 1));
    end
    taken = beats_sent;
    wait_host(3000);
    $display("  crossbar held 80%% of cycles: %0d beats in 3000 host cycles", beats_sent - taken);
    hold_pct = 0;
    send_pct = 100;
    for (int c = 0; c < 3; c++) begin
      consume_on[c] = 1'b1;
      consume_stop[c] = -1;
    end
    wait_quiet(40000);
    check_all_received();
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d drops counted, %0d expected", drops_seen, drops_expected));
    end
  endtask

  task automatic test_sweep();
    int kind;
    int reset_ps;
    $display("sweep: host, core and both resets at random points of random traffic");
    send_blocked_too = 1'b1;
    egress_pct = 80;
    if (!$value$plusargs("reset_ps=%d", reset_ps)) begin
      reset_ps = 20000;
    end
    for (int k = 0; k < 900; k++) begin
      add_txn($urandom_range(N), $urandom_range(20, 1));
    end
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b1;
    end
    for (int round = 0; round < 9; round++) begin
      wait_host($urandom_range(1200, 150));
      #($urandom_range(2499));
      kind = round % 3;
      if (kind == 0) begin
        host_reset(reset_ps);
      end else if (kind == 1) begin
        core_reset(reset_ps);
      end else begin
        fork
          host_reset(reset_ps);
          core_reset(reset_ps);
        join
      end
      $display("  round %0d: %s reset, %0d beats sent, %0d records received so far", round,
               kind == 0 ? "host" : kind == 1 ? "core" : "host and core", beats_sent,
               records_received);
      wait_open("the reset", host_tick);
    end
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b0;
    end
    wait_quiet(60000);
    check_all_received();
    begin
      int required;
      int lossy;
      required = 0;
      lossy = 0;
      for (int c = 0; c < N; c++) begin
        for (int s = 0; s < txn_count[c]; s++) begin
          if (txn_lossy[c][s]) begin
            lossy++;
          end else if (!txn_drop[c][s]) begin
            required++;
          end
        end
      end
      $display("  %0d transactions arrived as required, %0d were open at a reset", required, lossy);
    end
  endtask

  // A MAX_TXN rise while a transaction one beat over the old limit arrives at a queue with room
  // for all but its last beat. The transaction must be dropped, or kept with its last beat held
  // back until the channel reads words.
  task automatic test_limit_rise();
    int     c;
    int     first_ps;
    int     step_ps;
    int     seq;
    int     drops_before;
    int     held;
    int     dropped;
    int     kept;
    longint start;

    c = 2;
    if (!$value$plusargs("first_ps=%d", first_ps)) begin
      first_ps = 10_001;
    end
    if (!$value$plusargs("step_ps=%d", step_ps)) begin
      step_ps = 500;
    end
    $display("limit_rise: MAX_TXN 32 to 64 while 17 beats arrive at a queue with room for 16");
    qsize_of[c] = 64;
    held = 0;
    dropped = 0;
    kept = 0;
    for (int k = 0; k < 40; k++) begin
      int delay_ps;
      delay_ps = first_ps + k * step_ps;

      // let MAX_TXN of 32 reach host_clk and empty the queue
      max_txn = 11'd32;
      consume_on[c] = 1'b1;
      wait_host(50);
      while (q_head[c] != q_tail(c)) begin
        wait_host(1);
      end
      consume_on[c] = 1'b0;
      if (dut.limit_beats[c*10 +: 10] != 10'd16) begin
        fail("MAX_TXN of 32 did not reach host_clk");
      end

      // one transaction of 32 words published and not read
      add_txn(c, 16);
      alternate = '{c, c};
      while (sending(c)) begin
        wait_host(1);
      end
      wait_host(40);
      if (((q_tail(c) - q_head[c]) & 16'hffff) != 32) begin
        fail($sformatf("queue %0d holds %0d words, 32 expected", c,
                       (q_tail(c) - q_head[c]) & 16'hffff));
      end

      // start 17 beats and raise MAX_TXN while they arrive
      drops_before = drops_seen;
      seq = txn_count[c];
      add_txn(c, 17);
      @(negedge host_clk);
      #1;
      start = $time;
      fork
        begin
          #(delay_ps);
          max_txn = 11'd64;
        end
        begin
          while (send_beat[c] < 16 && $time - start < 200_000) begin
            wait_host(1);
          end
          wait_host(60);
        end
      join

      // the last beat is either held back, or the transaction was dropped
      if (sending(c)) begin
        held++;
        if (txn_drop[c][seq]) begin
          txn_drop[c][seq] = 1'b0;
          drops_expected--;
        end
      end else if (drops_seen > drops_before) begin
        dropped++;
      end else begin
        kept++;
        fail($sformatf("MAX_TXN raised %0.3f ns after the transaction started: 17 beats taken into room for 16, queue %0d holds %0d words",
                       real'(delay_ps) / 1000.0, c, (q_tail(c) - q_head[c]) & 16'hffff));
        if (txn_drop[c][seq]) begin
          txn_drop[c][seq] = 1'b0;
          drops_expected--;
        end
      end
      alternate = '{-1, -1};
      consume_on[c] = 1'b1;
      wait_quiet(20000);
    end
    $display("  40 trials, MAX_TXN raised %0.3f to %0.3f ns after the transaction started: %0d with the last beat held back, %0d dropped, %0d taken without room",
             real'(first_ps) / 1000.0, real'(first_ps + 39 * step_ps) / 1000.0, held, dropped, kept);
    check_all_received();
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d drops counted, %0d expected", drops_seen, drops_expected));
    end
  endtask

  // Gray pointers of host_clk move one bit at a time
  bit         gray_watch = 1'b0;
  logic [4:0] sent_gray_seen;
  logic [4:0] fetch_gray_seen;
  logic [3:0] wptr_gray_seen;

  function automatic int bits_set(input logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  always @(negedge host_clk) begin
    if (gray_watch) begin
      if (bits_set(32'(dut.u_egress.egress_sent_gray ^ sent_gray_seen)) > 1) begin
        fail($sformatf("egress_sent_gray jumped from %b to %b", sent_gray_seen,
                       dut.u_egress.egress_sent_gray));
      end
      if (bits_set(32'(dut.u_egress.egress_fetch_gray ^ fetch_gray_seen)) > 1) begin
        fail($sformatf("egress_fetch_gray jumped from %b to %b", fetch_gray_seen,
                       dut.u_egress.egress_fetch_gray));
      end
      if (bits_set(32'(dut.u_ingress.ingress_wptr_gray ^ wptr_gray_seen)) > 1) begin
        fail($sformatf("ingress_wptr_gray jumped from %b to %b", wptr_gray_seen,
                       dut.u_ingress.ingress_wptr_gray));
      end
    end
    sent_gray_seen = dut.u_egress.egress_sent_gray;
    fetch_gray_seen = dut.u_egress.egress_fetch_gray;
    wptr_gray_seen = dut.u_ingress.ingress_wptr_gray;
  end

  // Next state of every host_clk register that host_rst does not clear, other than the
  // synchronizers. Each is read from the unit's own next-state signal or built from its enable.
  localparam int CAPTURE_REGS = 10;
  localparam int CAPTURE_W = 160;

  typedef logic [CAPTURE_W-1:0] capture_t [CAPTURE_REGS + N];

  string capture_names [CAPTURE_REGS] = '{
    "u_egress.sent", "u_egress.egress_sent_gray", "u_egress.fetch", "u_egress.egress_fetch_gray",
    "u_egress.egress_data", "u_ingress.wptr", "u_ingress.ingress_wptr_gray",
    "u_ingress.ingress_storage slot", "u_link.ring_beats", "u_link.limit_beats"
  };

  function automatic logic [4:0] to_gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic void next_state(output capture_t next);
    int slot;
    logic [132:0] stored;
    slot = int'(dut.u_ingress.wptr[2:0]);
    stored = dut.u_ingress.ingress_storage[slot*133 +: 133];
    for (int i = 0; i < CAPTURE_REGS + N; i++) begin
      next[i] = '0;
    end
    next[0] = CAPTURE_W'(dut.u_egress.sent_next);
    next[1] = CAPTURE_W'(to_gray5(dut.u_egress.sent_next));
    next[2] = CAPTURE_W'(dut.u_egress.fetch_next);
    next[3] = CAPTURE_W'(to_gray5(dut.u_egress.fetch_next));
    next[4] = CAPTURE_W'(dut.u_egress.load ? dut.u_egress.entry[127:0] : dut.u_egress.egress_data);
    next[5] = CAPTURE_W'(dut.u_ingress.wptr_next);
    next[6] = CAPTURE_W'(to_gray4(dut.u_ingress.wptr_next));
    next[7] = CAPTURE_W'(dut.u_ingress.fifo_write ? dut.u_ingress.entry : stored);
    next[8] = CAPTURE_W'(dut.u_link.capture ? dut.u_link.config_ring : dut.u_link.ring_beats);
    next[9] = CAPTURE_W'(dut.u_link.capture ? dut.u_link.config_limit : dut.u_link.limit_beats);
    for (int c = 0; c < N; c++) begin
      next[CAPTURE_REGS + c] = CAPTURE_W'(dut.u_ingress.accepted_next[c]);
    end
  endfunction

  function automatic string capture_name(input int i);
    if (i < CAPTURE_REGS) begin
      return capture_names[i];
    end
    return $sformatf("u_ingress.accepted[%0d]", i - CAPTURE_REGS);
  endfunction

  // Give every bit that differs the value without or with the reset at random, as a flop
  // whose setup window the reset edge falls into would capture it.
  task automatic deposit_capture(input capture_t clean, input capture_t reached, input int slot);
    capture_t value;
    for (int i = 0; i < CAPTURE_REGS + N; i++) begin
      logic [CAPTURE_W-1:0] pick;
      for (int w = 0; w < CAPTURE_W; w += 32) begin
        pick[w +: 32] = $urandom;
      end
      value[i] = reached[i] ^ ((clean[i] ^ reached[i]) & pick);
    end
    dut.u_egress.sent = value[0][4:0];
    dut.u_egress.egress_sent_gray = value[1][4:0];
    dut.u_egress.fetch = value[2][4:0];
    dut.u_egress.egress_fetch_gray = value[3][4:0];
    dut.u_egress.egress_data = value[4][127:0];
    dut.u_ingress.wptr = value[5][3:0];
    dut.u_ingress.ingress_wptr_gray = value[6][3:0];
    dut.u_ingress.ingress_storage[slot*133 +: 133] = value[7][132:0];
    dut.u_link.ring_beats = value[8][N*10-1:0];
    dut.u_link.limit_beats = value[9][N*10-1:0];
    for (int c = 0; c < N; c++) begin
      dut.u_ingress.accepted[c] = value[CAPTURE_REGS + c][9:0];
    end
  endtask

  // Assert host_rst_n 10 ps before a host_clk edge at which an egress beat that does not end
  // its record is taken, with the sent pointer at 15 or 31. The beat shown at that edge is not
  // the last of its record, so the record is sent again whole whichever way the edge takes it,
  // and an ingress beat shown there is never the last of its transaction.
  task automatic host_reset_in_window(input int length_ps, output int differing);
    capture_t clean;
    capture_t reached;
    int guard;
    int slot;
    differing = 0;
    guard = 0;
    forever begin
      @(negedge host_clk);
      #(HOST_HALF - 10);
      if (egress_valid && egress_ready && !egress_last && dut.u_egress.sent[3:0] == 4'hf
          && dut.run && !(ingress_valid && ingress_last)) begin
        break;
      end
      guard++;
      if (guard > 20000) begin
        fail("no egress beat was taken with the sent pointer at 15 or 31");
        return;
      end
    end

    // next state with the reset just after the window and just inside it
    $display("  host_rst_n falls 10 ps before an edge with the sent pointer at %0d%s",
             dut.u_egress.sent, ingress_valid && ingress_ready[ingress_chan] ? " and an ingress beat" : "");
    slot = int'(dut.u_ingress.wptr[2:0]);
    next_state(clean);
    host_rst_n = 1'b0;
    #1;
    next_state(reached);
    for (int i = 0; i < CAPTURE_REGS + N; i++) begin
      if (clean[i] != reached[i]) begin
        for (int w = 0; w < CAPTURE_W; w += 32) begin
          differing += bits_set(clean[i][w +: 32] ^ reached[i][w +: 32]);
        end
        fail($sformatf("host_rst reaches the next state of %s: %h without the reset, %h with it",
                       capture_name(i), clean[i], reached[i]));
      end
    end
    @(posedge host_clk);
    #1;
    deposit_capture(clean, reached, slot);
    give_up_ingress();
    give_up_record();
    #(length_ps);
    @(negedge host_clk);
    #1;
    host_rst_n = 1'b1;
  endtask

  task automatic test_reset_window();
    int differing;
    int total;
    $display("reset_window: host_rst asserted inside the setup window of a host_clk edge");
    send_blocked_too = 1'b1;
    egress_pct = 100;
    record_max = 16;
    produce_pct = 20;
    for (int k = 0; k < 300; k++) begin
      add_txn($urandom_range(N - 1), $urandom_range(6, 2));
    end
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b1;
    end
    wait_host(100);
    gray_watch = 1'b1;
    total = 0;
    for (int round = 0; round < 6; round++) begin
      longint released;
      host_reset_in_window(20000, differing);
      released = host_tick;
      total += differing;
      $display("  round %0d: %0d register bits could capture either value, %0d beats sent, %0d records received",
               round, differing, beats_sent, records_received);
      wait_open("the reset", released);
      wait_host($urandom_range(300, 100));
    end
    for (int c = 0; c < N; c++) begin
      produce_on[c] = 1'b0;
    end
    wait_quiet(60000);
    gray_watch = 1'b0;
    check_all_received();
    $display("  %0d bits in all reached by the reset inside the window", total);
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    power_up();
    case (test_name)
      "basic": test_basic();
      "rate": test_rate();
      "host_reset": test_host_reset();
      "core_reset": test_core_reset();
      "order": test_order();
      "ready": test_ready();
      "sweep": test_sweep();
      "reset_window": test_reset_window();
      "limit_rise": test_limit_rise();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
