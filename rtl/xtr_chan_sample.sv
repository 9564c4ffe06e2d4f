// Channel sample buffer
module xtr_chan_sample
  import xtr_pkg::*;
(
  input  logic              gated_clk,
  input  logic              rst,

  input  logic              step,
  input  logic              push,
  input  logic [WORD_W-1:0] push_data,
  input  logic              pop,

  output logic              empty,
  output logic              full,
  output logic              short,
  output logic [WORD_W-1:0] head_data
);

  logic [WORD_W-1:0]       data [SAMPLE_DEPTH];
  logic [SAMPLE_DEPTH-1:0] valid_base;
  logic [SAMPLE_DEPTH-1:0] head_base;
  logic                    pop_last;
  logic [SAMPLE_DEPTH-1:0] valid;
  logic [SAMPLE_DEPTH-1:0] head;
  logic [SAMPLE_DEPTH-1:0] tail;
  logic [2:0]              used;

  // Head and tail are one-hot and each entry has its own valid bit. An STS moves the head and
  // frees its entry at the edge after it issues, so those flops are enabled from a register,
  // and decode sees the moved head in the meantime.
  assign head = pop_last ? {head_base[SAMPLE_DEPTH-2:0], head_base[SAMPLE_DEPTH-1]} : head_base;
  assign valid = valid_base & ~(pop_last ? head_base : '0);
  assign empty = valid == '0;
  assign full = &valid;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      if (head[i]) begin
        head_data = head_data | data[i];
      end
    end
  end

  // fewer free entries than the stall watermark
  always_comb begin
    used = '0;
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      used = used + 3'(valid[i]);
    end
  end

  assign short = used > 3'(SAMPLE_DEPTH - STALL_WATERMARK);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_base <= SAMPLE_DEPTH'(1);
      tail <= SAMPLE_DEPTH'(1);
      valid_base <= '0;
      pop_last <= 1'b0;
    end else begin
      if (push) begin
        tail <= {tail[SAMPLE_DEPTH-2:0], tail[SAMPLE_DEPTH-1]};
      end
      head_base <= head;
      pop_last <= pop;
      valid_base <= valid | (push ? tail : '0);
    end
  end

  // Write the tail entry at every step while there is room, and let push count it. This keeps
  // the capture decision off the enables of the data flops.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      if (step && !full && tail[i]) begin
        data[i] <= push_data;
      end
    end
  end

endmodule
