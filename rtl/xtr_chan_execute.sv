// Channel execute stage
module xtr_chan_execute
  import xtr_pkg::*;
(
  input  logic                     gated_clk,
  input  logic                     rst,
  input  logic                     advance,

  // execute stage
  input  logic                     e_valid,
  input  logic [WORD_W-1:0]        e_a,
  input  logic [WORD_W-1:0]        e_b,
  input  logic [5:0]               e_shift,
  input  logic [2:0]               e_func,
  input  logic [1:0]               e_rd,
  input  logic                     e_alu,
  input  logic                     e_branch,
  input  logic [2:0]               e_cond,
  input  logic [PC_W-1:0]          e_target,
  input  logic                     e_loop_hit,
  input  logic [1:0]               e_loop_counter,
  input  logic                     e_loop_set,
  input  logic [1:0]               e_loop_set_counter,
  input  logic                     e_drv,
  input  logic                     e_idle,
  input  logic                     e_req,
  input  logic                     e_write,
  input  logic                     e_lda,
  input  logic [TAG_W-1:0]         e_tag,
  input  logic [5:0]               e_dest,
  input  logic [1:0]               e_base_sel,
  input  logic [ADDR_W-1:0]        e_offset,

  input  logic [ADDR_W-1:0]        qbase,
  input  logic [ADDR_W-1:0]        rbase,
  input  logic                     queue_ready,

  // forwarding
  output logic                     e_forward,
  output logic [WORD_W-1:0]        e_result,

  // branch and loop commit
  output logic                     flush,
  output logic [PC_W-1:0]          flush_target,
  output logic                     flush_step,
  output logic [1:0]               flush_step_counter,
  output logic                     commit_step,
  output logic [1:0]               commit_step_counter,
  output logic                     commit_set,
  output logic [1:0]               commit_set_counter,
  output logic [LOOP_W-1:0]        commit_set_count,

  // drive buffer and idle word writes
  output logic                     drv_write,
  output logic [DRIVE_INDEX_W-1:0] drv_index,
  output logic [WORD_W-1:0]        drv_data,
  output logic                     idle_write,

  // memory stage
  output logic                     m_valid,
  output logic                     m_alu,
  output logic [1:0]               m_rd,
  output logic [WORD_W-1:0]        m_data,
  output logic                     m_req,
  output logic                     m_write,
  output logic                     m_lda,
  output logic [ADDR_W-1:0]        m_addr,
  output logic [TAG_W-1:0]         m_tag,
  output logic [5:0]               m_dest
);

  logic [WORD_W-1:0] sum;
  logic              taken;
  logic [ADDR_W-1:0] base;
  logic [ADDR_W-1:0] address;

  // ALU adder
  // The adder is a Kogge-Stone tree whose levels are kept through synthesis. The forwarding loop
  // from execute back into decode has no spare time, and a mapper that trades depth for area
  // would otherwise turn the carries into a long ripple. Group terms that reach bit 0 need no
  // propagate, and bit 63 needs no carry out.
  (* keep *) logic [WORD_W-2:0] carry_gen [7];
  (* keep *) logic [WORD_W-2:0] carry_prop [7];

  assign carry_gen[0] = e_a[WORD_W-2:0] & e_b[WORD_W-2:0];
  assign carry_prop[0] = e_a[WORD_W-2:0] ^ e_b[WORD_W-2:0];

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WORD_W - 1; i++) begin : g_bit
      if (i >= SPAN) begin : g_gen
        assign carry_gen[level + 1][i] = carry_gen[level][i] | (carry_prop[level][i] & carry_gen[level][i - SPAN]);
      end else begin : g_gen_pass
        assign carry_gen[level + 1][i] = carry_gen[level][i];
      end
      if (i >= 2 * SPAN) begin : g_prop
        assign carry_prop[level + 1][i] = carry_prop[level][i] & carry_prop[level][i - SPAN];
      end else begin : g_prop_pass
        assign carry_prop[level + 1][i] = carry_prop[level][i];
      end
    end
  end

  assign sum = {e_a[WORD_W-1] ^ e_b[WORD_W-1], carry_prop[0]} ^ {carry_gen[6], 1'b0};

  // ALU result
  always_comb begin
    case (e_func)
      ALU_ADDI: e_result = sum;
      ALU_ANDI: e_result = e_a & e_b;
      ALU_ORI:  e_result = e_a | e_b;
      ALU_XORI: e_result = e_a ^ e_b;
      ALU_SHLI: e_result = e_a << e_shift;
      ALU_SHRI: e_result = e_a >> e_shift;
      ALU_INSI: e_result = {e_a[47:0], e_b[15:0]};
      default:  e_result = sum;
    endcase
  end

  assign e_forward = e_valid && e_alu;

  // branch conditions
  always_comb begin
    case (e_cond)
      BR_ALWAYS: taken = 1'b1;
      BR_EQZ:    taken = e_a == '0;
      BR_NEZ:    taken = e_a != '0;
      BR_NEG:    taken = e_a[63];
      BR_QEMPTY: taken = !queue_ready;
      BR_QREADY: taken = queue_ready;
      default:   taken = 1'b0;
    endcase
  end

  // The flush does not wait for the memory stage, to keep the credit and slot checks off
  // the fetch paths.
  assign flush = e_valid && e_branch && taken;
  assign flush_target = e_target;
  assign flush_step = e_valid && e_loop_hit;
  assign flush_step_counter = e_loop_counter;

  // loop counters commit when the instruction leaves execute
  assign commit_step = advance && e_valid && e_loop_hit;
  assign commit_step_counter = e_loop_counter;
  assign commit_set = advance && e_valid && e_loop_set;
  assign commit_set_counter = e_loop_set_counter;
  assign commit_set_count = e_a[LOOP_W-1:0];

  assign drv_write = advance && e_valid && e_drv;
  assign drv_index = e_dest[DRIVE_INDEX_W-1:0];
  assign drv_data = e_a;
  assign idle_write = advance && e_valid && e_idle;

  // word address in the transaction memory
  always_comb begin
    case (e_base_sel)
      2'd1:    base = qbase;
      2'd2:    base = rbase;
      default: base = e_a[ADDR_W-1:0];
    endcase
  end

  assign address = base + e_offset;

  // memory stage registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= e_valid && (e_alu || e_req);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      m_alu <= e_alu;
      m_rd <= e_rd;
      m_data <= e_alu ? e_result : e_a;
      m_req <= e_req;
      m_write <= e_write;
      m_lda <= e_lda;
      m_addr <= address;
      m_tag <= e_tag;
      m_dest <= e_dest;
    end
  end

endmodule
