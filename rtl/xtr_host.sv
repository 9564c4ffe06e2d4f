// Host ingress and egress
module xtr_host
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                          host_clk,
  input  logic                          host_rst,
  input  logic                          core_rst_at_host,
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          host_rst_at_core,
  // ingress port
  input  logic                          ingress_valid,
  output logic [INGRESS_PORTS-1:0]      ingress_ready,
  input  logic [BEAT_W-1:0]             ingress_data,
  input  logic [CHAN_ID_W-1:0]          ingress_chan,
  input  logic                          ingress_last,
  // egress port
  output logic                          egress_valid,
  input  logic                          egress_ready,
  output logic [BEAT_W-1:0]             egress_data,
  output logic [CHAN_ID_W-1:0]          egress_chan,
  output logic                          egress_last,
  // ring configuration
  input  logic [NUM_CHANNELS*12-1:0]    qbase,
  input  logic [NUM_CHANNELS*12-1:0]    rbase,
  input  logic [NUM_CHANNELS*11-1:0]    qsize,
  input  logic [NUM_CHANNELS*11-1:0]    rsize,
  input  logic [10:0]                   max_txn,
  // ring pointers
  output logic [NUM_CHANNELS*16-1:0]    q_tail_pub,
  // the credits need only the beat count modulo 1024
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_CHANNELS*16-1:0]    q_head_pub,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_CHANNELS*16-1:0]    r_tail_pub,
  output logic [NUM_CHANNELS*16-1:0]    r_head_pub,
  output logic                          drop_event,
  output logic [NUM_CHANNELS-1:0]       queue_busy,
  // crossbar requester N, host write
  output logic                          wr_xbar_req_valid,
  output logic                          wr_xbar_req_write,
  output logic [ADDR_W-1:0]             wr_xbar_req_addr,
  output logic [WORD_W-1:0]             wr_xbar_req_wdata,
  output logic [TAG_W-1:0]              wr_xbar_req_tag,
  input  logic                          wr_xbar_credit,
  input  logic                          wr_xbar_rsp_valid,
  input  logic                          wr_xbar_rsp_write,
  input  logic [TAG_W-1:0]              wr_xbar_rsp_tag,
  input  logic [WORD_W-1:0]             wr_xbar_rsp_rdata,
  // crossbar requester N+1, host read
  output logic                          rd_xbar_req_valid,
  output logic                          rd_xbar_req_write,
  output logic [ADDR_W-1:0]             rd_xbar_req_addr,
  output logic [WORD_W-1:0]             rd_xbar_req_wdata,
  output logic [TAG_W-1:0]              rd_xbar_req_tag,
  input  logic                          rd_xbar_credit,
  input  logic                          rd_xbar_rsp_valid,
  input  logic                          rd_xbar_rsp_write,
  input  logic [TAG_W-1:0]              rd_xbar_rsp_tag,
  input  logic [WORD_W-1:0]             rd_xbar_rsp_rdata
);

  localparam int INGRESS_ENTRY_W = BEAT_W + CHAN_ID_W + 2;
  localparam int EGRESS_ENTRY_W = BEAT_W + CHAN_ID_W + 1;

  // host_clk control
  logic                              run;
  logic                              run_next;
  logic                              restart;
  logic                              reload;
  logic                              pointer_rst;
  logic                              drain_ack;
  logic                              config_ack;
  logic [NUM_CHANNELS*10-1:0]        ring_beats;
  logic [NUM_CHANNELS*10-1:0]        limit_beats;

  // core_clk control
  logic                              drain_req;
  logic                              running;
  logic                              align;
  logic                              core_drain;
  logic                              write_idle;
  logic                              read_idle;
  logic                              config_req;
  logic [NUM_CHANNELS*10-1:0]        config_ring;
  logic [NUM_CHANNELS*10-1:0]        config_limit;

  // crossings
  logic [8*INGRESS_ENTRY_W-1:0]      ingress_storage;
  logic [3:0]                        ingress_wptr_gray;
  logic [3:0]                        ingress_rptr_gray;
  logic [16*EGRESS_ENTRY_W-1:0]      egress_storage;
  logic [4:0]                        egress_wptr_gray;
  logic [4:0]                        egress_fetch_gray;
  logic [4:0]                        egress_sent_gray;
  logic [NUM_CHANNELS*10-1:0]        q_head_gray;
  logic [NUM_CHANNELS*10-1:0]        q_tail_gray;
  logic [NUM_CHANNELS-1:0]           ingress_busy;

  // Register the host reset before the host side uses it. The reset asserts asynchronously, and
  // the pointers that core_clk reads are not cleared by it, so a next state that it reached could
  // capture a mix of old and new bits.
  logic host_side_rst;

  xtr_reset_copy u_host_side_reset (
    .clk   (host_clk),
    .rst_in(host_rst),
    .rst   (host_side_rst)
  );

  // host side
  xtr_host_link #(.NUM_CHANNELS(NUM_CHANNELS)) u_link (
    .clk             (host_clk),
    .rst             (host_side_rst),
    .core_rst_at_host(core_rst_at_host),
    .drain_req       (drain_req),
    .drain_ack       (drain_ack),
    .config_req      (config_req),
    .config_ring     (config_ring),
    .config_limit    (config_limit),
    .config_ack      (config_ack),
    .ring_beats      (ring_beats),
    .limit_beats     (limit_beats),
    .run             (run),
    .run_next        (run_next),
    .restart         (restart),
    .reload          (reload),
    .pointer_rst     (pointer_rst)
  );

  xtr_host_ingress #(.NUM_CHANNELS(NUM_CHANNELS)) u_ingress (
    .clk              (host_clk),
    .rst              (host_side_rst),
    .pointer_rst      (pointer_rst),
    .run              (run),
    .run_next         (run_next),
    .restart          (restart),
    .reload           (reload),
    .ring_beats       (ring_beats),
    .limit_beats      (limit_beats),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_chan     (ingress_chan),
    .ingress_last     (ingress_last),
    .q_head_gray      (q_head_gray),
    .q_tail_gray      (q_tail_gray),
    .ingress_storage  (ingress_storage),
    .ingress_wptr_gray(ingress_wptr_gray),
    .ingress_rptr_gray(ingress_rptr_gray),
    .queue_busy       (ingress_busy)
  );

  xtr_host_egress u_egress (
    .clk              (host_clk),
    .rst              (host_side_rst),
    .pointer_rst      (pointer_rst),
    .run              (run),
    .run_next         (run_next),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_data      (egress_data),
    .egress_chan      (egress_chan),
    .egress_last      (egress_last),
    .egress_storage   (egress_storage),
    .egress_wptr_gray (egress_wptr_gray),
    .egress_fetch_gray(egress_fetch_gray),
    .egress_sent_gray (egress_sent_gray)
  );

  // core side
  xtr_host_drain u_drain (
    .clk             (core_clk),
    .rst             (core_rst),
    .host_rst_at_core(host_rst_at_core),
    .drain_ack       (drain_ack),
    .write_idle      (write_idle),
    .read_idle       (read_idle),
    .drain_req       (drain_req),
    .running         (running),
    .align           (align),
    .core_drain      (core_drain)
  );

  xtr_host_config #(.NUM_CHANNELS(NUM_CHANNELS)) u_config (
    .clk         (core_clk),
    .rst         (core_rst),
    .qsize       (qsize),
    .max_txn     (max_txn),
    .config_ack  (config_ack),
    .config_req  (config_req),
    .config_ring (config_ring),
    .config_limit(config_limit)
  );

  // published queue pointers as Gray beat counts for the credits
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_pointer
    xtr_host_gray_step #(.WIDTH(10)) u_q_head_gray (
      .clk   (core_clk),
      .run   (running),
      .load  (align),
      .target(q_head_pub[c*POS_W+1 +: 10]),
      .gray  (q_head_gray[c*10 +: 10])
    );

    xtr_host_gray_step #(.WIDTH(10)) u_q_tail_gray (
      .clk   (core_clk),
      .run   (running),
      .load  (align),
      .target(q_tail_pub[c*POS_W+1 +: 10]),
      .gray  (q_tail_gray[c*10 +: 10])
    );
  end

  xtr_host_write #(.NUM_CHANNELS(NUM_CHANNELS)) u_write (
    .clk              (core_clk),
    .rst              (core_rst),
    .running          (running),
    .align            (align),
    .ingress_storage  (ingress_storage),
    .ingress_wptr_gray(ingress_wptr_gray),
    .ingress_rptr_gray(ingress_rptr_gray),
    .qbase            (qbase),
    .qsize            (qsize),
    .q_tail_pub       (q_tail_pub),
    .drop_event       (drop_event),
    .idle             (write_idle),
    .ingress_busy     (ingress_busy),
    .queue_busy       (queue_busy),
    .xbar_req_valid   (wr_xbar_req_valid),
    .xbar_req_write   (wr_xbar_req_write),
    .xbar_req_addr    (wr_xbar_req_addr),
    .xbar_req_wdata   (wr_xbar_req_wdata),
    .xbar_req_tag     (wr_xbar_req_tag),
    .xbar_credit      (wr_xbar_credit),
    .xbar_rsp_valid   (wr_xbar_rsp_valid),
    .xbar_rsp_write   (wr_xbar_rsp_write),
    .xbar_rsp_tag     (wr_xbar_rsp_tag),
    .xbar_rsp_rdata   (wr_xbar_rsp_rdata)
  );

  xtr_host_read #(.NUM_CHANNELS(NUM_CHANNELS)) u_read (
    .clk              (core_clk),
    .rst              (core_rst),
    .running          (running),
    .align            (align),
    .core_drain       (core_drain),
    .rbase            (rbase),
    .rsize            (rsize),
    .r_tail_pub       (r_tail_pub),
    .r_head_pub       (r_head_pub),
    .idle             (read_idle),
    .egress_storage   (egress_storage),
    .egress_wptr_gray (egress_wptr_gray),
    .egress_fetch_gray(egress_fetch_gray),
    .egress_sent_gray (egress_sent_gray),
    .xbar_req_valid   (rd_xbar_req_valid),
    .xbar_req_write   (rd_xbar_req_write),
    .xbar_req_addr    (rd_xbar_req_addr),
    .xbar_req_wdata   (rd_xbar_req_wdata),
    .xbar_req_tag     (rd_xbar_req_tag),
    .xbar_credit      (rd_xbar_credit),
    .xbar_rsp_valid   (rd_xbar_rsp_valid),
    .xbar_rsp_write   (rd_xbar_rsp_write),
    .xbar_rsp_tag     (rd_xbar_rsp_tag),
    .xbar_rsp_rdata   (rd_xbar_rsp_rdata)
  );

endmodule
