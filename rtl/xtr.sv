// Sheffield-XTR transactor engine
module xtr
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  // emulator channels
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         emu_step,
  output logic                         emu_stall,
  output logic [64*NUM_CHANNELS-1:0]   emu_drive,
  input  logic [64*NUM_CHANNELS-1:0]   emu_sample,
  // host link
  input  logic                         host_clk,
  input  logic                         host_rst_n,
  input  logic                         ingress_valid,
  output logic [7:0]                   ingress_ready,
  input  logic [127:0]                 ingress_data,
  input  logic [2:0]                   ingress_chan,
  input  logic                         ingress_last,
  output logic                         egress_valid,
  input  logic                         egress_ready,
  output logic [127:0]                 egress_data,
  output logic [2:0]                   egress_chan,
  output logic                         egress_last,
  // register port
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         reg_req,
  output logic                         reg_ack,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic [31:0]                  reg_rdata,
  // test
  input  logic                         scan_en,
  input  logic                         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                  scan_out
);

  localparam int NUM_REQ = NUM_CHANNELS + 2;
  localparam int HOST_WRITE = NUM_CHANNELS;
  localparam int HOST_READ = NUM_CHANNELS + 1;

  logic                        core_rst;
  logic                        regs_core_rst;
  logic                        step_rst;
  logic                        host_core_rst;
  logic                        xbar_rst;
  logic                        host_rst;
  logic                        cfg_rst;
  logic                        host_rst_at_core;
  logic                        core_rst_at_host;
  logic                        cfg_rst_at_core;
  logic                        core_rst_at_cfg;
  logic                        core_rst_cfg;

  logic [NUM_REQ-1:0]          xbar_req_valid;
  logic [NUM_REQ-1:0]          xbar_req_write;
  logic [NUM_REQ*ADDR_W-1:0]   xbar_req_addr;
  logic [NUM_REQ*WORD_W-1:0]   xbar_req_wdata;
  logic [NUM_REQ*TAG_W-1:0]    xbar_req_tag;
  logic [NUM_REQ-1:0]          xbar_credit;
  logic [NUM_REQ-1:0]          xbar_rsp_valid;
  logic [NUM_REQ-1:0]          xbar_rsp_write;
  logic [NUM_REQ*TAG_W-1:0]    xbar_rsp_tag;
  logic [NUM_REQ*WORD_W-1:0]   xbar_rsp_rdata;

  logic [NUM_CHANNELS-1:0]     enable;
  logic [NUM_CHANNELS-1:0]     restart;
  logic [NUM_CHANNELS-1:0]     running;
  logic [NUM_CHANNELS-1:0]     halted;
  logic [NUM_CHANNELS-1:0]     illegal;
  logic [NUM_CHANNELS-1:0]     stall_flag;
  logic [NUM_CHANNELS*8-1:0]   exec_pc;
  logic [NUM_CHANNELS-1:0]     underrun_event;
  logic [NUM_CHANNELS-1:0]     overrun_event;
  logic [NUM_CHANNELS*12-1:0]  qbase;
  logic [NUM_CHANNELS*12-1:0]  rbase;
  logic [NUM_CHANNELS*11-1:0]  qsize;
  logic [NUM_CHANNELS*11-1:0]  rsize;
  logic [10:0]                 max_txn;
  logic [NUM_CHANNELS*16-1:0]  q_tail_pub;
  logic [NUM_CHANNELS*16-1:0]  q_head_pub;
  logic [NUM_CHANNELS*16-1:0]  r_tail_pub;
  logic [NUM_CHANNELS*16-1:0]  r_head_pub;
  logic [NUM_CHANNELS-1:0]     queue_busy;
  logic [NUM_CHANNELS-1:0]     record_busy;
  logic                        drop_event;

  logic [NUM_CHANNELS-1:0]     ucode_req;
  logic                        ucode_write;
  logic [7:0]                  ucode_addr;
  logic [31:0]                 ucode_wdata;
  logic [NUM_CHANNELS-1:0]     ucode_ack;
  logic [NUM_CHANNELS*32-1:0]  ucode_rdata;

  logic [NUM_CHANNELS-1:0]     step;
  logic                        step_event;
  logic                        stall_event;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  xtr_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (scan_mode),
    .core_rst        (core_rst),
    .host_rst        (host_rst),
    .cfg_rst         (cfg_rst),
    .host_rst_at_core(host_rst_at_core),
    .core_rst_at_host(core_rst_at_host),
    .cfg_rst_at_core (cfg_rst_at_core),
    .core_rst_at_cfg (core_rst_at_cfg),
    .core_rst_cfg    (core_rst_cfg)
  );

  // One registered copy of core_rst per unit keeps the reset nets local. Every unit leaves
  // reset one edge after the synchronizer, at the same edge as every other unit.
  xtr_reset_copy u_regs_reset (
    .clk   (core_clk),
    .rst_in(core_rst),
    .rst   (regs_core_rst)
  );

  xtr_reset_copy u_step_reset (
    .clk   (core_clk),
    .rst_in(core_rst),
    .rst   (step_rst)
  );

  xtr_reset_copy u_host_reset (
    .clk   (core_clk),
    .rst_in(core_rst),
    .rst   (host_core_rst)
  );

  xtr_reset_copy u_xbar_reset (
    .clk   (core_clk),
    .rst_in(core_rst),
    .rst   (xbar_rst)
  );

  // register port and control
  xtr_regs #(.NUM_CHANNELS(NUM_CHANNELS)) u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_rst_at_cfg(core_rst_at_cfg),
    .core_rst_cfg   (core_rst_cfg),
    .core_clk       (core_clk),
    .core_rst       (regs_core_rst),
    .cfg_rst_at_core(cfg_rst_at_core),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .enable         (enable),
    .restart        (restart),
    .qbase          (qbase),
    .rbase          (rbase),
    .qsize          (qsize),
    .rsize          (rsize),
    .max_txn        (max_txn),
    .running        (running),
    .halted         (halted),
    .illegal        (illegal),
    .stall_flag     (stall_flag),
    .exec_pc        (exec_pc),
    .underrun_event (underrun_event),
    .overrun_event  (overrun_event),
    .q_tail_pub     (q_tail_pub),
    .q_head_pub     (q_head_pub),
    .r_tail_pub     (r_tail_pub),
    .r_head_pub     (r_head_pub),
    .queue_busy     (queue_busy),
    .record_busy    (record_busy),
    .ucode_req      (ucode_req),
    .ucode_write    (ucode_write),
    .ucode_addr     (ucode_addr),
    .ucode_wdata    (ucode_wdata),
    .ucode_ack      (ucode_ack),
    .ucode_rdata    (ucode_rdata),
    .drop_event     (drop_event),
    .step_event     (step_event),
    .stall_event    (stall_event),
    .xbar_req_valid (xbar_req_valid),
    .xbar_req_write (xbar_req_write),
    .xbar_req_tag   (xbar_req_tag),
    .xbar_rsp_valid (xbar_rsp_valid),
    .xbar_rsp_write (xbar_rsp_write),
    .xbar_rsp_tag   (xbar_rsp_tag)
  );

  // step and stall
  xtr_step_stall #(.NUM_CHANNELS(NUM_CHANNELS)) u_step_stall (
    .clk        (core_clk),
    .rst        (step_rst),
    .emu_step   (emu_step),
    .emu_stall  (emu_stall),
    .step       (step),
    .stall_flag (stall_flag),
    .step_event (step_event),
    .stall_event(stall_event)
  );

  // channels
  // Each channel registers its own copies of core_rst, one for each of its parts.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    xtr_chan #(.CHANNEL(c)) u_chan (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .enable        (enable[c]),
      .restart       (restart[c]),
      .running       (running[c]),
      .halted        (halted[c]),
      .illegal       (illegal[c]),
      .stall_flag    (stall_flag[c]),
      .exec_pc       (exec_pc[c*8 +: 8]),
      .underrun_event(underrun_event[c]),
      .overrun_event (overrun_event[c]),
      .qbase         (qbase[c*12 +: 12]),
      .rbase         (rbase[c*12 +: 12]),
      .qsize         (qsize[c*11 +: 11]),
      .rsize         (rsize[c*11 +: 11]),
      .q_tail_pub    (q_tail_pub[c*16 +: 16]),
      .q_head_pub    (q_head_pub[c*16 +: 16]),
      .r_tail_pub    (r_tail_pub[c*16 +: 16]),
      .r_head_pub    (r_head_pub[c*16 +: 16]),
      .record_busy   (record_busy[c]),
      /* verilator lint_off PINCONNECTEMPTY */
      .q_read_pos    (),
      /* verilator lint_on PINCONNECTEMPTY */
      .ucode_req     (ucode_req[c]),
      .ucode_write   (ucode_write),
      .ucode_addr    (ucode_addr),
      .ucode_wdata   (ucode_wdata),
      .ucode_ack     (ucode_ack[c]),
      .ucode_rdata   (ucode_rdata[c*32 +: 32]),
      .step          (step[c]),
      .drive         (emu_drive[c*64 +: 64]),
      .sample        (emu_sample[c*64 +: 64]),
      .xbar_req_valid(xbar_req_valid[c]),
      .xbar_req_write(xbar_req_write[c]),
      .xbar_req_addr (xbar_req_addr[c*ADDR_W +: ADDR_W]),
      .xbar_req_wdata(xbar_req_wdata[c*WORD_W +: WORD_W]),
      .xbar_req_tag  (xbar_req_tag[c*TAG_W +: TAG_W]),
      .xbar_credit   (xbar_credit[c]),
      .xbar_rsp_valid(xbar_rsp_valid[c]),
      .xbar_rsp_write(xbar_rsp_write[c]),
      .xbar_rsp_tag  (xbar_rsp_tag[c*TAG_W +: TAG_W]),
      .xbar_rsp_rdata(xbar_rsp_rdata[c*WORD_W +: WORD_W])
    );
  end

  // host ingress and egress
  xtr_host #(.NUM_CHANNELS(NUM_CHANNELS)) u_host (
    .host_clk          (host_clk),
    .host_rst          (host_rst),
    .core_rst_at_host  (core_rst_at_host),
    .core_clk          (core_clk),
    .core_rst          (host_core_rst),
    .host_rst_at_core  (host_rst_at_core),
    .ingress_valid     (ingress_valid),
    .ingress_ready     (ingress_ready),
    .ingress_data      (ingress_data),
    .ingress_chan      (ingress_chan),
    .ingress_last      (ingress_last),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_data       (egress_data),
    .egress_chan       (egress_chan),
    .egress_last       (egress_last),
    .qbase             (qbase),
    .rbase             (rbase),
    .qsize             (qsize),
    .rsize             (rsize),
    .max_txn           (max_txn),
    .q_tail_pub        (q_tail_pub),
    .q_head_pub        (q_head_pub),
    .r_tail_pub        (r_tail_pub),
    .r_head_pub        (r_head_pub),
    .queue_busy        (queue_busy),
    .drop_event        (drop_event),
    .wr_xbar_req_valid (xbar_req_valid[HOST_WRITE]),
    .wr_xbar_req_write (xbar_req_write[HOST_WRITE]),
    .wr_xbar_req_addr  (xbar_req_addr[HOST_WRITE*ADDR_W +: ADDR_W]),
    .wr_xbar_req_wdata (xbar_req_wdata[HOST_WRITE*WORD_W +: WORD_W]),
    .wr_xbar_req_tag   (xbar_req_tag[HOST_WRITE*TAG_W +: TAG_W]),
    .wr_xbar_credit    (xbar_credit[HOST_WRITE]),
    .wr_xbar_rsp_valid (xbar_rsp_valid[HOST_WRITE]),
    .wr_xbar_rsp_write (xbar_rsp_write[HOST_WRITE]),
    .wr_xbar_rsp_tag   (xbar_rsp_tag[HOST_WRITE*TAG_W +: TAG_W]),
    .wr_xbar_rsp_rdata (xbar_rsp_rdata[HOST_WRITE*WORD_W +: WORD_W]),
    .rd_xbar_req_valid (xbar_req_valid[HOST_READ]),
    .rd_xbar_req_write (xbar_req_write[HOST_READ]),
    .rd_xbar_req_addr  (xbar_req_addr[HOST_READ*ADDR_W +: ADDR_W]),
    .rd_xbar_req_wdata (xbar_req_wdata[HOST_READ*WORD_W +: WORD_W]),
    .rd_xbar_req_tag   (xbar_req_tag[HOST_READ*TAG_W +: TAG_W]),
    .rd_xbar_credit    (xbar_credit[HOST_READ]),
    .rd_xbar_rsp_valid (xbar_rsp_valid[HOST_READ]),
    .rd_xbar_rsp_write (xbar_rsp_write[HOST_READ]),
    .rd_xbar_rsp_tag   (xbar_rsp_tag[HOST_READ*TAG_W +: TAG_W]),
    .rd_xbar_rsp_rdata (xbar_rsp_rdata[HOST_READ*WORD_W +: WORD_W])
  );

  // crossbar and banks
  xtr_xbar #(.NUM_CHANNELS(NUM_CHANNELS)) u_xbar (
    .clk       (core_clk),
    .rst       (xbar_rst),
    .req_valid (xbar_req_valid),
    .req_write (xbar_req_write),
    .req_addr  (xbar_req_addr),
    .req_wdata (xbar_req_wdata),
    .req_tag   (xbar_req_tag),
    .req_credit(xbar_credit),
    .rsp_valid (xbar_rsp_valid),
    .rsp_write (xbar_rsp_write),
    .rsp_tag   (xbar_rsp_tag),
    .rsp_rdata (xbar_rsp_rdata)
  );

endmodule
