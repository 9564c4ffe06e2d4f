// Host write requester
module xtr_host_write
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  running,
  input  logic                                  align,
  // ingress FIFO, written in host_clk
  input  logic [8*(BEAT_W+CHAN_ID_W+2)-1:0]     ingress_storage,
  input  logic [3:0]                            ingress_wptr_gray,
  output logic [3:0]                            ingress_rptr_gray,
  // queue rings
  input  logic [NUM_CHANNELS*ADDR_W-1:0]        qbase,
  input  logic [NUM_CHANNELS*11-1:0]            qsize,
  output logic [NUM_CHANNELS*POS_W-1:0]         q_tail_pub,
  output logic                                  drop_event,
  output logic                                  idle,
  // channels with beats accepted and not yet published, from host_clk and here
  input  logic [NUM_CHANNELS-1:0]               ingress_busy,
  output logic [NUM_CHANNELS-1:0]               queue_busy,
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

  localparam int ENTRY_W = BEAT_W + CHAN_ID_W + 2;
  localparam int SEQ_W = 5;

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // FIFO read side
  // issue_ptr counts entries taken into the pipeline and read_ptr entries finished. A slot is
  // given back only when both of its words have been issued, because they are read from the
  // storage at issue.
  logic [3:0] wptr_sync;
  logic [3:0] wptr;
  logic [3:0] issue_ptr;
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;

  xtr_sync2 #(.WIDTH(4)) u_sync_ingress_wptr (
    .clk(clk),
    .d  (ingress_wptr_gray),
    .q  (wptr_sync)
  );

  assign wptr = gray_to_bin4(wptr_sync);

  // Take entries two cycles after their write pointer arrives. A ring register write decided
  // before the refusal sees an entry then reaches the ring copies here before that entry's
  // addresses are formed, so no transaction is split between an old and a new ring.
  logic [3:0] wptr_late [2];

  always_ff @(posedge clk) begin
    if (align) begin
      wptr_late[0] <= wptr;
      wptr_late[1] <= wptr;
    end else begin
      wptr_late[0] <= wptr;
      wptr_late[1] <= wptr_late[0];
    end
  end

  // pipeline stages
  logic                  s1_valid;
  logic [2:0]            s1_index;
  logic [CHAN_ID_W-1:0]  s1_chan;
  logic [NUM_CHANNELS-1:0] s1_select;
  logic                  s1_last;
  logic                  s1_mark;
  logic                  s1_load;
  logic                  s1_move;
  logic                  s1_mark_done;

  logic                  s2_valid;
  logic                  s2_fresh;
  logic [2:0]            s2_index;
  logic                  s2_half;
  logic [ADDR_W-1:0]     s2_addr0;
  logic [ADDR_W-1:0]     s2_addr1;
  logic [CHAN_ID_W-1:0]  s2_chan;
  logic [NUM_CHANNELS-1:0] s2_select;
  logic                  s2_last;
  logic [POS_W-1:0]      s2_tail;
  logic                  s2_finish;

  logic [ENTRY_W-1:0]    head_entry;
  logic [BEAT_W-1:0]     s2_data;

  // crossbar port side
  logic                  write_enable;
  logic                  port_rst;
  logic                  issue_valid;
  logic                  issue_ready;
  logic                  issue_fire;
  logic                  rsp_valid;
  logic                  rsp_write;
  // a write returns no data, and the top tag bit is always 0 for this requester
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_W-1:0]      rsp_tag;
  logic [WORD_W-1:0]     rsp_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // acknowledge table
  logic [SEQ_W-1:0]      issue_seq;
  logic [SEQ_W-1:0]      retire_seq;
  logic [SEQ_W-1:0]      in_flight;
  logic [SEQ_W-1:0]      in_flight_next;
  logic                  table_room;
  logic                  retire;
  logic [15:0]           acked;
  logic [15:0]           table_publish;
  logic [CHAN_ID_W-1:0]  table_chan [16];
  logic [POS_W-1:0]      table_tail [16];

  // ring positions
  logic [ADDR_W-1:0]     ring_base [NUM_CHANNELS];
  logic [9:0]            ring_mask [NUM_CHANNELS];
  logic [POS_W-1:0]      write_pos [NUM_CHANNELS];
  logic [POS_W-1:0]      txn_start [NUM_CHANNELS];
  logic [POS_W-1:0]      sel_pos;
  logic [ADDR_W-1:0]     sel_base;
  logic [9:0]            sel_mask;
  logic [9:0]            sel_offset;

  assign head_entry = ingress_storage[issue_ptr[2:0]*ENTRY_W +: ENTRY_W];
  assign s2_data = ingress_storage[s2_index*ENTRY_W +: BEAT_W];

  // Gate the writes with a registered copy of running, because running fans out to every position
  // in the unit. The copy falls one cycle late, and a write issued in that cycle is retired and
  // publishes like any write issued before the drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= running;
    end
  end

  // stage handshakes
  assign issue_valid = s2_valid && write_enable && table_room;
  assign issue_fire = issue_valid && issue_ready;
  assign s2_finish = issue_fire && s2_half;
  assign s1_move = s1_valid && !s1_mark && (!s2_valid || s2_finish);
  assign s1_mark_done = s1_valid && s1_mark && !s2_valid;
  // A beat leaves the first stage no more often than every second cycle, so the stage refills in the
  // cycle after it empties without losing rate, and the take does not wait for the crossbar port.
  assign s1_load = running && issue_ptr != wptr_late[1] && (!s1_valid || s1_mark_done);

  // take the next entry
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_move || s1_mark_done) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_index <= issue_ptr[2:0];
      s1_chan <= head_entry[BEAT_W +: CHAN_ID_W];
      s1_last <= head_entry[ENTRY_W-2];
      s1_mark <= head_entry[ENTRY_W-1];
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        s1_select[c] <= head_entry[BEAT_W +: CHAN_ID_W] == c[CHAN_ID_W-1:0];
      end
    end
  end

  // FIFO pointers, aligned to the host side by the drain
  assign read_ptr_next = read_ptr + {3'd0, s2_finish || s1_mark_done};

  always_ff @(posedge clk) begin
    if (align) begin
      issue_ptr <= wptr;
      read_ptr <= wptr;
      ingress_rptr_gray <= wptr_sync;
    end else begin
      if (s1_load) begin
        issue_ptr <= issue_ptr + 4'd1;
      end
      read_ptr <= read_ptr_next;
      ingress_rptr_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Keep a local copy of each queue ring's base and mask, because the registers sit across the
  // die. A ring changes only while its channel is disabled with an empty queue.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ring_base[c] <= qbase[c*ADDR_W +: ADDR_W];
      ring_mask[c] <= qsize[c*11 +: 10] - 10'd1;
    end
  end

  // look up the channel's write position
  always_comb begin
    sel_pos = '0;
    sel_base = '0;
    sel_mask = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      sel_pos = sel_pos | (s1_select[c] ? write_pos[c] : '0);
      sel_base = sel_base | (s1_select[c] ? ring_base[c] : '0);
      sel_mask = sel_mask | (s1_select[c] ? ring_mask[c] : '0);
    end
  end

  // A beat starts on an even position and a ring holds at least 32 words, so the second word's
  // offset is the first one's with bit 0 set, and both addresses are summed side by side.
  assign sel_offset = sel_pos[9:0] & sel_mask;

  // word addresses of the beat
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      s2_valid <= 1'b0;
    end else if (s1_move) begin
      s2_valid <= 1'b1;
    end else if (s2_finish) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      s2_fresh <= 1'b0;
    end else begin
      s2_fresh <= s1_move;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_half <= 1'b0;
    end else if (issue_fire) begin
      s2_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_index <= s1_index;
      s2_addr0 <= sel_base + {2'd0, sel_offset};
      s2_addr1 <= sel_base + {2'd0, sel_offset | 10'd1};
      s2_chan <= s1_chan;
      s2_select <= s1_select;
      s2_last <= s1_last;
      s2_tail <= sel_pos + 16'd2;
    end
  end

  // advance, commit or rewind the channel's unpublished tail
  // A beat advances its channel's position from the second stage, one cycle after the lookup.
  // The next lookup comes no earlier than the cycle after that, because a beat holds the second
  // stage for at least two cycles and a drop mark waits for an empty second stage.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        write_pos[c] <= '0;
        txn_start[c] <= '0;
      end else if (!running) begin
        write_pos[c] <= q_tail_pub[c*POS_W +: POS_W];
        txn_start[c] <= q_tail_pub[c*POS_W +: POS_W];
      end else if (s2_fresh && s2_select[c]) begin
        write_pos[c] <= s2_tail;
        if (s2_last) begin
          txn_start[c] <= s2_tail;
        end
      end else if (s1_mark_done && s1_select[c]) begin
        write_pos[c] <= txn_start[c];
      end
    end
  end

  // count dropped transactions
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= s1_mark_done;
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
    .issue_write   (1'b1),
    .issue_addr    (s2_half ? s2_addr1 : s2_addr0),
    .issue_wdata   (s2_half ? s2_data[2*WORD_W-1:WORD_W] : s2_data[WORD_W-1:0]),
    .issue_tag     ({1'b0, issue_seq[3:0]}),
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

  // record each write until it is acknowledged
  assign table_room = !in_flight[SEQ_W-1];
  assign retire = retire_seq != issue_seq && acked[retire_seq[3:0]];
  assign in_flight_next = in_flight + SEQ_W'(issue_fire) - SEQ_W'(retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seq <= '0;
      retire_seq <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (issue_fire) begin
        issue_seq <= issue_seq + 5'd1;
      end
      if (retire) begin
        retire_seq <= retire_seq + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      table_publish[issue_seq[3:0]] <= s2_half && s2_last;
      table_chan[issue_seq[3:0]] <= s2_chan;
      table_tail[issue_seq[3:0]] <= s2_tail;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        acked[i] <= 1'b0;
      end else if (rsp_valid && rsp_write && rsp_tag[3:0] == i[3:0]) begin
        acked[i] <= 1'b1;
      end else if (retire && retire_seq[3:0] == i[3:0]) begin
        acked[i] <= 1'b0;
      end
    end
  end

  // publish a tail once every write before it is acknowledged
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        q_tail_pub[c*POS_W +: POS_W] <= '0;
      end else if (retire && table_publish[retire_seq[3:0]]
                   && table_chan[retire_seq[3:0]] == c[CHAN_ID_W-1:0]) begin
        q_tail_pub[c*POS_W +: POS_W] <= table_tail[retire_seq[3:0]];
      end
    end
  end

  assign idle = issue_seq == retire_seq && !s1_valid && !s2_valid;

  // count each channel's writes in flight
  logic [SEQ_W-1:0] chan_writes [NUM_CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        chan_writes[c] <= '0;
      end else begin
        chan_writes[c] <= chan_writes[c] + SEQ_W'(issue_fire && s2_select[c])
                          - SEQ_W'(retire && table_chan[retire_seq[3:0]] == c[CHAN_ID_W-1:0]);
      end
    end
  end

  // find the channels of the entries that have arrived and are not yet taken
  logic [3:0]              waiting;
  logic [NUM_CHANNELS-1:0] fifo_holds;

  assign waiting = wptr - issue_ptr;

  always_comb begin
    fifo_holds = '0;
    for (int e = 0; e < 8; e++) begin
      if ({1'b0, 3'(3'(e) - issue_ptr[2:0])} < waiting) begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (ingress_storage[e*ENTRY_W + BEAT_W +: CHAN_ID_W] == c[CHAN_ID_W-1:0]) begin
            fifo_holds[c] = 1'b1;
          end
        end
      end
    end
  end

  // A ring register write is refused while any beat of the ring is on its way: accepted at the
  // port and not yet published (flagged from host_clk), in the FIFO, in a stage here, written and
  // not yet published, or written by a dropped transaction and not yet acknowledged.
  logic [NUM_CHANNELS-1:0] ingress_busy_sync;

  xtr_sync2 #(.WIDTH(NUM_CHANNELS)) u_sync_ingress_busy (
    .clk(clk),
    .d  (ingress_busy),
    .q  (ingress_busy_sync)
  );

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      queue_busy[c] <= ingress_busy_sync[c] || fifo_holds[c] || (s1_valid && s1_select[c])
                       || (s2_valid && s2_select[c]) || write_pos[c] != q_tail_pub[c*POS_W +: POS_W]
                       || chan_writes[c] != '0;
    end
  end

endmodule
