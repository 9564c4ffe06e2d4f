// Host ingress port, credits and FIFO write side
module xtr_host_ingress
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  pointer_rst,
  // link control
  input  logic                                  run,
  input  logic                                  run_next,
  input  logic                                  restart,
  input  logic                                  reload,
  input  logic [NUM_CHANNELS*10-1:0]            ring_beats,
  input  logic [NUM_CHANNELS*10-1:0]            limit_beats,
  // port
  input  logic                                  ingress_valid,
  output logic [INGRESS_PORTS-1:0]              ingress_ready,
  input  logic [BEAT_W-1:0]                     ingress_data,
  input  logic [CHAN_ID_W-1:0]                  ingress_chan,
  input  logic                                  ingress_last,
  // published queue pointers from core_clk, Gray beat counts
  input  logic [NUM_CHANNELS*10-1:0]            q_head_gray,
  input  logic [NUM_CHANNELS*10-1:0]            q_tail_gray,
  // FIFO
  output logic [8*(BEAT_W+CHAN_ID_W+2)-1:0]     ingress_storage,
  output logic [3:0]                            ingress_wptr_gray,
  input  logic [3:0]                            ingress_rptr_gray,
  // channels with beats accepted and not yet published, one level each
  output logic [NUM_CHANNELS-1:0]               queue_busy
);

  localparam int ENTRY_W = BEAT_W + CHAN_ID_W + 2;
  localparam int DEPTH = 8;
  localparam int BEATS_W = 10;

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [BEATS_W-1:0] gray_to_bin10(input logic [BEATS_W-1:0] gray);
    logic [BEATS_W-1:0] bin;
    bin[BEATS_W-1] = gray[BEATS_W-1];
    for (int i = BEATS_W - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // port registers
  logic                     in_valid;
  logic [BEAT_W-1:0]        in_data;
  logic [CHAN_ID_W-1:0]     in_chan;
  logic                     in_last;
  logic [INGRESS_PORTS-1:0] ready_seen;
  logic [INGRESS_PORTS-1:0] over_ahead;
  logic [INGRESS_PORTS-1:0] over_seen;
  logic                     take;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ready_seen <= '0;
      over_seen <= '0;
    end else begin
      in_valid <= ingress_valid;
      ready_seen <= ingress_ready;
      over_seen <= over_ahead;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ingress_data;
    in_chan <= ingress_chan;
    in_last <= ingress_last;
  end

  // a beat transferred at the last edge if the ready it saw was high
  assign take = in_valid && ready_seen[in_chan];

  // synchronize the pointers from core_clk
  logic [3:0]                       rptr_sync;
  logic [NUM_CHANNELS*BEATS_W-1:0]  head_sync;
  logic [NUM_CHANNELS*BEATS_W-1:0]  tail_sync;

  xtr_sync2 #(.WIDTH(4)) u_sync_ingress_rptr (
    .clk(clk),
    .d  (ingress_rptr_gray),
    .q  (rptr_sync)
  );

  xtr_sync2 #(.WIDTH(NUM_CHANNELS*BEATS_W)) u_sync_q_head (
    .clk(clk),
    .d  (q_head_gray),
    .q  (head_sync)
  );

  xtr_sync2 #(.WIDTH(NUM_CHANNELS*BEATS_W)) u_sync_q_tail (
    .clk(clk),
    .d  (q_tail_gray),
    .q  (tail_sync)
  );

  // per-channel credit state
  logic [BEATS_W-1:0]       accepted [NUM_CHANNELS];
  logic [BEATS_W-1:0]       head [NUM_CHANNELS];
  logic [BEATS_W-1:0]       open_beats [NUM_CHANNELS];
  logic [INGRESS_PORTS-1:0] dropping;

  logic [BEATS_W-1:0]       accepted_next [NUM_CHANNELS];
  logic [BEATS_W-1:0]       open_next [NUM_CHANNELS];
  logic [INGRESS_PORTS-1:0] dropping_next;
  logic [INGRESS_PORTS-1:0] write_mark;
  logic [INGRESS_PORTS-1:0] write_data;
  logic [INGRESS_PORTS-1:0] ready_idle;
  logic [INGRESS_PORTS-1:0] ready_more;
  logic [INGRESS_PORTS-1:0] ready_end;
  logic [INGRESS_PORTS-1:0] over_idle;
  logic [INGRESS_PORTS-1:0] over_more;

  // follow the published heads and tails
  logic [BEATS_W-1:0]       tail [NUM_CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      head[c] <= gray_to_bin10(head_sync[c*BEATS_W +: BEATS_W]);
      tail[c] <= gray_to_bin10(tail_sync[c*BEATS_W +: BEATS_W]);
    end
  end

  // Classify each beat as oversize by the decision that gave it its ready, so that a new limit
  // between the two edges cannot write a beat that was let in without a credit.
  always_comb begin
    for (int c = 0; c < INGRESS_PORTS; c++) begin
      logic                hit;
      logic                over;
      logic                dropping_after;
      logic [BEATS_W-1:0]  open_after;
      logic [BEATS_W-1:0]  limit;
      logic [BEATS_W-1:0]  ring;
      logic                over_next;
      logic                more_over;
      logic                free_one;
      logic                free_two;
      logic                free_mark;
      hit = take && in_chan == c[CHAN_ID_W-1:0];
      if (c < NUM_CHANNELS) begin
        limit = limit_beats[c*BEATS_W +: BEATS_W];
        ring = ring_beats[c*BEATS_W +: BEATS_W];
        over = over_seen[c];
        write_data[c] = hit && !dropping[c] && !over;
        write_mark[c] = hit && !dropping[c] && over;
        dropping_after = hit ? (dropping[c] || over) && !in_last : dropping[c];

        // a beat that no longer fits makes the transaction a drop and returns its credits
        if (write_data[c]) begin
          open_after = in_last ? '0 : open_beats[c] + 1'b1;
        end else if (write_mark[c]) begin
          open_after = '0;
        end else begin
          open_after = open_beats[c];
        end

        if (reload) begin
          accepted_next[c] = gray_to_bin10(tail_sync[c*BEATS_W +: BEATS_W]);
        end else if (write_data[c]) begin
          accepted_next[c] = accepted[c] + 1'b1;
        end else if (write_mark[c]) begin
          accepted_next[c] = accepted[c] - open_beats[c];
        end else begin
          accepted_next[c] = accepted[c];
        end

        // after a core reset the rest of an open transaction is dropped
        if (restart) begin
          dropping_next[c] = dropping_after || open_after != '0;
          open_next[c] = '0;
        end else begin
          dropping_next[c] = dropping_after;
          open_next[c] = open_after;
        end

        // Prepare the next ready and oversize flag for each kind of beat that the port can take
        // at this edge, so the port inputs only select one. A beat taken at this edge carries the
        // flag registered with its ready. Beats that will be dropped need no credit.
        over_next = open_next[c] >= limit;
        more_over = {1'b0, open_next[c]} + 11'd1 >= {1'b0, limit};
        free_one = {1'b0, accepted_next[c] - head[c]} + 11'd1 <= {1'b0, ring};
        free_two = {1'b0, accepted_next[c] - head[c]} + 11'd2 <= {1'b0, ring};
        free_mark = {1'b0, accepted_next[c] - open_next[c] - head[c]} + 11'd1 <= {1'b0, ring};
        over_idle[c] = over_next;
        over_more[c] = more_over;
        ready_idle[c] = free_one || dropping_next[c] || over_next;
        ready_more[c] = free_two || dropping_next[c] || over_ahead[c] || more_over;
        if (dropping_next[c]) begin
          ready_end[c] = free_one;
        end else if (over_ahead[c]) begin
          ready_end[c] = free_mark;
        end else begin
          ready_end[c] = free_two;
        end
      end else begin
        write_data[c] = 1'b0;
        write_mark[c] = hit && !dropping[c];
        dropping_next[c] = hit ? !in_last : dropping[c];
        over_idle[c] = 1'b0;
        over_more[c] = 1'b0;
        ready_idle[c] = 1'b1;
        ready_more[c] = 1'b1;
        ready_end[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      accepted[c] <= accepted_next[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        open_beats[c] <= '0;
      end
    end else begin
      dropping <= dropping_next;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        open_beats[c] <= open_next[c];
      end
    end
  end

  // FIFO write side
  logic [3:0]          wptr;
  logic [3:0]          wptr_next;
  logic [3:0]          used_next;
  logic                fifo_write;
  logic                fifo_ok;
  logic [ENTRY_W-1:0]  entry;

  assign fifo_write = run && (write_data != '0 || write_mark != '0);
  assign entry = {write_mark != '0, in_last, in_chan, in_data};
  assign wptr_next = wptr + {3'd0, fifo_write};

  always_ff @(posedge clk) begin
    if (pointer_rst) begin
      wptr <= '0;
      ingress_wptr_gray <= '0;
    end else begin
      wptr <= wptr_next;
      ingress_wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // Write each entry under its own decoded enable. Yosys writes a store at a variable offset
  // as a part-select at a negative offset, and Verilator reads every bit of that as unknown.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (fifo_write && wptr[2:0] == 3'(e)) begin
        ingress_storage[e*ENTRY_W +: ENTRY_W] <= entry;
      end
    end
  end

  // flag each channel with beats accepted past its published tail
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst || !run) begin
        queue_busy[c] <= 1'b0;
      end else begin
        queue_busy[c] <= accepted_next[c] != tail[c];
      end
    end
  end

  // beat taken at this edge, straight from the port
  // The ready register must count the beat that transfers at the same edge, or it would have
  // to hold a credit back for a beat that may never come and fall without a beat taken.
  logic [INGRESS_PORTS-1:0] arrive;
  logic                     arrive_write;
  logic [INGRESS_PORTS-1:0] ready_next;
  logic [INGRESS_PORTS-1:0] over_ahead_next;

  assign arrive = ingress_valid ? ingress_ready & (INGRESS_PORTS'(1) << ingress_chan) : '0;
  assign arrive_write = (arrive & ~dropping_next) != '0;

  // keep room for the arriving beat and the next
  assign used_next = wptr_next - gray_to_bin4(rptr_sync);
  assign fifo_ok = arrive_write ? used_next < 4'(DEPTH - 1) : used_next < 4'(DEPTH);

  // The beat after a last one starts a transaction and is never oversize.
  always_comb begin
    for (int c = 0; c < INGRESS_PORTS; c++) begin
      if (!arrive[c]) begin
        ready_next[c] = ready_idle[c];
        over_ahead_next[c] = over_idle[c];
      end else if (ingress_last) begin
        ready_next[c] = ready_end[c];
        over_ahead_next[c] = 1'b0;
      end else begin
        ready_next[c] = ready_more[c];
        over_ahead_next[c] = over_more[c];
      end
    end
  end

  // ready and oversize flag, registered at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_ready <= '0;
      over_ahead <= '0;
    end else begin
      ingress_ready <= (run && run_next && fifo_ok) ? ready_next : '0;
      over_ahead <= over_ahead_next;
    end
  end

endmodule
