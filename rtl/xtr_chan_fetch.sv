// Channel fetch and loop counters
module xtr_chan_fetch
  import xtr_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              fetch_enable,
  input  logic              window_cycle,

  // decode stage
  output logic              d_valid,
  output logic [PC_W-1:0]   d_pc,
  output logic [31:0]       d_instr,
  output logic              d_loop_hit,
  output logic [1:0]        d_loop_counter,
  input  logic              d_retire,
  input  logic              loop_issue,
  input  logic [PC_W-1:0]   loop_end,
  input  logic [LOOP_W-1:0] loop_count,

  // execute stage
  input  logic              flush,
  input  logic [PC_W-1:0]   flush_target,
  input  logic              flush_step,
  input  logic [1:0]        flush_step_counter,
  input  logic              commit_step,
  input  logic [1:0]        commit_step_counter,
  input  logic              commit_set,
  input  logic [1:0]        commit_set_counter,
  input  logic [LOOP_W-1:0] commit_set_count,

  // microcode SRAM
  output logic [PC_W-1:0]   fetch_addr,
  output logic              fetch_read,
  input  logic [31:0]       ram_rdata
);

  logic [PC_W-1:0]      read_pc;
  logic [PC_W-1:0]      read_next;
  logic                 read_taken;
  logic                 read_hit;
  logic [1:0]           read_counter;
  logic [PC_W-1:0]      held_pc;
  logic                 held_hit;
  logic [1:0]           held_counter;
  logic [PC_W-1:0]      seq_pc;
  logic [LOOP_W-1:0]    fetch_count [NUM_LOOPS];
  logic [LOOP_W-1:0]    commit_count [NUM_LOOPS];
  logic [LOOP_W-1:0]    commit_next [NUM_LOOPS];
  logic [LOOP_W-1:0]    restore_count [NUM_LOOPS];
  logic [PC_W-1:0]      loop_start_pc [NUM_LOOPS];
  logic [PC_W-1:0]      loop_end_pc [NUM_LOOPS];
  logic                 set_last;
  logic [PC_W-1:0]      set_start;
  logic [PC_W-1:0]      set_end;
  logic [NUM_LOOPS-1:0] set_at;
  logic [NUM_LOOPS-1:0] pending_at;
  logic [LOOP_W-1:0]    fetch_view [NUM_LOOPS];
  logic [PC_W-1:0]      start_view [NUM_LOOPS];
  logic [PC_W-1:0]      end_view [NUM_LOOPS];
  logic [NUM_LOOPS-1:0] count_live;
  logic [NUM_LOOPS-1:0] count_repeat;
  logic [NUM_LOOPS-1:0] count_more;
  logic                 set_live;
  logic                 set_repeat;
  logic                 set_more;
  logic [NUM_LOOPS-1:0] fetch_live;
  logic [NUM_LOOPS-1:0] fetch_repeat;
  logic [NUM_LOOPS-1:0] fetch_more;
  logic [NUM_LOOPS-1:0] restore_more;
  logic [NUM_LOOPS-1:0] restore_live;
  logic [NUM_LOOPS-1:0] restore_repeat;
  logic [NUM_LOOPS-1:0] seq_hit;
  logic [NUM_LOOPS-1:0] flush_hit;
  logic [NUM_LOOPS-1:0] flush_step_at;
  logic                 seq_any;
  logic                 flush_any;
  logic [1:0]           seq_counter;
  logic [1:0]           flush_counter;
  logic [PC_W-1:0]      seq_next;
  logic [PC_W-1:0]      flush_next;
  logic                 hit_any;
  logic [1:0]           hit_counter;
  logic [PC_W-1:0]      fetch_next;
  logic                 d_accept;
  logic                 fetch_take;
  logic                 fetched_last;
  logic [31:0]          instr_hold;

  // committed counters after this cycle's execute stage
  always_comb begin
    for (int c = 0; c < NUM_LOOPS; c++) begin
      commit_next[c] = commit_count[c];
      if (commit_step && commit_step_counter == 2'(c)) begin
        commit_next[c] = commit_count[c] - 1'b1;
      end
      if (commit_set && commit_set_counter == 2'(c)) begin
        commit_next[c] = commit_set_count;
      end
    end
  end

  // select the fetch address
  // Every cycle registers the address that it read, the address after it, and whether decode
  // took the read. The next address is then chosen from those registers, so the decode's issue
  // only reaches a few flops of this stage. After a LOOP the fetch reads the instruction after
  // it again, or the instruction after the loop end if the count is 0.
  assign seq_pc = set_last ? (set_live ? set_start : set_end + 1'b1)
                           : (read_taken ? read_next : read_pc);
  assign fetch_addr = flush ? flush_target : seq_pc;
  assign fetch_read = fetch_enable && !window_cycle;
  assign d_accept = !d_valid || d_retire;
  assign fetch_take = fetch_read && (flush || !d_valid || (d_retire && !loop_issue));

  // the instruction in decode
  assign d_pc = read_taken ? read_pc : held_pc;
  assign d_loop_hit = read_taken ? read_hit : held_hit;
  assign d_loop_counter = read_taken ? read_counter : held_counter;

  // A flush restores the fetch-side counters from the committed copies, less the step of
  // a branch in execute that is itself a loop end. A branch held in execute flushes again
  // in every cycle until it moves on, which restores the same values.
  always_comb begin
    for (int c = 0; c < NUM_LOOPS; c++) begin
      flush_step_at[c] = flush_step && flush_step_counter == 2'(c);
      restore_count[c] = commit_count[c] - LOOP_W'(flush_step_at[c]);
    end
  end

  // A LOOP writes its counter and bounds at the edge after it issues, from its copy in
  // execute, and a loop end decrements its counter at the edge after it is fetched. Both
  // writes are then enabled from registers, and until then the fetch sees the values they will
  // write. Each counter also keeps flags for a count above 0, 1 and 2, so the fetch decision
  // needs no comparator.
  always_comb begin
    for (int c = 0; c < NUM_LOOPS; c++) begin
      set_at[c] = set_last && commit_set_counter == 2'(c);
      pending_at[c] = read_taken && read_hit && read_counter == 2'(c);
      fetch_view[c] = set_at[c] ? commit_set_count : fetch_count[c] - LOOP_W'(pending_at[c]);
      start_view[c] = set_at[c] ? set_start : loop_start_pc[c];
      end_view[c] = set_at[c] ? set_end : loop_end_pc[c];
      if (set_at[c]) begin
        fetch_live[c] = set_live;
        fetch_repeat[c] = set_repeat;
        fetch_more[c] = set_more;
      end else if (pending_at[c]) begin
        fetch_live[c] = count_repeat[c];
        fetch_repeat[c] = count_more[c];
        fetch_more[c] = fetch_count[c] > LOOP_W'(3);
      end else begin
        fetch_live[c] = count_live[c];
        fetch_repeat[c] = count_repeat[c];
        fetch_more[c] = count_more[c];
      end
    end
  end

  // The loop decision is made twice from registers, at the next sequential address and at the
  // flush target, and the flush and the decode's take only choose between the results.
  always_comb begin
    for (int c = 0; c < NUM_LOOPS; c++) begin
      restore_live[c] = commit_count[c] > LOOP_W'(flush_step_at[c]);
      restore_repeat[c] = commit_count[c] > LOOP_W'(1) + LOOP_W'(flush_step_at[c]);
      restore_more[c] = commit_count[c] > LOOP_W'(2) + LOOP_W'(flush_step_at[c]);
      seq_hit[c] = fetch_live[c] && end_view[c] == seq_pc;
      flush_hit[c] = restore_live[c] && loop_end_pc[c] == flush_target;
    end
  end

  // apply the highest-numbered active loop ending here
  always_comb begin
    seq_counter = 2'd0;
    flush_counter = 2'd0;
    for (int c = 0; c < NUM_LOOPS; c++) begin
      if (seq_hit[c]) begin
        seq_counter = 2'(c);
      end
      if (flush_hit[c]) begin
        flush_counter = 2'(c);
      end
    end
    seq_any = |seq_hit;
    flush_any = |flush_hit;
    seq_next = (seq_any && fetch_repeat[seq_counter]) ? start_view[seq_counter] : seq_pc + 1'b1;
    flush_next = (flush_any && restore_repeat[flush_counter]) ? loop_start_pc[flush_counter] : flush_target + 1'b1;
  end

  assign hit_any = flush ? flush_any : seq_any;
  assign hit_counter = flush ? flush_counter : seq_counter;
  assign fetch_next = flush ? flush_next : seq_next;

  // fetch-side and committed loop state
  // A flush also drops the decrement of the instruction that it removes from decode.
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      for (int c = 0; c < NUM_LOOPS; c++) begin
        fetch_count[c] <= '0;
        count_live[c] <= 1'b0;
        count_repeat[c] <= 1'b0;
        count_more[c] <= 1'b0;
        commit_count[c] <= '0;
        loop_start_pc[c] <= '0;
        loop_end_pc[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_LOOPS; c++) begin
        commit_count[c] <= commit_next[c];
        if (flush) begin
          fetch_count[c] <= restore_count[c];
          count_live[c] <= restore_live[c];
          count_repeat[c] <= restore_repeat[c];
          count_more[c] <= restore_more[c];
        end else if (set_at[c] || pending_at[c]) begin
          fetch_count[c] <= fetch_view[c];
          count_live[c] <= fetch_live[c];
          count_repeat[c] <= fetch_repeat[c];
          count_more[c] <= fetch_more[c];
        end
        if (set_at[c]) begin
          loop_start_pc[c] <= set_start;
          loop_end_pc[c] <= set_end;
        end
      end
    end
  end

  // stage a LOOP for its write at the next edge
  // A LOOP in execute is never flushed, so its write always lands.
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      set_last <= 1'b0;
    end else begin
      set_last <= loop_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    set_start <= d_pc + 1'b1;
    set_end <= loop_end;
    set_live <= loop_count != '0;
    set_repeat <= loop_count > LOOP_W'(1);
    set_more <= loop_count > LOOP_W'(2);
  end

  // read address and decode stage
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      read_pc <= '0;
      read_next <= '0;
      read_taken <= 1'b0;
      read_hit <= 1'b0;
      read_counter <= 2'd0;
      held_pc <= '0;
      held_hit <= 1'b0;
      held_counter <= 2'd0;
      d_valid <= 1'b0;
    end else begin
      read_pc <= fetch_addr;
      read_next <= fetch_next;
      read_taken <= fetch_take;
      read_hit <= hit_any;
      read_counter <= hit_counter;
      held_pc <= d_pc;
      held_hit <= d_loop_hit;
      held_counter <= d_loop_counter;
      d_valid <= fetch_take || (d_valid && !d_accept && !flush);
    end
  end

  // Hold the instruction on the ungated clock, because the microcode window can reuse
  // the SRAM output while the channel's own clock is stopped.
  assign d_instr = fetched_last ? ram_rdata : instr_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_last <= 1'b0;
      instr_hold <= '0;
    end else begin
      fetched_last <= fetch_take && !clear;
      instr_hold <= d_instr;
    end
  end

endmodule
