// Host read requester and egress FIFO write side
module xtr_host_read
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  running,
  input  logic                                  align,
  input  logic                                  core_drain,
  // response rings
  input  logic [NUM_CHANNELS*ADDR_W-1:0]        rbase,
  input  logic [NUM_CHANNELS*11-1:0]            rsize,
  input  logic [NUM_CHANNELS*POS_W-1:0]         r_tail_pub,
  output logic [NUM_CHANNELS*POS_W-1:0]         r_head_pub,
  output logic                                  idle,
  // egress FIFO, read in host_clk
  output logic [16*(BEAT_W+CHAN_ID_W+1)-1:0]    egress_storage,
  output logic [4:0]                            egress_wptr_gray,
  input  logic [4:0]                            egress_fetch_gray,
  input  logic [4:0]                            egress_sent_gray,
  // crossbar requester
  output logic                                  xbar_req_valid,
  output logic                                  xbar_req_write,
  output logic [ADDR_W-1:0]                     xbar_req_addr,
  output logic [WORD_W-1:0]                     xbar_req_wdata,
  output logic [TAG_W-1:0]                      xbar_req_tag,
  input  logic                                  xbar_credit,
  input  logic                                  xbar_rsp_valid,
  input  logic                                  xbar_rsp_write,
  input  logic [TAG_W-1:0]                      xbar_rsp_tag,
  input  logic [WORD_W-1:0]                     xbar_rsp_rdata
);

  localparam int ENTRY_W = BEAT_W + CHAN_ID_W + 1;
  localparam int SEL_W = $clog2(NUM_CHANNELS);
  localparam int PAIRS_W = 10;
  // A ring holds at most 1,024 words, so read positions are kept modulo 2,048.
  localparam int READ_POS_W = 11;
  // Headers are read ahead into a queue of their own, so that short records follow each other
  // without waiting for each header's round trip.
  localparam int HEADERS = 8;
  // A channel reads ahead at a guessed length only for records of up to 8 words, because longer
  // records cover the round trip of their header by themselves.
  localparam logic [PAIRS_W-1:0] GUESS_PAIRS = PAIRS_W'(4);
  // Six entries of one channel cover a header's round trip for records of two words.
  localparam logic [3:0] AHEAD = 4'd6;
  // Slots may run at most this many beats ahead of the publication pointer, so that the
  // per-beat record marks, kept for 32 beats, are never overwritten before they are used.
  localparam logic [4:0] MARK_WINDOW = 5'd24;

  function automatic logic [4:0] gray_to_bin5(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // host side pointers
  logic [4:0] fetch_sync;
  logic [4:0] sent_sync;
  logic [4:0] fetch;
  logic [4:0] sent;

  xtr_sync2 #(.WIDTH(5)) u_sync_egress_fetch (
    .clk(clk),
    .d  (egress_fetch_gray),
    .q  (fetch_sync)
  );

  xtr_sync2 #(.WIDTH(5)) u_sync_egress_sent (
    .clk(clk),
    .d  (egress_sent_gray),
    .q  (sent_sync)
  );

  // Decode both pointers into registers. The drain aligns to them only after the host side has
  // held them still for several cycles.
  always_ff @(posedge clk) begin
    fetch <= gray_to_bin5(fetch_sync);
    sent <= gray_to_bin5(sent_sync);
  end

  // per channel positions and pick state
  logic [ADDR_W-1:0]       ring_base [NUM_CHANNELS];
  logic [9:0]              ring_mask [NUM_CHANNELS];
  logic [READ_POS_W-1:0]   read_pos [NUM_CHANNELS];
  logic [READ_POS_W-1:0]   ahead_pos [NUM_CHANNELS];
  logic [READ_POS_W-1:0]   ahead_next [NUM_CHANNELS];
  logic [ADDR_W-1:0]       ahead_addr [NUM_CHANNELS];
  logic [ADDR_W-1:0]       ahead_next_addr [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] ahead_ok;
  logic [NUM_CHANNELS-1:0] ahead_next_ok;
  logic [PAIRS_W-1:0]      guess [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] steady;
  logic [READ_POS_W-1:0]   ring_tail [NUM_CHANNELS];
  logic [3:0]              queued [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] taken;
  logic [NUM_CHANNELS-1:0] settle;
  logic [NUM_CHANNELS-1:0] candidate;
  logic [NUM_CHANNELS-1:0] advance;
  logic [NUM_CHANNELS-1:0] fix_select;

  // header pick
  logic [SEL_W-1:0]        last_chan;
  logic                    pick_found;
  logic [SEL_W-1:0]        pick_chan;
  logic                    pick_load;
  logic                    pick1_valid;
  logic [SEL_W-1:0]        pick1_chan;
  logic [NUM_CHANNELS-1:0] pick1_select;
  logic [READ_POS_W-1:0]   sel_pos;
  logic [ADDR_W-1:0]       sel_addr;
  logic [ADDR_W-1:0]       sel_base;
  logic [9:0]              sel_mask;
  logic [PAIRS_W-1:0]      sel_guess;

  // header queue
  logic [HEADERS-1:0]     header_used;
  logic [HEADERS-1:0]     header_back;
  logic [HEADERS-1:0]     header_dead;
  logic [HEADERS-1:0]     header_kill;
  logic [SEL_W-1:0]       header_chan [HEADERS];
  logic [READ_POS_W-1:0]  header_pos [HEADERS];
  logic [READ_POS_W-1:0]  header_end [HEADERS];
  logic [PAIRS_W-1:0]     header_guess [HEADERS];
  logic [ADDR_W-1:0]      header_base [HEADERS];
  logic [9:0]             header_mask [HEADERS];
  logic [WORD_W-1:0]      header_word [HEADERS];
  logic [2:0]             header_alloc;
  logic [2:0]             header_next;
  logic                   header_want;
  logic                   header_issue;
  logic                   header_return;
  logic [2:0]             return_entry;
  logic                   return_short;
  logic [PAIRS_W-1:0]     next_pairs;
  logic                   discard;

  // returned headers, checked one cycle after their return
  logic                   check_valid;
  logic                   check_live;
  logic [2:0]             check_entry;
  logic [PAIRS_W-1:0]     check_pairs;
  logic [SEL_W-1:0]       check_chan;
  logic [READ_POS_W-1:0]  check_end;
  logic                   check_miss;
  logic                   check_steady;
  logic                   fix;
  logic                   mispredict;
  logic                   recover;
  logic                   reload;
  logic                   recover_done;
  logic                   live;

  // record being read
  logic                   body_valid;
  logic [SEL_W-1:0]       body_chan;
  logic [5:0]             body_slot;
  logic [9:0]             body_pos;
  logic [9:0]             body_start;
  logic                   body_low_full;
  logic [ADDR_W-1:0]      body_base;
  logic [9:0]             body_mask;
  logic [PAIRS_W:0]       body_left;
  logic                   body_last;
  logic                   header_write;
  logic [2:0]             header_write_entry;
  logic [4:0]             header_write_slot;
  logic                   body_room;
  logic                   body_want;
  logic                   body_issue;
  logic                   body_end;
  logic                   promote;
  logic [5:0]             next_slot;

  // crossbar port
  logic                   read_enable;
  logic                   port_rst;
  logic                   issue_valid;
  logic                   issue_ready;
  logic [ADDR_W-1:0]      issue_addr;
  logic [TAG_W-1:0]       issue_tag;
  logic                   rsp_valid;
  logic                   rsp_write;
  logic [TAG_W-1:0]       rsp_tag;
  logic [WORD_W-1:0]      rsp_rdata;
  logic                   read_return;
  logic [4:0]             outstanding;

  // egress FIFO write side
  logic                   body_return;
  logic [3:0]             return_beat;
  logic [31:0]            filled;
  logic [1:0]             wptr_filled;
  logic [4:0]             wptr;
  logic [4:0]             wptr_next;
  logic                   complete;
  logic [31:0]            mark_last;
  logic [SEL_W-1:0]       mark_chan [32];
  logic [4:0]             pub_ptr;
  logic [PAIRS_W:0]       pub_words;
  logic                   pub_record;
  logic [NUM_CHANNELS-1:0] pub_select;
  logic [PAIRS_W:0]       pub_record_words;
  logic                   pub_step;
  logic                   pub_enable;

  // A beat may be read when the host side has freed its slot, when it is less than 8 beats ahead
  // of the write pointer, and when its mark is free. The tag carries the beat modulo 8 and the
  // word, and the window of 8 beats names the full beat again when the word returns.
  function automatic logic slot_room(input logic [4:0] beat, input logic [4:0] fetch_beat,
                                     input logic [4:0] write_beat, input logic [4:0] pub_beat);
    logic [4:0] ahead_of_fetch;
    logic [4:0] ahead_of_write;
    logic [4:0] ahead_of_pub;
    ahead_of_fetch = beat - fetch_beat;
    ahead_of_write = beat - write_beat;
    ahead_of_pub = beat - pub_beat;
    return !ahead_of_fetch[4] && ahead_of_write < 5'd8 && ahead_of_pub < MARK_WINDOW;
  endfunction

  // A position may be read when it lies before the published tail, at most a ring behind it.
  function automatic logic before_tail(input logic [READ_POS_W-1:0] pos,
                                       input logic [READ_POS_W-1:0] tail);
    logic [READ_POS_W-1:0] room;
    room = tail + ~pos;
    return room < 11'd1024;
  endfunction

  // Keep a local copy of each response ring's base, mask and published tail, because the
  // registers and the channels sit across the die. A ring changes only while its channel is
  // disabled, and a late tail only holds a read back.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ring_base[c] <= rbase[c*ADDR_W +: ADDR_W];
      ring_mask[c] <= rsize[c*11 +: 10] - 10'd1;
      ring_tail[c] <= r_tail_pub[c*POS_W +: READ_POS_W];
    end
  end

  // A channel whose last header matched its guess and was short is picked again before its
  // headers return, at the position that the guess gives, with up to AHEAD entries in the queue.
  // Any other channel is picked again only once its queued record has started.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      advance[c] = header_issue && pick1_select[c];
      candidate[c] = ahead_ok[c] && !settle[c]
                     && (queued[c] == '0 || (steady[c] && queued[c] < AHEAD))
                     && !(pick1_valid && pick1_select[c]);
    end
  end

  // count each channel's entries in the queue
  // An entry is counted out one cycle after it leaves, to keep the count off the start decision.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst || !running) begin
        taken[c] <= 1'b0;
        queued[c] <= '0;
      end else begin
        taken[c] <= (promote || discard) && header_chan[header_next] == SEL_W'(c);
        queued[c] <= queued[c] + {3'd0, advance[c]} - {3'd0, taken[c]};
      end
    end
  end

  // Step the read-ahead position by the guess at each header read. The next position, its address
  // and its tail check are prepared a cycle early, so that a channel can be read again two cycles
  // after its last header read.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst || !running) begin
        ahead_pos[c] <= r_head_pub[c*POS_W +: READ_POS_W];
      end else if (recover_done) begin
        ahead_pos[c] <= read_pos[c];
      end else if (fix_select[c]) begin
        ahead_pos[c] <= check_end;
      end else if (advance[c]) begin
        ahead_pos[c] <= ahead_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (advance[c]) begin
        ahead_next[c] <= ahead_next[c] + {guess[c], 1'b0};
        ahead_addr[c] <= ahead_next_addr[c];
        ahead_ok[c] <= ahead_next_ok[c];
      end else begin
        ahead_next[c] <= ahead_pos[c] + {guess[c], 1'b0};
        ahead_addr[c] <= ring_base[c] + {2'd0, ahead_pos[c][9:0] & ring_mask[c]};
        ahead_ok[c] <= before_tail(ahead_pos[c], ring_tail[c]);
      end
      ahead_next_addr[c] <= ring_base[c] + {2'd0, ahead_next[c][9:0] & ring_mask[c]};
      ahead_next_ok[c] <= before_tail(ahead_next[c], ring_tail[c]);
    end
  end

  // A corrected position reaches the address and tail check one cycle later.
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      settle <= '0;
    end else begin
      settle <= fix_select;
    end
  end

  // learn each channel's record length from its checked headers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst || !running) begin
        guess[c] <= PAIRS_W'(1);
        steady[c] <= 1'b0;
      end else if (check_live && check_chan == SEL_W'(c)) begin
        guess[c] <= check_pairs;
        steady[c] <= !check_miss && check_pairs <= GUESS_PAIRS;
      end
    end
  end

  // pick the next channel in round robin
  // A channel that reads ahead may not pass a channel with records that waits for its queued
  // record to start, so that no channel is served twice while another one waits.
  always_comb begin
    logic passed;
    pick_found = 1'b0;
    pick_chan = '0;
    passed = 1'b0;
    for (int k = 1; k <= NUM_CHANNELS; k++) begin
      int index;
      index = int'(last_chan) + k;
      if (index >= NUM_CHANNELS) begin
        index = index - NUM_CHANNELS;
      end
      if (!pick_found && candidate[index]) begin
        pick_found = !(passed && queued[index] != '0);
        pick_chan = SEL_W'(index);
      end
      passed = passed | (ahead_ok[index] && !candidate[index]
                         && !(pick1_valid && pick1_select[index]));
    end
  end

  // The pick waits for its header read, and no pick is made while the queue recovers.
  assign pick_load = !pick1_valid || header_issue;

  always_ff @(posedge clk) begin
    if (rst || !running || mispredict || recover || reload) begin
      pick1_valid <= 1'b0;
    end else if (pick_load) begin
      pick1_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick1_chan <= pick_chan;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        pick1_select[c] <= pick_found && pick_chan == SEL_W'(c);
      end
    end
  end

  // look up the picked channel
  always_comb begin
    sel_pos = '0;
    sel_addr = '0;
    sel_base = '0;
    sel_mask = '0;
    sel_guess = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      sel_pos = sel_pos | (pick1_select[c] ? ahead_pos[c] : '0);
      sel_addr = sel_addr | (pick1_select[c] ? ahead_addr[c] : '0);
      sel_base = sel_base | (pick1_select[c] ? ring_base[c] : '0);
      sel_mask = sel_mask | (pick1_select[c] ? ring_mask[c] : '0);
      sel_guess = sel_guess | (pick1_select[c] ? guess[c] : '0);
    end
  end

  // Gate the reads with a registered copy of running, because running fans out to every position
  // in the unit. The copy falls one cycle late, and a read issued in that cycle is counted as
  // outstanding and dropped on return like the others.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= running;
    end
  end

  // choose this cycle's read, a header first
  assign header_want = read_enable && pick1_valid && !header_used[header_alloc];
  assign body_want = read_enable && body_valid && body_room;
  assign issue_valid = header_want || body_want;
  assign header_issue = header_want && issue_ready;
  assign body_issue = body_want && !header_want && issue_ready;
  assign body_end = body_issue && body_last;

  always_comb begin
    if (header_want) begin
      issue_addr = sel_addr;
      issue_tag = {1'b1, 1'b0, header_alloc};
    end else begin
      issue_addr = body_base + {2'd0, body_pos & body_mask};
      issue_tag = {1'b0, body_slot[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_chan <= '0;
    end else if (mispredict) begin
      last_chan <= check_chan;
    end else if (header_issue) begin
      last_chan <= pick1_chan;
    end
  end

  // header returns
  assign read_return = rsp_valid && !rsp_write;
  assign header_return = running && read_return && rsp_tag[TAG_W-1];
  assign return_entry = rsp_tag[2:0];

  // A record is at least two words long; a damaged header length of 0 is read as 2.
  assign return_short = rsp_rdata[PAIRS_W:1] == '0;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= header_return;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= return_entry;
    check_pairs <= return_short ? PAIRS_W'(1) : rsp_rdata[PAIRS_W:1];
  end

  // check a returned header against the guess that placed the channel's next read
  // A wrong guess of a channel that reads ahead may have placed later reads of that channel, so
  // every younger entry is dropped and the picks start again from the positions of the records
  // taken, which keeps the round robin order. Other channels' guesses are corrected in place.
  always_comb begin
    check_chan = header_chan[check_entry];
    check_end = header_pos[check_entry] + {check_pairs, 1'b0};
    check_miss = check_pairs != header_guess[check_entry];
    check_steady = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      check_steady = check_steady | (steady[c] && check_chan == SEL_W'(c));
    end
  end

  assign check_live = check_valid && !header_dead[check_entry];
  assign mispredict = check_live && check_miss && (check_steady || recover);
  assign fix = check_live && check_miss && !check_steady && !recover;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      fix_select[c] = fix && check_chan == SEL_W'(c);
    end
    for (int h = 0; h < HEADERS; h++) begin
      header_kill[h] = header_used[h] && 3'(h - int'(header_next)) > check_entry - header_next;
    end
  end

  // The recovery ends once every entry taken before the wrong guess has started its record and
  // every dropped entry has returned, so that the queue is empty. The positions are then reloaded
  // from the records taken, and the picks wait one more cycle for their addresses.
  assign live = header_used != '0;
  assign recover_done = recover && !live && !mispredict;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      recover <= 1'b0;
      reload <= 1'b0;
    end else begin
      recover <= mispredict || (recover && live);
      reload <= recover_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADERS; h++) begin
      if (rst || !running) begin
        header_used[h] <= 1'b0;
        header_back[h] <= 1'b0;
        header_dead[h] <= 1'b0;
      end else if (header_issue && header_alloc == 3'(h)) begin
        header_used[h] <= 1'b1;
        header_back[h] <= 1'b0;
        header_dead[h] <= mispredict;
      end else if ((promote || discard) && header_next == 3'(h)) begin
        header_used[h] <= 1'b0;
        header_back[h] <= 1'b0;
        header_dead[h] <= 1'b0;
      end else begin
        if (check_valid && check_entry == 3'(h)) begin
          header_back[h] <= 1'b1;
        end
        if (mispredict && header_kill[h]) begin
          header_dead[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADERS; h++) begin
      if (header_issue && header_alloc == 3'(h)) begin
        header_chan[h] <= pick1_chan;
        header_pos[h] <= sel_pos;
        header_guess[h] <= sel_guess;
        header_base[h] <= sel_base;
        header_mask[h] <= sel_mask;
      end
      if (header_return && return_entry == 3'(h)) begin
        header_word[h] <= rsp_rdata;
      end
      if (check_valid && check_entry == 3'(h)) begin
        header_end[h] <= check_end;
      end
    end
  end

  // queue order
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      header_alloc <= '0;
      header_next <= '0;
    end else begin
      if (header_issue) begin
        header_alloc <= header_alloc + 3'd1;
      end
      if (promote || discard) begin
        header_next <= header_next + 3'd1;
      end
    end
  end

  // move each channel past the records taken, and rewind to the published heads while draining
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        read_pos[c] <= '0;
      end else if (!running) begin
        read_pos[c] <= r_head_pub[c*POS_W +: READ_POS_W];
      end else if (promote && header_chan[header_next] == SEL_W'(c)) begin
        read_pos[c] <= header_end[header_next];
      end
    end
  end

  // start the next record when the current one has issued its last read and the header's slot
  // is free, and drop entries read at a wrong guess once they have returned
  assign promote = read_enable && header_used[header_next] && header_back[header_next]
                   && !header_dead[header_next] && (!body_valid || body_end)
                   && slot_room(next_slot[5:1], fetch, wptr, pub_ptr);
  assign discard = header_used[header_next] && header_back[header_next] && header_dead[header_next];
  assign next_pairs = header_word[header_next][PAIRS_W:1] == '0 ? PAIRS_W'(1)
                      : header_word[header_next][PAIRS_W:1];

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      body_valid <= 1'b0;
    end else if (promote) begin
      body_valid <= 1'b1;
    end else if (body_end) begin
      body_valid <= 1'b0;
    end
  end

  // Decide one cycle ahead whether the beat read next has room, from pointers that can only be
  // late and so only hold a read back. The beat moves on after its second word or jumps to the
  // next record's first beat.
  always_ff @(posedge clk) begin
    if (promote) begin
      body_room <= slot_room(next_slot[5:1], fetch, wptr, pub_ptr);
    end else if (body_issue && body_slot[0]) begin
      body_room <= slot_room(body_slot[5:1] + 5'd1, fetch, wptr, pub_ptr);
    end else begin
      body_room <= slot_room(body_slot[5:1], fetch, wptr, pub_ptr);
    end
  end

  // The read position counts in two halves, with a flag that the low half is full, so that the
  // late issue decision does not ripple through all ten bits.
  assign body_start = header_pos[header_next][9:0] + 10'd1;

  always_ff @(posedge clk) begin
    if (promote) begin
      body_pos <= body_start;
      body_low_full <= body_start[3:0] == 4'hF;
    end else if (body_issue) begin
      body_pos[3:0] <= body_pos[3:0] + 4'd1;
      if (body_low_full) begin
        body_pos[9:4] <= body_pos[9:4] + 6'd1;
      end
      body_low_full <= body_pos[3:0] == 4'hE;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      body_chan <= header_chan[header_next];
      body_slot <= next_slot + 6'd1;
      body_base <= header_base[header_next];
      body_mask <= header_mask[header_next];
      body_left <= {next_pairs, 1'b0} - 11'd1;
      body_last <= next_pairs == PAIRS_W'(1);
    end else if (body_issue) begin
      body_slot <= body_slot + 6'd1;
      body_left <= body_left - 11'd1;
      body_last <= body_left == 11'd2;
    end
  end

  // write the record's header into its slot in the cycle after the record starts
  // The header queue entry keeps its word until its next header returns, at least six cycles on.
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      header_write <= 1'b0;
    end else begin
      header_write <= promote;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      header_write_entry <= header_next;
      header_write_slot <= next_slot[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      next_slot <= {fetch, 1'b0};
    end else if (promote) begin
      next_slot <= next_slot + {next_pairs[4:0], 1'b0};
    end
  end

  // mark each beat with its channel and record end when its second word is requested
  always_ff @(posedge clk) begin
    if (body_issue && body_slot[0]) begin
      mark_last[body_slot[5:1]] <= body_end;
      mark_chan[body_slot[5:1]] <= body_chan;
    end
  end

  // crossbar port
  // The port gets a registered copy of the reset, because its ready output carries the reset into
  // every handshake of the requester and the unit's own reset net spans the south band. The port
  // enters and leaves reset one cycle after the requester, while the drain holds the requester.
  always_ff @(posedge clk) begin
    port_rst <= rst;
  end

  xtr_xbar_port #(
    .TAG_W  (TAG_W),
    .CREDITS(XBAR_CREDITS)
  ) u_port (
    .clk           (clk),
    .rst           (port_rst),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_write   (1'b0),
    .issue_addr    (issue_addr),
    .issue_wdata   ('0),
    .issue_tag     (issue_tag),
    .resp_valid    (rsp_valid),
    .resp_write    (rsp_write),
    .resp_tag      (rsp_tag),
    .resp_rdata    (rsp_rdata),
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

  // count reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, issue_valid && issue_ready} - {4'd0, read_return};
    end
  end

  // name the returned word's slot from its tag and the write pointer
  assign body_return = running && read_return && !rsp_tag[TAG_W-1];
  assign return_beat = {wptr[3] ^ (rsp_tag[3:1] < wptr[2:0]), rsp_tag[3:1]};

  // write words into their slots and the beat's channel and end with its second request
  // The header word comes from the header queue when the record starts. Data that returns while
  // draining is dropped.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (body_return && return_beat == i[3:0]) begin
        if (rsp_tag[0]) begin
          egress_storage[i*ENTRY_W + WORD_W +: WORD_W] <= rsp_rdata;
        end else begin
          egress_storage[i*ENTRY_W +: WORD_W] <= rsp_rdata;
        end
      end
      if (header_write && header_write_slot[4:1] == i[3:0]) begin
        egress_storage[i*ENTRY_W +: WORD_W] <= header_word[header_write_entry];
      end
      if (body_issue && body_slot[0] && body_slot[4:1] == i[3:0]) begin
        egress_storage[i*ENTRY_W + BEAT_W +: CHAN_ID_W] <= CHAN_ID_W'(body_chan);
        egress_storage[i*ENTRY_W + ENTRY_W - 1] <= body_end;
      end
    end
  end

  // hand complete beats to the host in order, counting a word that returns in this cycle
  // A returned word belongs to the beat at the write pointer exactly when its tag matches the
  // pointer modulo 8.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      wptr_filled[h] = filled[{wptr[3:0], h[0]}]
                       || (body_return && rsp_tag[3:0] == {wptr[2:0], h[0]})
                       || (header_write && header_write_slot == {wptr[3:0], h[0]});
    end
  end

  assign complete = running && wptr_filled[0] && wptr_filled[1];
  assign wptr_next = wptr + 5'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (rst || align) begin
        filled[i] <= 1'b0;
      end else if (complete && wptr[3:0] == i[4:1]) begin
        filled[i] <= 1'b0;
      end else if (body_return && {return_beat, rsp_tag[0]} == i[4:0]) begin
        filled[i] <= 1'b1;
      end else if (header_write && header_write_slot == i[4:0]) begin
        filled[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      wptr <= fetch;
      egress_wptr_gray <= fetch ^ (fetch >> 1);
    end else if (complete) begin
      wptr <= wptr_next;
      egress_wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // publish a response head once the record's last beat has left the port
  // Publication stops for a drain after a core reset, because the marks it would use are gone.
  assign pub_enable = !core_drain;
  assign pub_step = pub_enable && pub_ptr != sent;

  always_ff @(posedge clk) begin
    if (align) begin
      pub_ptr <= sent;
    end else if (pub_step) begin
      pub_ptr <= pub_ptr + 5'd1;
    end
  end

  // count the record's words up to the beat at the publication pointer
  // Beats of a record cut off by a reset are forgotten, since the record is sent again whole.
  always_ff @(posedge clk) begin
    if (rst || align) begin
      pub_words <= 11'd2;
    end else if (pub_step) begin
      pub_words <= mark_last[pub_ptr] ? 11'd2 : pub_words + 11'd2;
    end
  end

  // move the head past the record in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pub_record <= 1'b0;
    end else begin
      pub_record <= pub_step && mark_last[pub_ptr];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pub_select[c] <= mark_chan[pub_ptr] == SEL_W'(c);
    end
    pub_record_words <= pub_words;
  end

  // Add the record's words to the low 11 bits and choose the high bits with or without the carry,
  // so that no carry runs through all 16 bits.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [11:0] low_sum;
      logic [4:0]  high;
      logic [4:0]  high_next;
      low_sum = {1'b0, r_head_pub[c*POS_W +: 11]} + {1'b0, pub_record_words};
      high = r_head_pub[c*POS_W+11 +: 5];
      high_next = high + 5'd1;
      if (rst) begin
        r_head_pub[c*POS_W +: POS_W] <= '0;
      end else if (pub_record && pub_select[c]) begin
        r_head_pub[c*POS_W +: POS_W] <= {low_sum[11] ? high_next : high, low_sum[10:0]};
      end
    end
  end

  assign idle = outstanding == '0 && !pub_record && (!pub_enable || pub_ptr == sent);

endmodule
