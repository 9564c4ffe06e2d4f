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

  // per channel rings and read positions
  logic [ADDR_W-1:0]       ring_base [NUM_CHANNELS];
  logic [9:0]              ring_mask [NUM_CHANNELS];
  logic [READ_POS_W-1:0]   ring_tail [NUM_CHANNELS];
  logic [READ_POS_W-1:0]   read_pos [NUM_CHANNELS];
  logic [READ_POS_W-1:0]   chan_left [NUM_CHANNELS];
  logic [ADDR_W-1:0]       chan_addr [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] ended;
  logic [NUM_CHANNELS-1:0] candidate;

  // next turn
  logic [SEL_W-1:0]        last_chan;
  logic                    pick_found;
  logic [SEL_W-1:0]        pick_chan;
  logic [NUM_CHANNELS-1:0] pick_select;
  logic                    next_valid;
  logic [SEL_W-1:0]        next_chan;
  logic [NUM_CHANNELS-1:0] next_select;
  logic [READ_POS_W-1:0]   next_pos;
  logic [READ_POS_W-1:0]   next_left;
  logic [ADDR_W-1:0]       next_addr;
  logic [ADDR_W-1:0]       next_base;
  logic [9:0]              next_mask;

  // turn being read
  logic                    turn_valid;
  logic [SEL_W-1:0]        turn_chan;
  logic [NUM_CHANNELS-1:0] turn_select;
  logic [READ_POS_W-1:0]   turn_pos;
  logic [READ_POS_W-1:0]   turn_pos_next;
  logic [READ_POS_W-1:0]   turn_left;
  logic [READ_POS_W-1:0]   turn_tail;
  logic [ADDR_W-1:0]       turn_addr;
  logic [ADDR_W-1:0]       turn_base;
  logic [9:0]              turn_mask;
  logic                    turn_empty;
  logic                    turn_stop;
  logic                    turn_load;
  logic [5:0]              body_slot;
  logic                    body_room;
  logic                    body_want;
  logic                    body_issue;

  // crossbar port
  logic                    read_enable;
  logic                    port_rst;
  logic                    issue_ready;
  logic                    rsp_valid;
  logic                    rsp_write;
  logic [TAG_W-1:0]        rsp_tag;
  logic [WORD_W-1:0]       rsp_rdata;
  logic                    read_return;
  logic [4:0]              outstanding;

  // egress FIFO write side
  logic                    body_return;
  logic [3:0]              return_beat;
  logic [31:0]             filled;
  logic [1:0]              wptr_filled;
  logic [4:0]              wptr;
  logic                    complete;

  // record marks
  logic [4:0]              mark_ptr;
  logic [4:0]              mark_ptr_next;
  logic                    mark_step;
  logic [PAIRS_W-1:0]      mark_left;
  logic [PAIRS_W-1:0]      mark_field;
  logic [PAIRS_W-1:0]      mark_pairs;
  logic                    mark_end;
  logic [31:0]             mark_last;
  logic [SEL_W-1:0]        mark_chan [32];

  // publication
  logic [4:0]              pub_ptr;
  logic [PAIRS_W:0]        pub_words;
  logic                    pub_record;
  logic [NUM_CHANNELS-1:0] pub_select;
  logic [PAIRS_W:0]        pub_record_words;
  logic                    pub_step;
  logic                    pub_enable;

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

  // Keep a local copy of each response ring's base, mask and published tail, because the
  // registers and the channels sit across the die. A ring changes only while its channel is
  // disabled and nothing is left to send, and a late tail only holds a read back.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ring_base[c] <= rbase[c*ADDR_W +: ADDR_W];
      ring_mask[c] <= rsize[c*11 +: 10] - 10'd1;
      ring_tail[c] <= r_tail_pub[c*POS_W +: READ_POS_W];
    end
  end

  // count each channel's unread words and address its first
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chan_left[c] <= ring_tail[c] - read_pos[c];
      chan_addr[c] <= ring_base[c] + {2'd0, read_pos[c][9:0] & ring_mask[c]};
    end
  end

  // A channel whose turn has just ended waits one cycle, until its count follows the new position.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      candidate[c] = chan_left[c] != '0 && !turn_select[c] && !ended[c];
    end
  end

  // pick the next turn in round robin
  always_comb begin
    pick_found = 1'b0;
    pick_chan = '0;
    for (int k = 1; k <= NUM_CHANNELS; k++) begin
      int index;
      index = int'(last_chan) + k;
      if (index >= NUM_CHANNELS) begin
        index = index - NUM_CHANNELS;
      end
      if (!pick_found && candidate[index]) begin
        pick_found = 1'b1;
        pick_chan = SEL_W'(index);
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pick_select[c] = pick_found && pick_chan == SEL_W'(c);
    end
  end

  // Drop the pick made while a turn starts, because it can name the channel of that turn. The
  // turn's own exclusion would otherwise sit behind the turn's end on the pick path.
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= pick_found && !turn_load;
    end
  end

  always_ff @(posedge clk) begin
    logic [READ_POS_W-1:0] pos;
    logic [READ_POS_W-1:0] left;
    logic [ADDR_W-1:0]     addr;
    logic [ADDR_W-1:0]     base;
    logic [9:0]            mask;
    pos = '0;
    left = '0;
    addr = '0;
    base = '0;
    mask = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pos = pos | (pick_select[c] ? read_pos[c] : '0);
      left = left | (pick_select[c] ? chan_left[c] : '0);
      addr = addr | (pick_select[c] ? chan_addr[c] : '0);
      base = base | (pick_select[c] ? ring_base[c] : '0);
      mask = mask | (pick_select[c] ? ring_mask[c] : '0);
    end
    next_chan <= pick_chan;
    next_select <= pick_select;
    next_pos <= pos;
    next_left <= left;
    next_addr <= addr;
    next_base <= base;
    next_mask <= mask;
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

  // read the turn's words in ring order
  assign body_want = read_enable && turn_valid && body_room && turn_left != '0;
  assign body_issue = body_want && issue_ready;
  assign turn_pos_next = turn_pos + 11'd1;

  always_comb begin
    turn_tail = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      turn_tail = turn_tail | (turn_select[c] ? ring_tail[c] : '0);
    end
  end

  // end the turn at the last word counted
  // While no other channel waits, the turn follows its channel's published tail. Once one waits,
  // the count stops growing, so the turn ends at a tail seen earlier, which is always a record end.
  always_comb begin
    if (next_valid) begin
      turn_empty = turn_left == (body_issue ? 11'd1 : 11'd0);
    end else begin
      turn_empty = turn_tail == (body_issue ? turn_pos_next : turn_pos);
    end
  end

  assign turn_stop = turn_valid && turn_empty;
  assign turn_load = next_valid && (!turn_valid || turn_stop);

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      turn_valid <= 1'b0;
      turn_select <= '0;
      ended <= '0;
    end else begin
      if (turn_load) begin
        turn_valid <= 1'b1;
        turn_select <= next_select;
      end else if (turn_stop) begin
        turn_valid <= 1'b0;
        turn_select <= '0;
      end
      ended <= turn_stop ? turn_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_load) begin
      turn_chan <= next_chan;
      turn_base <= next_base;
      turn_mask <= next_mask;
      turn_pos <= next_pos;
      turn_addr <= next_addr;
      turn_left <= next_left;
    end else begin
      if (body_issue) begin
        turn_pos <= turn_pos_next;
        turn_addr <= turn_base + {2'd0, turn_pos_next[9:0] & turn_mask};
      end
      if (next_valid) begin
        turn_left <= turn_left - {10'd0, body_issue};
      end else begin
        turn_left <= turn_tail - (body_issue ? turn_pos_next : turn_pos);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_chan <= '0;
    end else if (turn_load) begin
      last_chan <= next_chan;
    end
  end

  // move a channel past its turn, and rewind to the published heads while draining
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        read_pos[c] <= '0;
      end else if (!running) begin
        read_pos[c] <= r_head_pub[c*POS_W +: READ_POS_W];
      end else if (turn_stop && turn_select[c]) begin
        read_pos[c] <= body_issue ? turn_pos_next : turn_pos;
      end
    end
  end

  // Decide one cycle ahead whether the beat read next has room, from pointers that can only be
  // late and so only hold a read back. Turns follow each other in the slots without a gap.
  always_ff @(posedge clk) begin
    if (body_issue && body_slot[0]) begin
      body_room <= slot_room(body_slot[5:1] + 5'd1, fetch, wptr, pub_ptr);
    end else begin
      body_room <= slot_room(body_slot[5:1], fetch, wptr, pub_ptr);
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      body_slot <= {fetch, 1'b0};
    end else if (body_issue) begin
      body_slot <= body_slot + 6'd1;
    end
  end

  // mark each beat with its channel when its second word is requested
  always_ff @(posedge clk) begin
    if (body_issue && body_slot[0]) begin
      mark_chan[body_slot[5:1]] <= turn_chan;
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
    .issue_valid   (body_want),
    .issue_ready   (issue_ready),
    .issue_write   (1'b0),
    .issue_addr    (turn_addr),
    .issue_wdata   ('0),
    .issue_tag     ({1'b0, body_slot[3:0]}),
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
      outstanding <= outstanding + {4'd0, body_issue} - {4'd0, read_return};
    end
  end

  // name the returned word's slot from its tag and the write pointer
  assign read_return = rsp_valid && !rsp_write;
  assign body_return = running && read_return;
  assign return_beat = {wptr[3] ^ (rsp_tag[3:1] < wptr[2:0]), rsp_tag[3:1]};

  // write words into their slots, the beat's channel with its second request and its record
  // end when it is marked
  // Data that returns while draining is dropped.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (body_return && return_beat == i[3:0]) begin
        if (rsp_tag[0]) begin
          egress_storage[i*ENTRY_W + WORD_W +: WORD_W] <= rsp_rdata;
        end else begin
          egress_storage[i*ENTRY_W +: WORD_W] <= rsp_rdata;
        end
      end
      if (body_issue && body_slot[0] && body_slot[4:1] == i[3:0]) begin
        egress_storage[i*ENTRY_W + BEAT_W +: CHAN_ID_W] <= CHAN_ID_W'(turn_chan);
      end
      if (mark_step && mark_ptr[3:0] == i[3:0]) begin
        egress_storage[i*ENTRY_W + ENTRY_W - 1] <= mark_end;
      end
    end
  end

  // complete beats in order, counting a word that returns in this cycle
  // A returned word belongs to the beat at the write pointer exactly when its tag matches the
  // pointer modulo 8.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      wptr_filled[h] = filled[{wptr[3:0], h[0]}]
                       || (body_return && rsp_tag[3:0] == {wptr[2:0], h[0]});
    end
  end

  assign complete = running && wptr_filled[0] && wptr_filled[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (rst || align) begin
        filled[i] <= 1'b0;
      end else if (complete && wptr[3:0] == i[4:1]) begin
        filled[i] <= 1'b0;
      end else if (body_return && {return_beat, rsp_tag[0]} == i[4:0]) begin
        filled[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      wptr <= fetch;
    end else if (complete) begin
      wptr <= wptr + 5'd1;
    end
  end

  // find record ends in the completed beats and hand them to the host
  // A turn reads its ring as one stream, so the record ends follow only from the headers that
  // come back. Each beat is marked one cycle after it completes, from the length in the header
  // of its record.
  always_comb begin
    mark_field = '0;
    for (int i = 0; i < 16; i++) begin
      mark_field = mark_field | (mark_ptr[3:0] == i[3:0] ? egress_storage[i*ENTRY_W + 1 +: PAIRS_W]
                                                         : '0);
    end
  end

  // A record is at least two words long; a damaged header length of 0 is read as 2.
  assign mark_pairs = mark_field == '0 ? PAIRS_W'(1) : mark_field;
  assign mark_end = mark_left == '0 ? mark_pairs == PAIRS_W'(1) : mark_left == PAIRS_W'(1);
  assign mark_step = running && mark_ptr != wptr;
  assign mark_ptr_next = mark_ptr + 5'd1;

  always_ff @(posedge clk) begin
    if (align) begin
      mark_ptr <= fetch;
      mark_left <= '0;
      egress_wptr_gray <= fetch ^ (fetch >> 1);
    end else if (mark_step) begin
      mark_ptr <= mark_ptr_next;
      mark_left <= (mark_left == '0 ? mark_pairs : mark_left) - PAIRS_W'(1);
      egress_wptr_gray <= mark_ptr_next ^ (mark_ptr_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (mark_step) begin
      mark_last[mark_ptr] <= mark_end;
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
