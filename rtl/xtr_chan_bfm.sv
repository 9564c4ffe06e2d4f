// Channel BFM engine and pin registers
module xtr_chan_bfm
  import xtr_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              run,

  // pins
  input  logic              step,
  input  logic [WORD_W-1:0] sample,
  output logic [WORD_W-1:0] drive,

  // command queue
  input  logic              push,
  input  logic [24:0]       command,
  output logic              queue_full,
  output logic              idle,

  // idle word
  input  logic              idle_write,
  input  logic [WORD_W-1:0] idle_data,

  // drive buffer
  input  logic              head_loaded,
  input  logic [WORD_W-1:0] head_data,
  input  logic [1:0]        loaded_run,
  output logic              pop,

  // sample buffer
  input  logic              sample_full,
  input  logic              sample_short,
  output logic              capture,
  output logic [WORD_W-1:0] capture_data,

  output logic              stall_flag,
  output logic              underrun_event,
  output logic              overrun_event
);

  localparam logic [1:0] PHASE_NEXT = 2'd0;
  localparam logic [1:0] PHASE_ACTIVE = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;

  // queued command: mode, capture, waits, count
  logic [24:0]       queued [BFM_QUEUE_DEPTH];
  logic [1:0]        queue_used;

  // running command
  logic              running;
  logic [2:0]        mode;
  logic [1:0]        capture_mode;
  logic [3:0]        waits;
  logic [15:0]       beats;
  logic [1:0]        phase;
  logic [3:0]        wait_left;
  logic              chained;

  logic [WORD_W-1:0] idle_word;
  logic [WORD_W-1:0] sample_pin;
  logic [WORD_W-1:0] sample_delay;

  logic              step_act;
  logic              starting;
  logic              start_ready;
  logic              current;
  logic [2:0]        cur_mode;
  logic [1:0]        cur_capture;
  logic [3:0]        cur_waits;
  logic [15:0]       cur_beats;
  logic [1:0]        cur_phase;
  logic              handshake;
  logic              capture_every;
  logic              capture_beat;
  logic [WORD_W-1:0] idle_set;
  logic [WORD_W-1:0] idle_clear;
  logic [WORD_W-1:0] word_valid;

  logic              drive_load;
  logic [WORD_W-1:0] drive_next;
  logic              take_word;
  logic              capture_now;
  logic              underrun;
  logic              finish;
  logic [1:0]        next_phase;
  logic [15:0]       next_beats;
  logic [3:0]        next_wait_left;
  logic              dequeue;

  logic [1:0]        owed_running;
  logic [1:0]        owed_first;
  logic [1:0]        owed_second;
  logic [2:0]        owed_sum;
  logic [1:0]        owed;
  logic              capturing;

  // Register the raw pins, then delay them once, so a step that acts two edges after
  // emu_step was sampled captures the pins of that same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pin <= '0;
      sample_delay <= '0;
    end else begin
      sample_pin <= sample;
      sample_delay <= sample_pin;
    end
  end

  assign step_act = run && step;
  assign handshake = sample_delay[63];

  // the command that this step serves
  // A command that follows another starts at the next step, so back-to-back commands keep
  // their timing. After idle steps it waits until the steps still in flight cannot underrun it.
  assign start_ready = chained || loaded_run >= owed_first;
  assign starting = !running && queue_used != 2'd0 && start_ready;
  assign current = running || starting;
  assign cur_mode = running ? mode : queued[0][24:22];
  assign cur_capture = running ? capture_mode : queued[0][21:20];
  assign cur_waits = running ? waits : queued[0][19:16];
  assign cur_beats = running ? beats : queued[0][15:0];
  assign cur_phase = running ? phase : PHASE_NEXT;
  assign capture_every = cur_capture[0];
  assign capture_beat = cur_capture != CAPTURE_NONE;

  assign idle_set = {1'b1, idle_word[62:0]};
  assign idle_clear = {1'b0, idle_word[62:0]};
  assign word_valid = {1'b1, head_data[62:0]};

  // one step of the running command
  always_comb begin
    drive_load = 1'b0;
    drive_next = idle_word;
    take_word = 1'b0;
    capture_now = 1'b0;
    underrun = 1'b0;
    finish = 1'b0;
    next_phase = cur_phase;
    next_beats = cur_beats;
    next_wait_left = wait_left;

    if (!current) begin
      drive_load = 1'b1;
    end else if (cur_phase == PHASE_WAIT) begin
      // wait states of the handshake modes and of bursts
      drive_load = 1'b1;
      drive_next = idle_clear;
      capture_now = capture_every;
      next_wait_left = wait_left - 1'b1;
      if (wait_left == 4'd1) begin
        finish = cur_beats == '0;
        next_phase = PHASE_NEXT;
      end
    end else begin
      case (cur_mode)
        BFM_DRIVE: begin
          if (head_loaded) begin
            drive_load = 1'b1;
            drive_next = head_data;
            take_word = 1'b1;
            capture_now = capture_beat;
            next_beats = cur_beats - 1'b1;
            finish = cur_beats == 16'd1;
          end else begin
            underrun = 1'b1;
          end
        end

        BFM_BURST: begin
          if (head_loaded) begin
            drive_load = 1'b1;
            drive_next = word_valid;
            take_word = 1'b1;
            capture_now = capture_beat;
            next_beats = cur_beats - 1'b1;
            if (cur_waits != 4'd0) begin
              next_phase = PHASE_WAIT;
              next_wait_left = cur_waits;
            end else begin
              finish = cur_beats == 16'd1;
            end
          end else begin
            underrun = 1'b1;
          end
        end

        BFM_SOURCE: begin
          if (cur_phase == PHASE_NEXT) begin
            if (head_loaded) begin
              drive_load = 1'b1;
              drive_next = word_valid;
              take_word = 1'b1;
              capture_now = capture_every;
              next_beats = cur_beats - 1'b1;
              next_phase = PHASE_ACTIVE;
            end else begin
              underrun = 1'b1;
            end
          end else if (!handshake) begin
            capture_now = capture_every;
          end else if (cur_waits != 4'd0) begin
            // the completing step is the first wait step
            drive_load = 1'b1;
            drive_next = idle_clear;
            capture_now = capture_beat;
            if (cur_waits == 4'd1) begin
              finish = cur_beats == '0;
              next_phase = PHASE_NEXT;
            end else begin
              next_phase = PHASE_WAIT;
              next_wait_left = cur_waits - 1'b1;
            end
          end else if (cur_beats != '0) begin
            if (head_loaded) begin
              drive_load = 1'b1;
              drive_next = word_valid;
              take_word = 1'b1;
              capture_now = capture_beat;
              next_beats = cur_beats - 1'b1;
            end else begin
              underrun = 1'b1;
            end
          end else begin
            drive_load = 1'b1;
            drive_next = idle_clear;
            capture_now = capture_beat;
            finish = 1'b1;
          end
        end

        BFM_SINK: begin
          drive_load = 1'b1;
          drive_next = idle_set;
          if (cur_phase == PHASE_NEXT) begin
            capture_now = capture_every;
            next_phase = PHASE_ACTIVE;
          end else if (!handshake) begin
            capture_now = capture_every;
          end else begin
            capture_now = capture_beat;
            next_beats = cur_beats - 1'b1;
            if (cur_waits != 4'd0) begin
              drive_next = idle_clear;
              if (cur_waits == 4'd1) begin
                finish = cur_beats == 16'd1;
                next_phase = PHASE_NEXT;
              end else begin
                next_phase = PHASE_WAIT;
                next_wait_left = cur_waits - 1'b1;
              end
            end else if (cur_beats == 16'd1) begin
              drive_next = idle_clear;
              finish = 1'b1;
            end
          end
        end

        default: begin
          finish = 1'b1;
        end
      endcase
    end
  end

  // An underrun leaves the pins and the command as they are.
  assign dequeue = step_act && starting && !underrun;
  assign pop = step_act && take_word;
  assign capture = step_act && current && !underrun && capture_now && !sample_full;
  assign capture_data = sample_delay;

  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      mode <= '0;
      capture_mode <= '0;
      waits <= '0;
      beats <= '0;
      phase <= PHASE_NEXT;
      wait_left <= '0;
    end else if (step_act && current && !underrun) begin
      running <= !finish;
      mode <= cur_mode;
      capture_mode <= cur_capture;
      waits <= cur_waits;
      beats <= next_beats;
      phase <= next_phase;
      wait_left <= next_wait_left;
    end
  end

  // mark a step that ended a command
  // An underrun step leaves the mark, so a command that underruns at its first step keeps its place.
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      chained <= 1'b0;
    end else if (step_act && !underrun) begin
      chained <= current && finish;
    end
  end

  // pin register, 0 in reset
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drive <= '0;
    end else if (step_act && drive_load && !underrun) begin
      drive <= drive_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      idle_word <= '0;
    end else if (idle_write) begin
      idle_word <= idle_data;
    end
  end

  // two-entry command queue
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      queue_used <= '0;
      queued[0] <= '0;
      queued[1] <= '0;
    end else begin
      if (dequeue) begin
        queued[0] <= queued[1];
      end
      if (push) begin
        if (queue_used - 2'(dequeue) == 2'd0) begin
          queued[0] <= command;
        end else begin
          queued[1] <= command;
        end
      end
      queue_used <= queue_used + 2'(push) - 2'(dequeue);
    end
  end

  assign queue_full = queue_used == 2'(BFM_QUEUE_DEPTH);
  assign idle = queue_used == 2'd0 && !running;

  // drive words still owed, counted up to the watermark
  function automatic logic [1:0] owed_by(input logic [2:0] command_mode, input logic [15:0] count);
    logic drives;
    drives = command_mode == BFM_DRIVE || command_mode == BFM_SOURCE || command_mode == BFM_BURST;
    if (!drives || count == 16'd0) begin
      return 2'd0;
    end
    if (count == 16'd1) begin
      return 2'd1;
    end
    if (count == 16'd2) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  assign owed_running = running ? owed_by(mode, beats) : 2'd0;
  assign owed_first = queue_used != 2'd0 ? owed_by(queued[0][24:22], queued[0][15:0]) : 2'd0;
  assign owed_second = queue_used == 2'd2 ? owed_by(queued[1][24:22], queued[1][15:0]) : 2'd0;
  assign owed_sum = 3'(owed_running) + 3'(owed_first) + 3'(owed_second);
  assign owed = owed_sum > 3'd3 ? 2'd3 : owed_sum[1:0];

  assign capturing = (running && capture_mode != CAPTURE_NONE)
                  || (queue_used != 2'd0 && queued[0][21:20] != CAPTURE_NONE)
                  || (queue_used == 2'd2 && queued[1][21:20] != CAPTURE_NONE);

  // The flag is combinational from registers, because the stall round trip has no cycle to spare.
  assign stall_flag = (loaded_run < owed) || (capturing && sample_short);

  // events as one-cycle pulses on the ungated clock
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_event <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      underrun_event <= step_act && current && underrun;
      overrun_event <= step_act && current && !underrun && capture_now && sample_full;
    end
  end

endmodule
