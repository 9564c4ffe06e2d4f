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

  // queued command: mode, capture, waits, count, and the drive words it owes up to the watermark
  logic [24:0]                slot_command [BFM_QUEUE_DEPTH];
  logic [1:0]                 slot_owed [BFM_QUEUE_DEPTH];
  logic [BFM_QUEUE_DEPTH-1:0] slot_valid;
  logic                       head_slot;
  logic                       tail_slot;
  logic [24:0]                staged_command;
  logic [1:0]                 staged_owed;
  logic                       push_last;
  logic                       push_slot;
  logic [24:0]                slot_view [BFM_QUEUE_DEPTH];
  logic [1:0]                 owed_view [BFM_QUEUE_DEPTH];
  logic [24:0]                queued [BFM_QUEUE_DEPTH];
  logic [1:0]                 queued_owed [BFM_QUEUE_DEPTH];
  logic                       queue_any;
  logic                       queue_both;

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

  logic              run_takes;
  logic              start_takes;
  logic              drive_load;
  logic [WORD_W-1:0] drive_next;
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
  assign starting = !running && queue_any && start_ready;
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
  // A step takes a drive word exactly where the command case above loads one from the head.
  // The same condition is written flat here from registers, because the drive buffer's full
  // flag, and with it the decode wait, depends on it in the same cycle.
  assign run_takes = running && phase != PHASE_WAIT
                  && (mode == BFM_DRIVE || mode == BFM_BURST
                   || (mode == BFM_SOURCE && (phase == PHASE_NEXT
                                           || (handshake && waits == 4'd0 && beats != 16'd0))));
  assign start_takes = starting && (queued[0][24:22] == BFM_DRIVE || queued[0][24:22] == BFM_SOURCE
                                 || queued[0][24:22] == BFM_BURST);
  assign pop = step_act && head_loaded && (run_takes || start_takes);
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
  // Commands stay in their slot and a head and a tail bit move over them, so a push writes
  // one slot whatever a step dequeues in the same cycle. The command is written into its slot
  // at the edge after the push, from a staging register that loads every cycle, and the engine
  // reads it from there in the meantime.
  always_comb begin
    for (int k = 0; k < BFM_QUEUE_DEPTH; k++) begin
      slot_view[k] = (push_last && push_slot == 1'(k)) ? staged_command : slot_command[k];
      owed_view[k] = (push_last && push_slot == 1'(k)) ? staged_owed : slot_owed[k];
    end
  end

  assign queued[0] = slot_view[head_slot];
  assign queued[1] = slot_view[!head_slot];
  assign queued_owed[0] = owed_view[head_slot];
  assign queued_owed[1] = owed_view[!head_slot];
  assign queue_any = |slot_valid;
  assign queue_both = &slot_valid;

  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      slot_valid <= '0;
      head_slot <= 1'b0;
      tail_slot <= 1'b0;
      push_last <= 1'b0;
    end else begin
      if (dequeue) begin
        head_slot <= !head_slot;
      end
      if (push) begin
        tail_slot <= !tail_slot;
      end
      for (int k = 0; k < BFM_QUEUE_DEPTH; k++) begin
        if (push && tail_slot == 1'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (dequeue && head_slot == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
      push_last <= push;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      slot_command[0] <= '0;
      slot_command[1] <= '0;
      slot_owed[0] <= '0;
      slot_owed[1] <= '0;
    end else begin
      for (int k = 0; k < BFM_QUEUE_DEPTH; k++) begin
        slot_command[k] <= slot_view[k];
        slot_owed[k] <= owed_view[k];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    staged_command <= command;
    staged_owed <= owed_by(command[24:22], command[15:0]);
    push_slot <= tail_slot;
  end

  assign queue_full = queue_both;
  assign idle = !queue_any && !running;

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
  assign owed_first = queue_any ? queued_owed[0] : 2'd0;
  assign owed_second = queue_both ? queued_owed[1] : 2'd0;
  assign owed_sum = 3'(owed_running) + 3'(owed_first) + 3'(owed_second);
  assign owed = owed_sum > 3'd3 ? 2'd3 : owed_sum[1:0];

  assign capturing = (running && capture_mode != CAPTURE_NONE)
                  || (queue_any && queued[0][21:20] != CAPTURE_NONE)
                  || (queue_both && queued[1][21:20] != CAPTURE_NONE);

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
