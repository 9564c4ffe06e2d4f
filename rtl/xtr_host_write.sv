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

  // pipeline stages
  logic                  s1_valid;
  logic [2:0]            s1_index;
  logic [CHAN_ID_W-1:0]  s1_chan;
  logic                  s1_last;
  logic                  s1_mark;
  logic                  s1_load;
  logic                  s1_move;
  logic                  s1_mark_done;

  logic                  s2_valid;
  logic [2:0]            s2_index;
  logic                  s2_half;
  logic [ADDR_W-1:0]     s2_addr0;
  logic [ADDR_W-1:0]     s2_addr1;
  logic [CHAN_ID_W-1:0]  s2_chan;
  logic                  s2_last;
  logic [POS_W-1:0]      s2_tail;
  logic                  s2_finish;

  logic [ENTRY_W-1:0]    head_entry;
  logic [BEAT_W-1:0]     s2_data;

  // crossbar port side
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
  logic                  table_room;
  logic                  retire;
  logic [15:0]           acked;
  logic [15:0]           table_publish;
  logic [CHAN_ID_W-1:0]  table_chan [16];
  logic [POS_W-1:0]      table_tail [16];

  // ring positions
  logic [POS_W-1:0]      write_pos [NUM_CHANNELS];
  logic [POS_W-1:0]      txn_start [NUM_CHANNELS];
  logic [POS_W-1:0]      sel_pos;
  logic [ADDR_W-1:0]     sel_base;
  logic [9:0]            sel_mask;
  logic [ADDR_W-1:0]     sel_addr;

  assign head_entry = ingress_storage[issue_ptr[2:0]*ENTRY_W +: ENTRY_W];
  assign s2_data = ingress_storage[s2_index*ENTRY_W +: BEAT_W];

  // stage handshakes
  assign issue_valid = s2_valid && running && table_room;
  assign issue_fire = issue_valid && issue_ready;
  assign s2_finish = issue_fire && s2_half;
  assign s1_move = s1_valid && !s1_mark && (!s2_valid || s2_finish);
  assign s1_mark_done = s1_valid && s1_mark && !s2_valid;
  assign s1_load = running && issue_ptr != wptr && (!s1_valid || s1_move || s1_mark_done);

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

  // look up the channel's write position
  always_comb begin
    sel_pos = '0;
    sel_base = '0;
    sel_mask = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (s1_chan == c[CHAN_ID_W-1:0]) begin
        sel_pos = write_pos[c];
        sel_base = qbase[c*ADDR_W +: ADDR_W];
        sel_mask = qsize[c*11 +: 10] - 10'd1;
      end
    end
  end

  assign sel_addr = sel_base + {2'd0, sel_pos[9:0] & sel_mask};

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
    if (s1_move) begin
      s2_half <= 1'b0;
    end else if (issue_fire) begin
      s2_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_index <= s1_index;
      s2_addr0 <= sel_addr;
      s2_addr1 <= sel_addr + 12'd1;
      s2_chan <= s1_chan;
      s2_last <= s1_last;
      s2_tail <= sel_pos + 16'd2;
    end
  end

  // advance, commit or rewind the channel's unpublished tail
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        write_pos[c] <= '0;
        txn_start[c] <= '0;
      end else if (!running) begin
        write_pos[c] <= q_tail_pub[c*POS_W +: POS_W];
        txn_start[c] <= q_tail_pub[c*POS_W +: POS_W];
      end else if (s1_move && s1_chan == c[CHAN_ID_W-1:0]) begin
        write_pos[c] <= write_pos[c] + 16'd2;
        if (s1_last) begin
          txn_start[c] <= write_pos[c] + 16'd2;
        end
      end else if (s1_mark_done && s1_chan == c[CHAN_ID_W-1:0]) begin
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
  xtr_xbar_port #(
    .TAG_W  (TAG_W),
    .CREDITS(XBAR_CREDITS)
  ) u_port (
    .clk           (clk),
    .rst           (rst),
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
  assign in_flight = issue_seq - retire_seq;
  assign table_room = !in_flight[SEQ_W-1];
  assign retire = retire_seq != issue_seq && acked[retire_seq[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seq <= '0;
      retire_seq <= '0;
    end else begin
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

endmodule
