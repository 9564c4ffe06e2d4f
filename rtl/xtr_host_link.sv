// Host link control
module xtr_host_link #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         core_rst_at_host,
  // drain handshake with core_clk
  input  logic                         drain_req,
  output logic                         drain_ack,
  // ring sizes from core_clk
  input  logic                         config_req,
  input  logic [NUM_CHANNELS*10-1:0]   config_ring,
  input  logic [NUM_CHANNELS*10-1:0]   config_limit,
  output logic                         config_ack,
  output logic [NUM_CHANNELS*10-1:0]   ring_beats,
  output logic [NUM_CHANNELS*10-1:0]   limit_beats,
  // host side control
  output logic                         run,
  output logic                         run_next,
  output logic                         restart,
  output logic                         reload,
  output logic                         pointer_rst
);

  typedef enum logic [1:0] {
    HOLD   = 2'd0,
    ACK    = 2'd1,
    RELOAD = 2'd2,
    RUN    = 2'd3
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       drain_req_sync;
  logic       config_req_sync;
  logic       capture;
  logic [1:0] settle;
  logic [1:0] captures;
  logic       reload_ready;

  // synchronize the core side requests
  xtr_sync2 #(.WIDTH(1)) u_sync_drain_req (
    .clk(clk),
    .d  (drain_req),
    .q  (drain_req_sync)
  );

  xtr_sync2 #(.WIDTH(1)) u_sync_config_req (
    .clk(clk),
    .d  (config_req),
    .q  (config_req_sync)
  );

  // capture the ring sizes on each new request
  // The snapshot registers in core_clk are loaded together with the request toggle and then held
  // until this side acknowledges, so they are stable for the two synchronizer cycles before the
  // capture. The sizes change only while a channel is disabled with an empty queue, so a copy a few
  // cycles old is harmless.
  assign capture = config_req_sync != config_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
    end else if (capture) begin
      config_ack <= config_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      ring_beats <= config_ring;
      limit_beats <= config_limit;
    end
  end

  // count settling cycles and fresh captures before reload
  // The first capture after the drain may hold a snapshot taken before the core side left reset,
  // so two are needed.
  always_ff @(posedge clk) begin
    if (rst || state != RELOAD) begin
      settle <= 2'd0;
      captures <= 2'd0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (capture && captures != 2'd2) begin
        captures <= captures + 2'd1;
      end
    end
  end

  assign reload_ready = settle == 2'd3 && captures == 2'd2;

  // link state
  always_comb begin
    state_next = state;
    case (state)
      HOLD: begin
        if (drain_req_sync) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!drain_req_sync) begin
          state_next = RELOAD;
        end
      end
      RELOAD: begin
        if (reload_ready) begin
          state_next = RUN;
        end
      end
      default: begin
        if (drain_req_sync) begin
          state_next = HOLD;
        end
      end
    endcase
    if (core_rst_at_host) begin
      state_next = HOLD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HOLD;
    end else begin
      state <= state_next;
    end
  end

  // acknowledge one cycle after the pointers froze in ACK
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ack <= 1'b0;
    end else begin
      drain_ack <= state == ACK && state_next == ACK;
    end
  end

  // control outputs
  assign run = state == RUN;
  assign run_next = !rst && state_next == RUN;
  assign reload = state == RELOAD && state_next == RUN;

  // Beats taken while the link is not running never reach a queue, so every open transaction
  // becomes a drop. A drain request while running comes from a core reset too short to be seen
  // here, and is treated the same way.
  assign restart = !run_next;

  // FIFO pointers are cleared only when both domains are in reset; otherwise the drain aligns them
  assign pointer_rst = rst && core_rst_at_host;

endmodule
