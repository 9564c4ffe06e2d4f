// Register port and control registers
module xtr_regs
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                          cfg_clk,
  input  logic                          cfg_rst,
  input  logic                          core_rst_at_cfg,
  input  logic                          core_rst_cfg,
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          cfg_rst_at_core,
  // register port
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  // channel control
  output logic [NUM_CHANNELS-1:0]       enable,
  output logic [NUM_CHANNELS-1:0]       restart,
  output logic [NUM_CHANNELS*12-1:0]    qbase,
  output logic [NUM_CHANNELS*12-1:0]    rbase,
  output logic [NUM_CHANNELS*11-1:0]    qsize,
  output logic [NUM_CHANNELS*11-1:0]    rsize,
  output logic [10:0]                   max_txn,
  // channel status
  input  logic [NUM_CHANNELS-1:0]       running,
  input  logic [NUM_CHANNELS-1:0]       halted,
  input  logic [NUM_CHANNELS-1:0]       illegal,
  input  logic [NUM_CHANNELS-1:0]       stall_flag,
  input  logic [NUM_CHANNELS*8-1:0]     exec_pc,
  input  logic [NUM_CHANNELS-1:0]       underrun_event,
  input  logic [NUM_CHANNELS-1:0]       overrun_event,
  input  logic [NUM_CHANNELS*16-1:0]    q_tail_pub,
  input  logic [NUM_CHANNELS*16-1:0]    q_head_pub,
  input  logic [NUM_CHANNELS*16-1:0]    r_tail_pub,
  input  logic [NUM_CHANNELS*16-1:0]    r_head_pub,
  input  logic [NUM_CHANNELS-1:0]       queue_busy,
  input  logic [NUM_CHANNELS-1:0]       record_busy,
  // microcode window
  output logic [NUM_CHANNELS-1:0]       ucode_req,
  output logic                          ucode_write,
  output logic [7:0]                    ucode_addr,
  output logic [31:0]                   ucode_wdata,
  input  logic [NUM_CHANNELS-1:0]       ucode_ack,
  input  logic [NUM_CHANNELS*32-1:0]    ucode_rdata,
  // events
  input  logic                          drop_event,
  input  logic                          step_event,
  input  logic                          stall_event,
  // crossbar requests and responses
  input  logic [NUM_CHANNELS+1:0]       xbar_req_valid,
  input  logic [NUM_CHANNELS+1:0]       xbar_req_write,
  input  logic [(NUM_CHANNELS+2)*TAG_W-1:0] xbar_req_tag,
  input  logic [NUM_CHANNELS+1:0]       xbar_rsp_valid,
  input  logic [NUM_CHANNELS+1:0]       xbar_rsp_write,
  input  logic [(NUM_CHANNELS+2)*TAG_W-1:0] xbar_rsp_tag
);

  logic        request_level;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        done_level;
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;

  // cfg_clk handshake
  xtr_regs_port u_port (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .core_rst_at_cfg(core_rst_at_cfg),
    .core_rst_cfg   (core_rst_cfg),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .done_level     (done_level),
    .done_rdata     (command_rdata)
  );

  // crossing into core_clk
  xtr_regs_bridge u_bridge (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_rst_at_core(cfg_rst_at_core),
    .request_level  (request_level),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .done_level     (done_level),
    .command_valid  (command_valid),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .command_done   (command_done)
  );

  // core_clk registers
  xtr_regs_file #(.NUM_CHANNELS(NUM_CHANNELS)) u_file (
    .clk           (core_clk),
    .rst           (core_rst),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .command_done  (command_done),
    .command_rdata (command_rdata),
    .enable        (enable),
    .restart       (restart),
    .qbase         (qbase),
    .rbase         (rbase),
    .qsize         (qsize),
    .rsize         (rsize),
    .max_txn       (max_txn),
    .running       (running),
    .halted        (halted),
    .illegal       (illegal),
    .stall_flag    (stall_flag),
    .exec_pc       (exec_pc),
    .underrun_event(underrun_event),
    .overrun_event (overrun_event),
    .q_tail_pub    (q_tail_pub),
    .q_head_pub    (q_head_pub),
    .r_tail_pub    (r_tail_pub),
    .r_head_pub    (r_head_pub),
    .queue_busy    (queue_busy),
    .record_busy   (record_busy),
    .ucode_req     (ucode_req),
    .ucode_write   (ucode_write),
    .ucode_addr    (ucode_addr),
    .ucode_wdata   (ucode_wdata),
    .ucode_ack     (ucode_ack),
    .ucode_rdata   (ucode_rdata),
    .drop_event    (drop_event),
    .step_event    (step_event),
    .stall_event   (stall_event),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_write(xbar_req_write),
    .xbar_req_tag  (xbar_req_tag),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_write(xbar_rsp_write),
    .xbar_rsp_tag  (xbar_rsp_tag)
  );

endmodule
