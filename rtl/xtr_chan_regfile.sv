// Channel data registers and scoreboard
module xtr_chan_regfile
  import xtr_pkg::*;
(
  input  logic                              gated_clk,
  input  logic                              rst,
  input  logic                              clear,

  // load issue in decode
  input  logic                              load_issue,
  input  logic [1:0]                        load_reg,

  // load return
  input  logic                              return_valid,
  input  logic [1:0]                        return_reg,
  input  logic [2:0]                        return_seq,
  input  logic [WORD_W-1:0]                 return_data,

  // writeback
  input  logic                              w_valid,
  input  logic [1:0]                        w_rd,
  input  logic [WORD_W-1:0]                 w_data,

  output logic [NUM_DATA_REGS*WORD_W-1:0]   rf_data,
  output logic [NUM_DATA_REGS*2-1:0]        rf_count,
  output logic [NUM_DATA_REGS*3-1:0]        rf_seq
);

  logic [WORD_W-1:0] data [NUM_DATA_REGS];
  logic [1:0]        count_base [NUM_DATA_REGS];
  logic [2:0]        seq_base [NUM_DATA_REGS];
  logic [1:0]        count [NUM_DATA_REGS];
  logic [2:0]        seq [NUM_DATA_REGS];
  logic              load_last;
  logic [1:0]        load_reg_last;

  // A load is added to its register's count and sequence number at the edge after it issues,
  // so those adders are enabled from registers. Decode and the returns see the sums.
  always_comb begin
    for (int r = 0; r < NUM_DATA_REGS; r++) begin
      count[r] = count_base[r] + 2'(load_last && load_reg_last == 2'(r));
      seq[r] = seq_base[r] + 3'(load_last && load_reg_last == 2'(r));
    end
  end

  // Every return decrements the count, but only the youngest load issued to the
  // register writes it, so two loads that return out of order leave the later value.
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      load_last <= 1'b0;
      load_reg_last <= 2'd0;
      for (int r = 0; r < NUM_DATA_REGS; r++) begin
        count_base[r] <= 2'd0;
        seq_base[r] <= 3'd0;
      end
    end else begin
      load_last <= load_issue;
      load_reg_last <= load_reg;
      for (int r = 0; r < NUM_DATA_REGS; r++) begin
        count_base[r] <= count[r] - 2'(return_valid && return_reg == 2'(r));
        seq_base[r] <= seq[r];
      end
    end
  end

  // data registers keep their values through restart
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int r = 0; r < NUM_DATA_REGS; r++) begin
        data[r] <= '0;
      end
    end else begin
      for (int r = 0; r < NUM_DATA_REGS; r++) begin
        if (return_valid && return_reg == 2'(r) && return_seq == seq[r]) begin
          data[r] <= return_data;
        end else if (w_valid && w_rd == 2'(r)) begin
          data[r] <= w_data;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_DATA_REGS; r++) begin
      rf_data[r*WORD_W +: WORD_W] = data[r];
      rf_count[r*2 +: 2] = count[r];
      rf_seq[r*3 +: 3] = seq[r];
    end
  end

endmodule
