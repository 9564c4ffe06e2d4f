// Channel decode stage
module xtr_chan_decode
  import xtr_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                            gated_clk,
  input  logic                            rst,

  // control
  input  logic                            issue_enable,
  input  logic                            advance,
  input  logic                            flush,

  // instruction from fetch
  input  logic                            d_valid,
  input  logic [PC_W-1:0]                 d_pc,
  input  logic [31:0]                     d_instr,
  input  logic                            d_loop_hit,
  input  logic [1:0]                      d_loop_counter,
  output logic                            d_retire,

  // loop set-up and stop
  output logic                            loop_issue,
  output logic [PC_W-1:0]                 loop_end,
  output logic [LOOP_W-1:0]               loop_count,
  output logic                            halt_issue,
  output logic                            illegal_issue,

  // data registers and scoreboard
  input  logic [NUM_DATA_REGS*WORD_W-1:0] rf_data,
  input  logic [NUM_DATA_REGS*2-1:0]      rf_count,
  input  logic [NUM_DATA_REGS*3-1:0]      rf_seq,
  output logic                            load_issue,
  output logic [1:0]                      load_reg,

  // forwarding from execute, memory and writeback
  input  logic                            e_forward,
  input  logic [WORD_W-1:0]               e_result,
  input  logic                            m_forward,
  input  logic [1:0]                      m_rd,
  input  logic [WORD_W-1:0]               m_data,
  input  logic                            w_valid,
  input  logic [1:0]                      w_rd,
  input  logic [WORD_W-1:0]               w_data,

  // queue reads
  input  logic                            queue_ready,
  input  logic                            queue_room,
  input  logic [9:0]                      queue_claim_pos,
  output logic                            queue_claim,

  // drive buffer
  input  logic                            drive_full,
  input  logic [DRIVE_INDEX_W-1:0]        drive_alloc_index,
  output logic                            drive_alloc,

  // sample buffer
  input  logic                            sample_empty,
  input  logic [WORD_W-1:0]               sample_head,
  output logic                            sample_pop,

  // response record
  input  logic                            rec_at_limit,
  input  logic                            rec_blocked,
  input  logic [9:0]                      rec_words,
  input  logic [9:0]                      rec_pos,
  input  logic [9:0]                      rec_start,
  input  logic [7:0]                      rec_seq,
  input  logic                            rec_padded,
  output logic                            rec_store,
  output logic                            rec_pad,
  output logic                            rec_header,

  // BFM command queue
  input  logic                            bfm_full,
  input  logic                            bfm_idle,
  output logic                            bfm_push,
  output logic [24:0]                     bfm_command,

  // ring sizes
  input  logic [10:0]                     qsize,
  input  logic [10:0]                     rsize,

  // execute stage
  output logic                            e_valid,
  output logic [PC_W-1:0]                 e_pc,
  output logic [WORD_W-1:0]               e_a,
  output logic [WORD_W-1:0]               e_b,
  output logic [5:0]                      e_shift,
  output logic [2:0]                      e_func,
  output logic [1:0]                      e_rd,
  output logic                            e_alu,
  output logic                            e_branch,
  output logic [2:0]                      e_cond,
  output logic [PC_W-1:0]                 e_target,
  output logic                            e_loop_hit,
  output logic [1:0]                      e_loop_counter,
  output logic                            e_loop_set,
  output logic [1:0]                      e_loop_set_counter,
  output logic                            e_drv,
  output logic                            e_idle,
  output logic                            e_req,
  output logic                            e_write,
  output logic                            e_lda,
  output logic [TAG_W-1:0]                e_tag,
  output logic [5:0]                      e_dest,
  output logic [1:0]                      e_base_sel,
  output logic [ADDR_W-1:0]               e_offset
);

  // address base select in execute
  localparam logic [1:0] BASE_REG = 2'd0;
  localparam logic [1:0] BASE_QUEUE = 2'd1;
  localparam logic [1:0] BASE_RESPONSE = 2'd2;

  logic [3:0]  opcode;
  logic        to_drive;
  logic [1:0]  rd;
  logic [1:0]  ra;
  logic [1:0]  rb;
  logic [2:0]  alu_func;
  logic [15:0] imm;
  logic [2:0]  cond;
  logic        from_reg;

  logic is_ldq;
  logic is_lda;
  logic is_sts;
  logic is_std;
  logic is_end;
  logic is_alu;
  logic is_drv;
  logic is_bfm;
  logic is_loop;
  logic is_br;
  logic is_wait;
  logic is_halt;
  logic is_idle;
  logic is_illegal;

  logic        is_load;
  logic        load_to_reg;
  logic        load_to_drive;
  logic        load_wait;
  logic        store_wait;
  logic        sts_wait;
  logic        end_wait;
  logic        bfm_real;
  logic        record_op;
  logic        uop_store;
  logic        uop_pad;
  logic        uop_header;
  logic        last_uop;
  logic        hazard;
  logic        d_issue;

  logic [NUM_DATA_REGS-1:0] reg_busy;
  logic [NUM_DATA_REGS-1:0] reg_full;
  logic                     pc_issued;
  logic [PC_W-1:0]          pc_staged;
  logic [PC_W-1:0]          pc_kept;

  logic [WORD_W-1:0] operand_a;
  logic [WORD_W-1:0] operand_b;
  logic [WORD_W-1:0] header_word;
  logic [WORD_W-1:0] a_value;
  logic [WORD_W-1:0] b_value;
  logic [9:0]        queue_mask;
  logic [9:0]        response_mask;
  logic [ADDR_W-1:0] offset_value;
  logic [5:0]        dest_value;

  // fields
  assign opcode = d_instr[31:28];
  assign to_drive = d_instr[27];
  assign rd = d_instr[25:24];
  assign ra = d_instr[23:22];
  assign rb = d_instr[1:0];
  assign alu_func = d_instr[21:19];
  assign imm = d_instr[15:0];
  assign cond = d_instr[27:25];
  assign from_reg = d_instr[25];

  // opcodes
  assign is_ldq = opcode == OP_LDQ;
  assign is_lda = opcode == OP_LDA;
  assign is_sts = opcode == OP_STS;
  assign is_std = opcode == OP_STD;
  assign is_end = opcode == OP_END;
  assign is_alu = opcode == OP_ALU;
  assign is_drv = opcode == OP_DRV;
  assign is_bfm = opcode == OP_BFM;
  assign is_loop = opcode == OP_LOOP;
  assign is_br = opcode == OP_BR;
  assign is_wait = opcode == OP_WAIT;
  assign is_halt = opcode == OP_HALT;
  assign is_idle = opcode == OP_IDLE;
  assign is_illegal = opcode > OP_IDLE;

  assign is_load = is_ldq || is_lda;
  assign load_to_reg = is_load && !to_drive;
  assign load_to_drive = is_load && to_drive;

  // BFM commands with no beats or a reserved mode complete at once and are not queued
  // The beat count is tested in nibbles that are kept through synthesis, so that the test
  // stays two gates deep. It comes straight from the microcode SRAM late in the cycle and
  // decides the issue, and a mapper would otherwise chain the OR.
  (* keep *) logic [3:0] count_nibble;

  for (genvar n = 0; n < 4; n++) begin : g_nibble
    assign count_nibble[n] = |d_instr[4*n +: 4];
  end

  assign bfm_real = (|count_nibble)
                 && (d_instr[27:25] == BFM_DRIVE || d_instr[27:25] == BFM_SOURCE
                  || d_instr[27:25] == BFM_SINK || d_instr[27:25] == BFM_BURST);

  // Record instructions expand into micro-operations: a store that meets the length limit
  // first pads and closes the record as a continuation part, and END pads an odd record
  // before its header. Each micro-operation is one write, and the instruction leaves
  // decode with its last one.
  assign record_op = is_sts || is_std || is_end;
  assign uop_store = (is_sts || is_std) && !rec_at_limit;
  assign uop_pad = ((is_sts || is_std) && rec_at_limit && rec_words[0]) || (is_end && rec_words[0]);
  assign uop_header = ((is_sts || is_std) && rec_at_limit && !rec_words[0]) || (is_end && !rec_words[0]);
  assign last_uop = !record_op || uop_store || (is_end && uop_header);

  // wait conditions
  // The issue decision is built in levels that are kept through synthesis: the scoreboard
  // flags of the named registers, the wait of each opcode, and three groups of those. The
  // instruction comes straight from the microcode SRAM late in the cycle, and a mapper that
  // cannot see that would otherwise chain the terms behind it.
  (* keep *) logic        busy_a;
  (* keep *) logic        busy_b;
  (* keep *) logic        busy_d;
  (* keep *) logic        full_d;
  (* keep *) logic [11:0] op_wait;
  (* keep *) logic [2:0]  wait_group;

  always_comb begin
    for (int r = 0; r < NUM_DATA_REGS; r++) begin
      reg_busy[r] = rf_count[r*2 +: 2] != 2'd0;
      reg_full[r] = rf_count[r*2 +: 2] == 2'd3;
    end
    store_wait = rec_at_limit ? (rec_words[0] && rec_blocked) : rec_blocked;
    sts_wait = rec_at_limit ? (rec_words[0] && rec_blocked) : (sample_empty || rec_blocked);
    end_wait = rec_words[0] && rec_blocked;
  end

  assign busy_a = reg_busy[ra];
  assign busy_b = reg_busy[rb];
  assign busy_d = reg_busy[rd];
  assign full_d = reg_full[rd];
  assign load_wait = to_drive ? drive_full : full_d;

  assign op_wait[0] = is_ldq && (!(queue_ready && queue_room) || load_wait);
  assign op_wait[1] = is_lda && (busy_a || load_wait);
  assign op_wait[2] = is_sts && sts_wait;
  assign op_wait[3] = is_std && (busy_a || store_wait);
  assign op_wait[4] = is_end && end_wait;
  assign op_wait[5] = is_alu && (busy_a || busy_d || (alu_func == ALU_ADD && busy_b));
  assign op_wait[6] = is_drv && (busy_a || drive_full);
  assign op_wait[7] = is_bfm && bfm_full && bfm_real;
  assign op_wait[8] = is_loop && from_reg && busy_a;
  assign op_wait[9] = is_br && busy_a && (cond == BR_EQZ || cond == BR_NEZ || cond == BR_NEG);
  assign op_wait[10] = is_wait && !bfm_idle;
  assign op_wait[11] = is_idle && busy_a;

  for (genvar g = 0; g < 3; g++) begin : g_wait
    assign wait_group[g] = |op_wait[4*g +: 4];
  end

  assign hazard = |wait_group;

  assign d_issue = d_valid && issue_enable && advance && !flush && !hazard;
  assign d_retire = d_issue && last_uop;

  // side effects of issue
  assign loop_issue = d_issue && is_loop;
  assign loop_end = d_instr[21:14];
  assign loop_count = from_reg ? operand_a[LOOP_W-1:0] : {2'b00, d_instr[13:0]};
  assign halt_issue = d_issue && (is_halt || is_illegal);
  assign illegal_issue = d_issue && is_illegal;
  assign load_issue = d_issue && load_to_reg;
  assign load_reg = rd;
  assign queue_claim = d_issue && is_ldq;
  assign drive_alloc = d_issue && (load_to_drive || is_drv);
  assign sample_pop = d_issue && is_sts && uop_store;
  assign rec_store = d_issue && uop_store;
  assign rec_pad = d_issue && uop_pad;
  assign rec_header = d_issue && uop_header;
  assign bfm_push = d_issue && is_bfm && bfm_real;
  assign bfm_command = {d_instr[27:23], d_instr[19:0]};

  // forward the youngest result
  always_comb begin
    operand_a = rf_data[ra*WORD_W +: WORD_W];
    if (w_valid && w_rd == ra) begin
      operand_a = w_data;
    end
    if (m_forward && m_rd == ra) begin
      operand_a = m_data;
    end
    if (e_forward && e_rd == ra) begin
      operand_a = e_result;
    end
  end

  always_comb begin
    operand_b = rf_data[rb*WORD_W +: WORD_W];
    if (w_valid && w_rd == rb) begin
      operand_b = w_data;
    end
    if (m_forward && m_rd == rb) begin
      operand_b = m_data;
    end
    if (e_forward && e_rd == rb) begin
      operand_b = e_result;
    end
  end

  // record header, written last
  assign header_word = {13'd0, 3'(CHANNEL), is_end ? imm : 16'd0, rec_seq, 6'd0,
                        rec_padded, !is_end, 6'd0, rec_words};

  // operands for execute
  always_comb begin
    a_value = operand_a;
    if (is_sts) begin
      a_value = sample_head;
    end
    if (uop_pad) begin
      a_value = '0;
    end
    if (uop_header) begin
      a_value = header_word;
    end
    if (is_loop) begin
      a_value = {48'd0, loop_count};
    end
  end

  always_comb begin
    b_value = {48'd0, imm};
    if (alu_func == ALU_ADDI) begin
      b_value = {{48{imm[15]}}, imm};
    end
    if (alu_func == ALU_ADD) begin
      b_value = operand_b;
    end
  end

  // address offsets within the rings
  assign queue_mask = 10'(qsize - 1'b1);
  assign response_mask = 10'(rsize - 1'b1);

  always_comb begin
    offset_value = d_instr[11:0];
    if (is_ldq) begin
      offset_value = {2'b00, queue_claim_pos[9:0] & queue_mask};
    end
    if (uop_store || uop_pad) begin
      offset_value = {2'b00, rec_pos[9:0] & response_mask};
    end
    if (uop_header) begin
      offset_value = {2'b00, rec_start[9:0] & response_mask};
    end
  end

  // destination of a load or DRV: drive entry, or register and sequence number
  always_comb begin
    dest_value = {1'b0, rd, rf_seq[rd*3 +: 3] + 1'b1};
    if (load_to_drive || is_drv) begin
      dest_value = {1'b1, (5 - DRIVE_INDEX_W)'(0), drive_alloc_index};
    end
  end

  // Data fields load on every advance, and only the valid bit follows issue.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else if (advance) begin
      e_valid <= d_issue;
    end
  end

  // The program counter shown for execute is the last one issued. It is staged every cycle
  // and kept at the next edge, so the issue reaches one flop here.
  assign e_pc = pc_issued ? pc_staged : pc_kept;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pc_issued <= 1'b0;
      pc_kept <= '0;
    end else begin
      pc_issued <= d_issue;
      pc_kept <= e_pc;
    end
  end

  always_ff @(posedge gated_clk) begin
    pc_staged <= d_pc;
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      e_a <= a_value;
      e_b <= b_value;
      e_shift <= imm[5:0];
      e_func <= alu_func;
      e_rd <= rd;
      e_alu <= is_alu;
      e_branch <= is_br;
      e_cond <= cond;
      e_target <= d_instr[7:0];
      e_loop_hit <= d_loop_hit && last_uop;
      e_loop_counter <= d_loop_counter;
      e_loop_set <= is_loop;
      e_loop_set_counter <= d_instr[27:26];
      e_drv <= is_drv;
      e_idle <= is_idle;
      e_req <= is_load || uop_store || uop_pad || uop_header;
      e_write <= !is_load;
      e_lda <= is_lda;
      e_tag <= {is_load, is_lda, is_ldq ? queue_claim_pos[2:0] : {2'b00, rec_seq[0]}};
      e_dest <= dest_value;
      e_base_sel <= is_ldq ? BASE_QUEUE : (record_op ? BASE_RESPONSE : BASE_REG);
      e_offset <= offset_value;
    end
  end

endmodule
