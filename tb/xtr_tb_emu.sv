// Emulator model: steps, samples and drive pins
`timescale 1ns/1ps
module xtr_tb_emu #(
  parameter int N = 7,
  parameter int MAX_STEPS = 32768
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  output logic            emu_step,
  output logic [64*N-1:0] emu_sample,
  input  logic            emu_stall,
  input  logic [64*N-1:0] emu_drive
);
  import xtr_tb_pkg::*;

  localparam int CHECK_DELAY = 3;

  // stepping controls, set by the test
  bit armed;
  bit run;
  int steps_left;
  int spacing;
  int lag;
  int max_after_rise;
  int gap_pct;
  bit active [N];
  int sample_mode;
  int epoch;
  logic [63:0] sample_mem [N][MAX_STEPS];

  // state
  int step_count [N];
  int total_steps;
  int stall_cycles;
  int stall_counted;
  int rises;
  int cycle;
  int last_step_cycle;
  logic [15:0] stall_history;
  int after_rise;
  bit advance;
  bit pending_active [CHECK_DELAY+1][N];
  int pending_step [CHECK_DELAY+1][N];
  bit pending_valid [CHECK_DELAY+1];
  logic [64*N-1:0] drive_seen;
  int reset_edges;
  int reset_quiet;
  realtime reset_fall;
  logic [31:0] rng;

  // drive events for the checkers, valid from one negedge to the next
  bit drive_valid [N];
  int drive_step [N];
  logic [63:0] drive_word [N];

  initial begin
    armed = 0;
    run = 0;
    steps_left = 0;
    spacing = 2;
    lag = 1;
    max_after_rise = 2;
    gap_pct = 0;
    sample_mode = SAMPLE_FILE;
    epoch = 0;
    total_steps = 0;
    stall_cycles = 0;
    stall_counted = 0;
    rises = 0;
    cycle = 0;
    last_step_cycle = -100;
    stall_history = '1;
    after_rise = 0;
    advance = 0;
    drive_seen = '0;
    reset_edges = 0;
    reset_quiet = 0;
    reset_fall = 0;
    rng = 32'h0bad_cafe;
    emu_step = 0;
    emu_sample = '0;
    for (int c = 0; c < N; c++) begin
      active[c] = 0;
      step_count[c] = 0;
      drive_valid[c] = 0;
      drive_step[c] = 0;
      drive_word[c] = '0;
    end
    for (int d = 0; d <= CHECK_DELAY; d++) begin
      pending_valid[d] = 0;
      for (int c = 0; c < N; c++) begin
        pending_active[d][c] = 0;
        pending_step[d][c] = 0;
      end
    end
  end

  function automatic logic [63:0] sample_of(int channel, int step);
    if (sample_mode == SAMPLE_ECHO) return sample_word(channel, epoch, step);
    if (step < MAX_STEPS) return sample_mem[channel][step];
    return '0;
  endfunction

  function automatic void refresh_samples();
    for (int c = 0; c < N; c++) emu_sample[64*c +: 64] = sample_of(c, step_count[c]);
  endfunction

  // start counting steps of a new reset epoch
  function automatic void restart(int new_epoch);
    epoch = new_epoch;
    for (int c = 0; c < N; c++) step_count[c] = 0;
    refresh_samples();
  endfunction

  function automatic bit random_gap();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return int'(rng % 100) < gap_pct;
  endfunction

  // Count only the edges after the fall, which the testbench records as it drives the reset,
  // because an edge at the same instant may see the reset or not.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (emu_stall) stall_cycles <= stall_cycles + 1;
    if (core_rst_n) reset_edges <= 0;
    else if ($realtime > reset_fall) reset_edges <= reset_edges + 1;
    reset_quiet <= !core_rst_n ? 0 : (reset_quiet < 8 ? reset_quiet + 1 : reset_quiet);
  end

  // stall cycles as STALL_COUNT counts them, which leaves out the stall forced by reset
  always @(posedge core_clk) begin
    if (!core_rst_n) stall_counted <= 0;
    else if (emu_stall && reset_quiet >= 8) stall_counted <= stall_counted + 1;
  end

  // Decisions are taken at the falling edge, where emu_stall already holds
  // the value that the next rising edge samples.
  always @(negedge core_clk) begin
    bit stall_now;
    bit want;
    logic [63:0] word;

    for (int c = 0; c < N; c++) drive_valid[c] = 0;

    // age the pending checks; slot 1 holds the step taken at the last edge
    for (int d = CHECK_DELAY; d > 0; d--) begin
      pending_valid[d] = pending_valid[d-1];
      for (int c = 0; c < N; c++) begin
        pending_active[d][c] = pending_active[d-1][c];
        pending_step[d][c] = pending_step[d-1][c];
      end
    end
    pending_valid[0] = 0;
    if (!core_rst_n)
      for (int d = 0; d <= CHECK_DELAY; d++) pending_valid[d] = 0;

    // present the sample of the next step once a step was taken
    if (advance) begin
      for (int c = 0; c < N; c++)
        if (pending_active[1][c]) step_count[c]++;
      advance = 0;
    end
    refresh_samples();

    // stall seen by the emulator, newest in bit 0
    stall_now = emu_stall;
    if (stall_now && !stall_history[0]) begin
      after_rise = 0;
      rises++;
    end
    stall_history = {stall_history[14:0], stall_now};

    // drive words, which the channels update two edges after their step
    if (pending_valid[CHECK_DELAY]) begin
      for (int c = 0; c < N; c++)
        if (pending_active[CHECK_DELAY][c]) begin
          drive_valid[c] = 1;
          drive_step[c] = pending_step[CHECK_DELAY][c];
          drive_word[c] = emu_drive[64*c +: 64];
        end
    end

    // pins change only with a step, or in reset
    if (armed && core_rst_n && reset_quiet >= 3) begin
      for (int c = 0; c < num_channels; c++) begin
        word = emu_drive[64*c +: 64];
        if (word != drive_seen[64*c +: 64]
            && !(pending_valid[CHECK_DELAY] && pending_active[CHECK_DELAY][c]))
          fail($sformatf("emu_drive of channel %0d changed to 0x%016h without a step", c, word));
      end
    end
    if (armed && reset_edges >= 2) begin
      for (int c = 0; c < num_channels; c++)
        if (emu_drive[64*c +: 64] != '0) fail($sformatf("emu_drive of channel %0d is not 0 while core_rst_n is asserted", c));
      if (!emu_stall) fail("emu_stall is low while core_rst_n is asserted");
    end
    drive_seen = emu_drive;

    // Step at the coming edge. The emulator holds a step back when emu_stall
    // was high lag edges before it. With lag 1 the first step that it can hold
    // back is five cycles after the step that raised a flag, which is the
    // slowest reaction that the step rules allow.
    want = run && steps_left != 0 && (cycle + 1 - last_step_cycle >= spacing)
           && !stall_history[lag] && core_rst_n;
    if (want && stall_now && after_rise >= max_after_rise) want = 0;
    if (want && gap_pct > 0 && random_gap()) want = 0;
    emu_step = want;
    if (want) begin
      if (stall_now) after_rise++;
      last_step_cycle = cycle + 1;
      if (steps_left > 0) steps_left--;
      total_steps++;
      advance = 1;
      pending_valid[0] = 1;
      for (int c = 0; c < N; c++) begin
        pending_active[0][c] = active[c];
        pending_step[0][c] = step_count[c];
      end
    end
  end

endmodule
