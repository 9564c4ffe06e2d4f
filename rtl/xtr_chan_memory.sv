// Channel memory and writeback stages
module xtr_chan_memory
  import xtr_pkg::*;
(
  input  logic                gated_clk,
  input  logic                rst,
  input  logic                run,

  // memory stage
  input  logic                m_valid,
  input  logic                m_alu,
  input  logic [1:0]          m_rd,
  input  logic [WORD_W-1:0]   m_data,
  input  logic                m_req,
  input  logic                m_write,
  input  logic                m_lda,
  input  logic [ADDR_W-1:0]   m_addr,
  input  logic [TAG_W-1:0]    m_tag,

  // address read slots
  input  logic                slot_free,
  input  logic [2:0]          slot,

  // crossbar port
  output logic                issue_valid,
  input  logic                issue_ready,
  output logic                issue_write,
  output logic [ADDR_W-1:0]   issue_addr,
  output logic [WORD_W-1:0]   issue_wdata,
  output logic [TAG_W-1:0]    issue_tag,
  output logic                issued,

  output logic                advance,
  output logic                m_forward,

  // writeback stage
  output logic                w_valid,
  output logic [1:0]          w_rd,
  output logic [WORD_W-1:0]   w_data
);

  logic request;
  logic slot_ok;
  logic hold;

  // An instruction waiting for a credit or an address read slot holds every stage behind it.
  assign request = m_valid && m_req;
  assign slot_ok = !m_lda || slot_free;
  assign hold = request && !(issue_ready && slot_ok);
  assign advance = run && !hold;

  assign issue_valid = run && request && slot_ok;
  assign issue_write = m_write;
  assign issue_addr = m_addr;
  assign issue_wdata = m_data;
  assign issue_tag = m_lda ? {2'b11, slot} : m_tag;
  assign issued = issue_valid && issue_ready;

  assign m_forward = m_valid && m_alu;

  // writeback
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (advance) begin
      w_valid <= m_valid && m_alu;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      w_rd <= m_rd;
      w_data <= m_data;
    end
  end

endmodule
