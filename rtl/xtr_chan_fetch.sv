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
  input  logic [1:0]        loop_counter,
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

  logic [PC_W-1:0]   fetch_pc;
  logic [LOOP_W-1:0] fetch_count [NUM_LOOPS];
  logic [LOOP_W-1:0] commit_count [NUM_LOOPS];
  logic [LOOP_W-1:0] commit_next [NUM_LOOPS];
  logic [LOOP_W-1:0] restore_count [NUM_LOOPS];
  logic [LOOP_W-1:0] count_view [NUM_LOOPS];
  logic [PC_W-1:0]   loop_start_pc [NUM_LOOPS];
  logic [PC_W-1:0]   loop_end_pc [NUM_LOOPS];
  logic [NUM_LOOPS-1:0] hit;
  logic              hit_any;
  logic [1:0]        hit_counter;
  logic              hit_repeat;
  logic [PC_W-1:0]   fetch_next;
  logic              d_accept;
  logic              fetch_take;
  logic              fetched_last;
  logic [31:0]       instr_hold;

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
  assign fetch_addr = flush ? flush_target : fetch_pc;
  assign fetch_read = fetch_enable && !window_cycle;
  assign d_accept = !d_valid || d_retire;
  assign fetch_take = fetch_read && (flush || (d_accept && !loop_issue));

  // A flush restores the fetch-side counters from the committed copies, less the step of
  // a branch in execute that is itself a loop end. A branch held in execute flushes again
  // in every cycle until it moves on, which restores the same values.
  always_comb begin
    for (int c = 0; c < NUM_LOOPS; c++) begin
      restore_count[c] = commit_count[c];
      if (flush_step && flush_step_counter == 2'(c)) begin
        restore_count[c] = commit_count[c] - 1'b1;
      end
    end
  end

  // the fetch sees the counters after any restore
  always_comb begin
    for (int c = 0; c < NUM_LOOPS; c++) begin
      count_view[c] = flush ? restore_count[c] : fetch_count[c];
      hit[c] = (count_view[c] != '0) && (loop_end_pc[c] == fetch_addr);
    end
  end

  // apply the highest-numbered active loop ending here
  always_comb begin
    hit_any = |hit;
    hit_counter = 2'd0;
    for (int c = 0; c < NUM_LOOPS; c++) begin
      if (hit[c]) begin
        hit_counter = 2'(c);
      end
    end
    hit_repeat = hit_any && (count_view[hit_counter] > 16'd1);
    fetch_next = hit_repeat ? loop_start_pc[hit_counter] : fetch_addr + 1'b1;
  end

  // fetch-side and committed loop state
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      for (int c = 0; c < NUM_LOOPS; c++) begin
        fetch_count[c] <= '0;
        commit_count[c] <= '0;
        loop_start_pc[c] <= '0;
        loop_end_pc[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_LOOPS; c++) begin
        commit_count[c] <= commit_next[c];
        if (flush) begin
          fetch_count[c] <= restore_count[c];
          if (fetch_take && hit_any && hit_counter == 2'(c)) begin
            fetch_count[c] <= count_view[c] - 1'b1;
          end
        end else if (loop_issue) begin
          if (loop_counter == 2'(c)) begin
            fetch_count[c] <= loop_count;
            loop_start_pc[c] <= d_pc + 1'b1;
            loop_end_pc[c] <= loop_end;
          end
        end else if (fetch_take && hit_any && hit_counter == 2'(c)) begin
          fetch_count[c] <= count_view[c] - 1'b1;
        end
      end
    end
  end

  // program counter and decode stage
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      fetch_pc <= '0;
      d_valid <= 1'b0;
      d_pc <= '0;
      d_loop_hit <= 1'b0;
      d_loop_counter <= 2'd0;
    end else if (flush) begin
      d_valid <= fetch_take;
      d_pc <= flush_target;
      d_loop_hit <= hit_any;
      d_loop_counter <= hit_counter;
      fetch_pc <= fetch_take ? fetch_next : flush_target;
    end else if (loop_issue) begin
      d_valid <= 1'b0;
      fetch_pc <= (loop_count == '0) ? loop_end + 1'b1 : d_pc + 1'b1;
    end else if (d_accept) begin
      d_valid <= fetch_take;
      if (fetch_take) begin
        d_pc <= fetch_pc;
        d_loop_hit <= hit_any;
        d_loop_counter <= hit_counter;
        fetch_pc <= fetch_next;
      end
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
