// Emulator channel
module xtr_chan
  import xtr_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             scan_mode,

  // control
  input  logic             enable,
  input  logic             restart,
  output logic             running,
  output logic             halted,
  output logic             illegal,
  output logic             stall_flag,
  output logic [7:0]       exec_pc,
  output logic             underrun_event,
  output logic             overrun_event,
  input  logic [11:0]      qbase,
  input  logic [11:0]      rbase,
  input  logic [10:0]      qsize,
  input  logic [10:0]      rsize,
  input  logic [15:0]      q_tail_pub,
  output logic [15:0]      q_head_pub,
  output logic [15:0]      r_tail_pub,
  output logic             record_busy,
  input  logic [15:0]      r_head_pub,
  output logic [15:0]      q_read_pos,

  // microcode window
  input  logic             ucode_req,
  input  logic             ucode_write,
  input  logic [7:0]       ucode_addr,
  input  logic [31:0]      ucode_wdata,
  output logic             ucode_ack,
  output logic [31:0]      ucode_rdata,

  // step and pins
  input  logic             step,
  output logic [63:0]      drive,
  input  logic [63:0]      sample,

  // crossbar
  output logic             xbar_req_valid,
  output logic             xbar_req_write,
  output logic [11:0]      xbar_req_addr,
  output logic [63:0]      xbar_req_wdata,
  output logic [TAG_W-1:0] xbar_req_tag,
  input  logic             xbar_credit,
  input  logic             xbar_rsp_valid,
  input  logic             xbar_rsp_write,
  input  logic [TAG_W-1:0] xbar_rsp_tag,
  input  logic [63:0]      xbar_rsp_rdata
);

  logic gated_clk;
  logic gate_enable;
  logic clear;
  logic issue_enable;
  logic fetch_enable;
  logic advance;
  logic pipe_empty;

  // microcode SRAM
  logic              window_cycle;
  logic              ram_enable;
  logic              ram_write;
  logic [PC_W-1:0]   ram_addr;
  logic [31:0]       ram_wdata;
  logic [31:0]       ram_rdata;
  logic [PC_W-1:0]   fetch_addr;
  logic              fetch_read;

  // decode stage
  logic              d_valid;
  logic [PC_W-1:0]   d_pc;
  logic [31:0]       d_instr;
  logic              d_loop_hit;
  logic [1:0]        d_loop_counter;
  logic              d_retire;
  logic              loop_issue;
  logic [PC_W-1:0]   loop_end;
  logic [LOOP_W-1:0] loop_count;
  logic              halt_issue;
  logic              illegal_issue;

  // data registers
  logic [NUM_DATA_REGS*WORD_W-1:0] rf_data;
  logic [NUM_DATA_REGS*2-1:0]      rf_count;
  logic [NUM_DATA_REGS*3-1:0]      rf_seq;
  logic              load_issue;
  logic [1:0]        load_reg;

  // execute stage
  logic                     e_valid;
  logic [WORD_W-1:0]        e_a;
  logic [WORD_W-1:0]        e_b;
  logic [5:0]               e_shift;
  logic [2:0]               e_func;
  logic [1:0]               e_rd;
  logic                     e_alu;
  logic                     e_branch;
  logic [2:0]               e_cond;
  logic [PC_W-1:0]          e_target;
  logic                     e_loop_hit;
  logic [1:0]               e_loop_counter;
  logic                     e_loop_set;
  logic [1:0]               e_loop_set_counter;
  logic                     e_drv;
  logic                     e_idle;
  logic                     e_req;
  logic                     e_write;
  logic                     e_lda;
  logic [TAG_W-1:0]         e_tag;
  logic [5:0]               e_dest;
  logic [1:0]               e_base_sel;
  logic [ADDR_W-1:0]        e_offset;
  logic                     e_forward;
  logic [WORD_W-1:0]        e_result;
  logic                     flush;
  logic [PC_W-1:0]          flush_target;
  logic                     flush_step;
  logic [1:0]               flush_step_counter;
  logic                     commit_step;
  logic [1:0]               commit_step_counter;
  logic                     commit_set;
  logic [1:0]               commit_set_counter;
  logic [LOOP_W-1:0]        commit_set_count;
  logic                     drv_write;
  logic [DRIVE_INDEX_W-1:0] drv_index;
  logic [WORD_W-1:0]        drv_data;
  logic                     idle_write;

  // memory and writeback stages
  logic              m_valid;
  logic              m_alu;
  logic [1:0]        m_rd;
  logic [WORD_W-1:0] m_data;
  logic              m_req;
  logic              m_write;
  logic              m_lda;
  logic [ADDR_W-1:0] m_addr;
  logic [TAG_W-1:0]  m_tag;
  logic [5:0]        m_dest;
  logic              m_forward;
  logic              w_valid;
  logic [1:0]        w_rd;
  logic [WORD_W-1:0] w_data;

  // crossbar port
  logic              issue_valid;
  logic              issue_ready;
  logic              issue_write;
  logic [ADDR_W-1:0] issue_addr;
  logic [WORD_W-1:0] issue_wdata;
  logic [TAG_W-1:0]  issue_tag;
  logic              issued;
  logic              resp_valid;
  logic              resp_write;
  logic [TAG_W-1:0]  resp_tag;
  logic [WORD_W-1:0] resp_rdata;

  // loads
  logic [POS_W-1:0]         queue_claim_pos;
  logic                     queue_ready;
  logic                     queue_room;
  logic                     queue_claim;
  logic                     retire_pending;
  logic                     slot_free;
  logic [2:0]               slot;
  logic                     reg_return;
  logic [1:0]               reg_return_index;
  logic [2:0]               reg_return_seq;
  logic                     drive_fill;
  logic [DRIVE_INDEX_W-1:0] drive_fill_index;
  logic [WORD_W-1:0]        return_data;
  logic                     write_ack;
  logic                     write_ack_parity;

  // drive and sample buffers
  logic                     drive_alloc;
  logic [DRIVE_INDEX_W-1:0] drive_alloc_index;
  logic                     drive_full;
  logic                     drive_pop;
  logic                     head_loaded;
  logic [WORD_W-1:0]        head_data;
  logic [1:0]               loaded_run;
  logic                     sample_push;
  logic [WORD_W-1:0]        sample_push_data;
  logic                     sample_pop;
  logic                     sample_empty;
  logic                     sample_full;
  logic                     sample_short;
  logic [WORD_W-1:0]        sample_head;

  // records
  logic              rec_store;
  logic              rec_pad;
  logic              rec_header;
  logic [9:0]        rec_words;
  logic [9:0]        rec_offset;
  logic [9:0]        rec_start_offset;
  logic [7:0]        rec_seq;
  logic              rec_padded;
  logic              rec_at_limit;
  logic              rec_blocked;
  logic              publish_pending;
  logic              record_open;

  // BFM commands
  logic              bfm_push;
  logic [24:0]       bfm_command;
  logic              bfm_full;
  logic              bfm_idle;

  // clock gate on the sequencer and BFM
  xtr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Give each part its own registered copy of the reset, so that no reset net spans the
  // channel. The top feeds the synchronizer's output, so every part leaves reset one edge after
  // it, as the other units do.
  logic [12:0] part_rst;

  for (genvar part = 0; part < 13; part++) begin : g_reset
    xtr_reset_copy u_copy (
      .clk   (clk),
      .rst_in(rst),
      .rst   (part_rst[part])
    );
  end

  xtr_chan_control u_control (
    .gated_clk      (gated_clk),
    .rst            (part_rst[0]),
    .scan_mode      (scan_mode),
    .enable         (enable),
    .restart        (restart),
    .halt_issue     (halt_issue),
    .illegal_issue  (illegal_issue),
    .pipe_empty     (pipe_empty),
    .issued         (issued),
    .resp_valid     (resp_valid),
    .retire_pending (retire_pending),
    .publish_pending(publish_pending),
    .clear          (clear),
    .issue_enable   (issue_enable),
    .fetch_enable   (fetch_enable),
    .gate_enable    (gate_enable),
    .running        (running),
    .halted         (halted),
    .illegal        (illegal)
  );

  assign pipe_empty = !e_valid && !m_valid && !w_valid;

  // microcode SRAM and its window, on the ungated clock
  xtr_chan_window u_window (
    .clk         (clk),
    .rst         (part_rst[1]),
    .ucode_req   (ucode_req),
    .ucode_write (ucode_write),
    .ucode_addr  (ucode_addr),
    .ucode_wdata (ucode_wdata),
    .ucode_ack   (ucode_ack),
    .ucode_rdata (ucode_rdata),
    .fetch_addr  (fetch_addr),
    .fetch_read  (fetch_read),
    .window_cycle(window_cycle),
    .ram_enable  (ram_enable),
    .ram_write   (ram_write),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata)
  );

  xtr_ucode_ram u_ucode (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  xtr_chan_fetch u_fetch (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst                (part_rst[2]),
    .clear              (clear),
    .fetch_enable       (fetch_enable),
    .window_cycle       (window_cycle),
    .d_valid            (d_valid),
    .d_pc               (d_pc),
    .d_instr            (d_instr),
    .d_loop_hit         (d_loop_hit),
    .d_loop_counter     (d_loop_counter),
    .d_retire           (d_retire),
    .loop_issue         (loop_issue),
    .loop_end           (loop_end),
    .loop_count         (loop_count),
    .flush              (flush),
    .flush_target       (flush_target),
    .flush_step         (flush_step),
    .flush_step_counter (flush_step_counter),
    .commit_step        (commit_step),
    .commit_step_counter(commit_step_counter),
    .commit_set         (commit_set),
    .commit_set_counter (commit_set_counter),
    .commit_set_count   (commit_set_count),
    .fetch_addr         (fetch_addr),
    .fetch_read         (fetch_read),
    .ram_rdata          (ram_rdata)
  );

  xtr_chan_decode #(
    .CHANNEL(CHANNEL)
  ) u_decode (
    .gated_clk         (gated_clk),
    .rst               (part_rst[3]),
    .issue_enable      (issue_enable),
    .advance           (advance),
    .flush             (flush),
    .d_valid           (d_valid),
    .d_pc              (d_pc),
    .d_instr           (d_instr),
    .d_loop_hit        (d_loop_hit),
    .d_loop_counter    (d_loop_counter),
    .d_retire          (d_retire),
    .loop_issue        (loop_issue),
    .loop_end          (loop_end),
    .loop_count        (loop_count),
    .halt_issue        (halt_issue),
    .illegal_issue     (illegal_issue),
    .rf_data           (rf_data),
    .rf_count          (rf_count),
    .rf_seq            (rf_seq),
    .load_issue        (load_issue),
    .load_reg          (load_reg),
    .e_forward         (e_forward),
    .e_result          (e_result),
    .m_forward         (m_forward),
    .m_rd              (m_rd),
    .m_data            (m_data),
    .w_valid           (w_valid),
    .w_rd              (w_rd),
    .w_data            (w_data),
    .queue_ready       (queue_ready),
    .queue_room        (queue_room),
    .queue_claim_pos   (queue_claim_pos[9:0]),
    .queue_claim       (queue_claim),
    .drive_full        (drive_full),
    .drive_alloc_index (drive_alloc_index),
    .drive_alloc       (drive_alloc),
    .sample_empty      (sample_empty),
    .sample_head       (sample_head),
    .sample_pop        (sample_pop),
    .rec_at_limit      (rec_at_limit),
    .rec_blocked       (rec_blocked),
    .rec_words         (rec_words),
    .rec_pos           (rec_offset),
    .rec_start         (rec_start_offset),
    .rec_seq           (rec_seq),
    .rec_padded        (rec_padded),
    .rec_store         (rec_store),
    .rec_pad           (rec_pad),
    .rec_header        (rec_header),
    .bfm_full          (bfm_full),
    .bfm_idle          (bfm_idle),
    .bfm_push          (bfm_push),
    .bfm_command       (bfm_command),
    .qsize             (qsize),
    .rsize             (rsize),
    .e_valid           (e_valid),
    .e_pc              (exec_pc),
    .e_a               (e_a),
    .e_b               (e_b),
    .e_shift           (e_shift),
    .e_func            (e_func),
    .e_rd              (e_rd),
    .e_alu             (e_alu),
    .e_branch          (e_branch),
    .e_cond            (e_cond),
    .e_target          (e_target),
    .e_loop_hit        (e_loop_hit),
    .e_loop_counter    (e_loop_counter),
    .e_loop_set        (e_loop_set),
    .e_loop_set_counter(e_loop_set_counter),
    .e_drv             (e_drv),
    .e_idle            (e_idle),
    .e_req             (e_req),
    .e_write           (e_write),
    .e_lda             (e_lda),
    .e_tag             (e_tag),
    .e_dest            (e_dest),
    .e_base_sel        (e_base_sel),
    .e_offset          (e_offset)
  );

  xtr_chan_regfile u_regfile (
    .gated_clk   (gated_clk),
    .rst         (part_rst[4]),
    .clear       (clear),
    .load_issue  (load_issue),
    .load_reg    (load_reg),
    .return_valid(reg_return),
    .return_reg  (reg_return_index),
    .return_seq  (reg_return_seq),
    .return_data (return_data),
    .w_valid     (w_valid),
    .w_rd        (w_rd),
    .w_data      (w_data),
    .rf_data     (rf_data),
    .rf_count    (rf_count),
    .rf_seq      (rf_seq)
  );

  xtr_chan_execute u_execute (
    .gated_clk          (gated_clk),
    .rst                (part_rst[5]),
    .advance            (advance),
    .e_valid            (e_valid),
    .e_a                (e_a),
    .e_b                (e_b),
    .e_shift            (e_shift),
    .e_func             (e_func),
    .e_rd               (e_rd),
    .e_alu              (e_alu),
    .e_branch           (e_branch),
    .e_cond             (e_cond),
    .e_target           (e_target),
    .e_loop_hit         (e_loop_hit),
    .e_loop_counter     (e_loop_counter),
    .e_loop_set         (e_loop_set),
    .e_loop_set_counter (e_loop_set_counter),
    .e_drv              (e_drv),
    .e_idle             (e_idle),
    .e_req              (e_req),
    .e_write            (e_write),
    .e_lda              (e_lda),
    .e_tag              (e_tag),
    .e_dest             (e_dest),
    .e_base_sel         (e_base_sel),
    .e_offset           (e_offset),
    .qbase              (qbase),
    .rbase              (rbase),
    .queue_ready        (queue_ready),
    .e_forward          (e_forward),
    .e_result           (e_result),
    .flush              (flush),
    .flush_target       (flush_target),
    .flush_step         (flush_step),
    .flush_step_counter (flush_step_counter),
    .commit_step        (commit_step),
    .commit_step_counter(commit_step_counter),
    .commit_set         (commit_set),
    .commit_set_counter (commit_set_counter),
    .commit_set_count   (commit_set_count),
    .drv_write          (drv_write),
    .drv_index          (drv_index),
    .drv_data           (drv_data),
    .idle_write         (idle_write),
    .m_valid            (m_valid),
    .m_alu              (m_alu),
    .m_rd               (m_rd),
    .m_data             (m_data),
    .m_req              (m_req),
    .m_write            (m_write),
    .m_lda              (m_lda),
    .m_addr             (m_addr),
    .m_tag              (m_tag),
    .m_dest             (m_dest)
  );

  xtr_chan_memory u_memory (
    .gated_clk  (gated_clk),
    .rst        (part_rst[6]),
    .run        (enable),
    .m_valid    (m_valid),
    .m_alu      (m_alu),
    .m_rd       (m_rd),
    .m_data     (m_data),
    .m_req      (m_req),
    .m_write    (m_write),
    .m_lda      (m_lda),
    .m_addr     (m_addr),
    .m_tag      (m_tag),
    .slot_free  (slot_free),
    .slot       (slot),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_write(issue_write),
    .issue_addr (issue_addr),
    .issue_wdata(issue_wdata),
    .issue_tag  (issue_tag),
    .issued     (issued),
    .advance    (advance),
    .m_forward  (m_forward),
    .w_valid    (w_valid),
    .w_rd       (w_rd),
    .w_data     (w_data)
  );

  // Returns go straight into their destinations (drive buffer, data registers, read tables,
  // record counts), which act as the E6 registers. The port's response register would cost the
  // drive buffer a cycle that it does not have at the minimum step spacing.
  assign resp_valid = xbar_rsp_valid;
  assign resp_write = xbar_rsp_write;
  assign resp_tag = xbar_rsp_tag;
  assign resp_rdata = xbar_rsp_rdata;

  // crossbar requester port, on the ungated clock
  xtr_xbar_port #(
    .TAG_W  (TAG_W),
    .CREDITS(XBAR_CREDITS)
  ) u_xbar_port (
    .clk           (clk),
    .rst           (part_rst[7]),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_write   (issue_write),
    .issue_addr    (issue_addr),
    .issue_wdata   (issue_wdata),
    .issue_tag     (issue_tag),
    .resp_valid    (),
    .resp_write    (),
    .resp_tag      (),
    .resp_rdata    (),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_write(xbar_req_write),
    .xbar_req_addr (xbar_req_addr),
    .xbar_req_wdata(xbar_req_wdata),
    .xbar_req_tag  (xbar_req_tag),
    .xbar_credit   (xbar_credit),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_write(xbar_rsp_write),
    .xbar_rsp_tag  (xbar_rsp_tag),
    .xbar_rsp_rdata(xbar_rsp_rdata)
  );

  xtr_chan_loads u_loads (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst             (part_rst[8]),
    .clear           (clear),
    .queue_claim     (queue_claim),
    .q_tail_pub      (q_tail_pub),
    .queue_claim_pos (queue_claim_pos),
    .queue_ready     (queue_ready),
    .queue_room      (queue_room),
    .q_head_pub      (q_head_pub),
    .retire_pending  (retire_pending),
    .issued          (issued),
    .issue_write     (issue_write),
    .issue_tag       (issue_tag[3:0]),
    .issue_dest      (m_dest),
    .slot_free       (slot_free),
    .slot            (slot),
    .resp_valid      (resp_valid),
    .resp_write      (resp_write),
    .resp_tag        (resp_tag),
    .resp_rdata      (resp_rdata),
    .reg_return      (reg_return),
    .reg_return_index(reg_return_index),
    .reg_return_seq  (reg_return_seq),
    .drive_fill      (drive_fill),
    .drive_fill_index(drive_fill_index),
    .return_data     (return_data),
    .write_ack       (write_ack),
    .write_ack_parity(write_ack_parity)
  );

  assign q_read_pos = queue_claim_pos;

  xtr_chan_record u_record (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst             (part_rst[9]),
    .rec_store       (rec_store),
    .rec_pad         (rec_pad),
    .rec_header      (rec_header),
    .write_ack       (write_ack),
    .write_ack_parity(write_ack_parity),
    .rsize           (rsize),
    .r_head_pub      (r_head_pub),
    .r_tail_pub      (r_tail_pub),
    .rec_words       (rec_words),
    .rec_offset      (rec_offset),
    .rec_start_offset(rec_start_offset),
    .rec_seq         (rec_seq),
    .rec_padded      (rec_padded),
    .rec_at_limit    (rec_at_limit),
    .rec_blocked     (rec_blocked),
    .publish_pending (publish_pending),
    .record_open     (record_open)
  );

  // register the open record for the ring register refusal
  always_ff @(posedge clk) begin
    if (part_rst[9]) begin
      record_busy <= 1'b0;
    end else begin
      record_busy <= record_open;
    end
  end

  xtr_chan_drive u_drive (
    .gated_clk  (gated_clk),
    .rst        (part_rst[10]),
    .clear      (clear),
    .alloc      (drive_alloc),
    .alloc_index(drive_alloc_index),
    .full       (drive_full),
    .write      (drv_write),
    .write_index(drv_index),
    .write_data (drv_data),
    .fill       (drive_fill),
    .fill_index (drive_fill_index),
    .fill_data  (return_data),
    .pop        (drive_pop),
    .head_loaded(head_loaded),
    .head_data  (head_data),
    .loaded_run (loaded_run)
  );

  xtr_chan_sample u_sample (
    .gated_clk(gated_clk),
    .rst      (part_rst[11]),
    .step     (step),
    .push     (sample_push),
    .push_data(sample_push_data),
    .pop      (sample_pop),
    .empty    (sample_empty),
    .full     (sample_full),
    .short    (sample_short),
    .head_data(sample_head)
  );

  xtr_chan_bfm u_bfm (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst           (part_rst[12]),
    .clear         (clear),
    .run           (enable),
    .step          (step),
    .sample        (sample),
    .drive         (drive),
    .push          (bfm_push),
    .command       (bfm_command),
    .queue_full    (bfm_full),
    .idle          (bfm_idle),
    .idle_write    (idle_write),
    .idle_data     (drv_data),
    .head_loaded   (head_loaded),
    .head_data     (head_data),
    .loaded_run    (loaded_run),
    .pop           (drive_pop),
    .sample_full   (sample_full),
    .sample_short  (sample_short),
    .capture       (sample_push),
    .capture_data  (sample_push_data),
    .stall_flag    (stall_flag),
    .underrun_event(underrun_event),
    .overrun_event (overrun_event)
  );

endmodule
