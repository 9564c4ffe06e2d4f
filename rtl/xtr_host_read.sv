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
  output logic [8*(BEAT_W+CHAN_ID_W+1)-1:0]     egress_storage,
  output logic [3:0]                            egress_wptr_gray,
  input  logic [3:0]                            egress_fetch_gray,
  input  logic [3:0]                            egress_sent_gray,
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
  // Headers are read ahead into a queue of their own, one per channel, so that short records of
  // different channels follow each other without waiting for each header's round trip.
  localparam int HEADERS = 3;
  // Slots may run at most this many beats ahead of the publication pointer, so that the
  // per-beat record marks, kept for 16 beats, are never overwritten before they are used.
  localparam logic [3:0] MARK_WINDOW = 4'd12;

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // host side pointers
  logic [3:0] fetch_sync;
  logic [3:0] sent_sync;
  logic [3:0] fetch;
  logic [3:0] sent;

  xtr_sync2 #(.WIDTH(4)) u_sync_egress_fetch (
    .clk(clk),
    .d  (egress_fetch_gray),
    .q  (fetch_sync)
  );

  xtr_sync2 #(.WIDTH(4)) u_sync_egress_sent (
    .clk(clk),
    .d  (egress_sent_gray),
    .q  (sent_sync)
  );

  assign fetch = gray_to_bin4(fetch_sync);
  assign sent = gray_to_bin4(sent_sync);

  // ring state
  logic [POS_W-1:0]        read_pos [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] eligible;
  logic [NUM_CHANNELS-1:0] busy;

  // header pick, two stages
  logic [SEL_W-1:0]       last_chan;
  logic                   pick_found;
  logic [SEL_W-1:0]       pick_chan;
  logic                   pick1_valid;
  logic [SEL_W-1:0]       pick1_chan;
  logic                   pick2_valid;
  logic [SEL_W-1:0]       pick2_chan;
  logic [POS_W-1:0]       pick2_pos;
  logic [ADDR_W-1:0]      pick2_base;
  logic [9:0]             pick2_mask;
  logic [ADDR_W-1:0]      pick2_addr;
  logic [POS_W-1:0]       sel_pos;
  logic [ADDR_W-1:0]      sel_base;
  logic [9:0]             sel_mask;

  // header queue
  logic [HEADERS-1:0]     header_used;
  logic [HEADERS-1:0]     header_back;
  logic [SEL_W-1:0]       header_chan [HEADERS];
  logic [POS_W-1:0]       header_pos [HEADERS];
  logic [ADDR_W-1:0]      header_base [HEADERS];
  logic [9:0]             header_mask [HEADERS];
  logic [WORD_W-1:0]      header_word [HEADERS];
  logic [1:0]             header_alloc;
  logic [1:0]             header_next;
  logic                   header_want;
  logic                   header_issue;
  logic                   header_return;
  logic [1:0]             return_entry;
  logic [PAIRS_W-1:0]     return_pairs;
  logic [PAIRS_W-1:0]     next_pairs;

  // record being read
  logic                   body_valid;
  logic [SEL_W-1:0]       body_chan;
  logic [4:0]             body_slot;
  logic [POS_W-1:0]       body_pos;
  logic [ADDR_W-1:0]      body_base;
  logic [9:0]             body_mask;
  logic [PAIRS_W:0]       body_left;
  logic                   body_last;
  logic                   header_write;
  logic [1:0]             header_write_entry;
  logic [3:0]             header_write_slot;
  logic                   body_want;
  logic                   body_issue;
  logic                   body_end;
  logic                   promote;
  logic [4:0]             next_slot;

  // crossbar port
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
  logic [15:0]            filled;
  logic [15:0]            filled_now;
  logic [3:0]             wptr;
  logic [3:0]             wptr_next;
  logic                   complete;
  logic [15:0]            mark_last;
  logic [SEL_W-1:0]       mark_chan [16];
  logic [3:0]             pub_ptr;
  logic [PAIRS_W-1:0]     pub_beats;
  logic                   pub_step;
  logic                   pub_enable;

  // a beat slot may be written when the host has room for it and its mark is free
  function automatic logic slot_room(input logic [3:0] beat, input logic [3:0] fetch_beat,
                                     input logic [3:0] pub_beat);
    logic [3:0] ahead_of_fetch;
    logic [3:0] ahead_of_pub;
    ahead_of_fetch = beat - fetch_beat;
    ahead_of_pub = beat - pub_beat;
    return ahead_of_fetch < 4'd8 && ahead_of_pub < MARK_WINDOW;
  endfunction

  // channels with a published record not yet taken
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        eligible[c] <= 1'b0;
      end else begin
        eligible[c] <= read_pos[c] != r_tail_pub[c*POS_W +: POS_W];
      end
    end
  end

  // A channel with a header in the queue is not picked again until that record starts, because
  // its read position moves only when the header returns.
  always_comb begin
    busy = '0;
    for (int h = 0; h < HEADERS; h++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (header_used[h] && header_chan[h] == SEL_W'(c)) begin
          busy[c] = 1'b1;
        end
      end
    end
  end

  // pick the next channel in round robin
  always_comb begin
    pick_found = 1'b0;
    pick_chan = '0;
    for (int k = 1; k <= NUM_CHANNELS; k++) begin
      int index;
      index = int'(last_chan) + k;
      if (index >= NUM_CHANNELS) begin
        index = index - NUM_CHANNELS;
      end
      if (!pick_found && eligible[index] && !busy[index]) begin
        pick_found = 1'b1;
        pick_chan = SEL_W'(index);
      end
    end
  end

  // A header read starts a new pick, so a pick never names a channel that has just been queued.
  always_ff @(posedge clk) begin
    if (rst || !running || header_issue) begin
      pick1_valid <= 1'b0;
      pick2_valid <= 1'b0;
    end else begin
      pick1_valid <= pick_found;
      pick2_valid <= pick1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick1_chan <= pick_chan;
  end

  // look up the picked channel's ring
  always_comb begin
    sel_pos = '0;
    sel_base = '0;
    sel_mask = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (pick1_chan == SEL_W'(c)) begin
        sel_pos = read_pos[c];
        sel_base = rbase[c*ADDR_W +: ADDR_W];
        sel_mask = rsize[c*11 +: 10] - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick2_chan <= pick1_chan;
    pick2_pos <= sel_pos;
    pick2_base <= sel_base;
    pick2_mask <= sel_mask;
    pick2_addr <= sel_base + {2'd0, sel_pos[9:0] & sel_mask};
  end

  // choose this cycle's read, a header first
  assign header_want = running && pick2_valid && !header_used[header_alloc];
  assign body_want = running && body_valid && slot_room(body_slot[4:1], fetch, pub_ptr);
  assign issue_valid = header_want || body_want;
  assign header_issue = header_want && issue_ready;
  assign body_issue = body_want && !header_want && issue_ready;
  assign body_end = body_issue && body_last;

  always_comb begin
    if (header_want) begin
      issue_addr = pick2_addr;
      issue_tag = {1'b1, 2'd0, header_alloc};
    end else begin
      issue_addr = body_base + {2'd0, body_pos[9:0] & body_mask};
      issue_tag = {1'b0, body_slot[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_chan <= '0;
    end else if (header_issue) begin
      last_chan <= pick2_chan;
    end
  end

  // header returns
  assign read_return = rsp_valid && !rsp_write;
  assign header_return = running && read_return && rsp_tag[TAG_W-1];
  assign return_entry = rsp_tag[1:0];

  // A record is at least two words long; a damaged header length of 0 is read as 2.
  assign return_pairs = rsp_rdata[PAIRS_W:1] == '0 ? PAIRS_W'(1) : rsp_rdata[PAIRS_W:1];

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADERS; h++) begin
      if (rst || !running) begin
        header_used[h] <= 1'b0;
        header_back[h] <= 1'b0;
      end else if (header_issue && header_alloc == 2'(h)) begin
        header_used[h] <= 1'b1;
        header_back[h] <= 1'b0;
      end else if (promote && header_next == 2'(h)) begin
        header_used[h] <= 1'b0;
        header_back[h] <= 1'b0;
      end else if (header_return && return_entry == 2'(h)) begin
        header_back[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADERS; h++) begin
      if (header_issue && header_alloc == 2'(h)) begin
        header_chan[h] <= pick2_chan;
        header_pos[h] <= pick2_pos;
        header_base[h] <= pick2_base;
        header_mask[h] <= pick2_mask;
      end
      if (header_return && return_entry == 2'(h)) begin
        header_word[h] <= rsp_rdata;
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
        header_alloc <= header_alloc == 2'(HEADERS - 1) ? 2'd0 : header_alloc + 2'd1;
      end
      if (promote) begin
        header_next <= header_next == 2'(HEADERS - 1) ? 2'd0 : header_next + 2'd1;
      end
    end
  end

  // take records and rewind to the published heads while draining
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        read_pos[c] <= '0;
      end else if (!running) begin
        read_pos[c] <= r_head_pub[c*POS_W +: POS_W];
      end else if (header_return && header_chan[return_entry] == SEL_W'(c)) begin
        read_pos[c] <= read_pos[c] + {5'd0, return_pairs, 1'b0};
      end
    end
  end

  // start the next record when the current one has issued its last read and the header's slot
  // is free
  assign promote = running && header_used[header_next] && header_back[header_next]
                   && (!body_valid || body_end) && slot_room(next_slot[4:1], fetch, pub_ptr);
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

  always_ff @(posedge clk) begin
    if (promote) begin
      body_chan <= header_chan[header_next];
      body_slot <= next_slot + 5'd1;
      body_pos <= header_pos[header_next] + 16'd1;
      body_base <= header_base[header_next];
      body_mask <= header_mask[header_next];
      body_left <= {next_pairs, 1'b0} - 11'd1;
      body_last <= next_pairs == PAIRS_W'(1);
    end else if (body_issue) begin
      body_slot <= body_slot + 5'd1;
      body_pos <= body_pos + 16'd1;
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
      header_write_slot <= next_slot[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      next_slot <= {fetch, 1'b0};
    end else if (promote) begin
      next_slot <= next_slot + {next_pairs[3:0], 1'b0};
    end
  end

  // mark each beat with its channel and record end when its second word is requested
  always_ff @(posedge clk) begin
    if (body_issue && body_slot[0]) begin
      mark_last[body_slot[4:1]] <= body_end;
      mark_chan[body_slot[4:1]] <= body_chan;
    end
  end

  // crossbar port
  xtr_xbar_port #(
    .TAG_W  (TAG_W),
    .CREDITS(XBAR_CREDITS)
  ) u_port (
    .clk           (clk),
    .rst           (rst),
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

  // write words into their slots and the beat's channel and end with its second request
  // The header word comes from the header queue when the record starts. Data that returns while
  // draining is dropped.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (running && read_return && !rsp_tag[TAG_W-1] && rsp_tag[3:1] == i[2:0]) begin
        if (rsp_tag[0]) begin
          egress_storage[i*ENTRY_W + WORD_W +: WORD_W] <= rsp_rdata;
        end else begin
          egress_storage[i*ENTRY_W +: WORD_W] <= rsp_rdata;
        end
      end
      if (header_write && header_write_slot[3:1] == i[2:0]) begin
        egress_storage[i*ENTRY_W +: WORD_W] <= header_word[header_write_entry];
      end
      if (body_issue && body_slot[0] && body_slot[3:1] == i[2:0]) begin
        egress_storage[i*ENTRY_W + BEAT_W +: CHAN_ID_W] <= CHAN_ID_W'(body_chan);
        egress_storage[i*ENTRY_W + ENTRY_W - 1] <= body_end;
      end
    end
  end

  // hand complete beats to the host in order, counting a word that returns in this cycle
  always_comb begin
    filled_now = filled;
    for (int i = 0; i < 16; i++) begin
      if (running && read_return && !rsp_tag[TAG_W-1] && rsp_tag[3:0] == i[3:0]) begin
        filled_now[i] = 1'b1;
      end
      if (header_write && header_write_slot == i[3:0]) begin
        filled_now[i] = 1'b1;
      end
    end
  end

  assign complete = running && filled_now[{wptr[2:0], 1'b0}] && filled_now[{wptr[2:0], 1'b1}];
  assign wptr_next = wptr + 4'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst || align) begin
        filled[i] <= 1'b0;
      end else if (complete && wptr[2:0] == i[3:1]) begin
        filled[i] <= 1'b0;
      end else begin
        filled[i] <= filled_now[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      wptr <= fetch;
      egress_wptr_gray <= fetch_sync;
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
      pub_ptr <= pub_ptr + 4'd1;
    end
  end

  // beats of a record cut off by a reset are forgotten, since the record is sent again whole
  always_ff @(posedge clk) begin
    if (rst || align) begin
      pub_beats <= '0;
    end else if (pub_step) begin
      pub_beats <= mark_last[pub_ptr] ? '0 : pub_beats + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        r_head_pub[c*POS_W +: POS_W] <= '0;
      end else if (pub_step && mark_last[pub_ptr] && mark_chan[pub_ptr] == SEL_W'(c)) begin
        r_head_pub[c*POS_W +: POS_W] <= r_head_pub[c*POS_W +: POS_W]
                                        + {5'd0, pub_beats + 1'b1, 1'b0};
      end
    end
  end

  assign idle = outstanding == '0 && (!pub_enable || pub_ptr == sent);

endmodule
