// Channel sample buffer
module xtr_chan_sample
  import xtr_pkg::*;
(
  input  logic              gated_clk,
  input  logic              rst,

  input  logic              push,
  input  logic [WORD_W-1:0] push_data,
  input  logic              pop,

  output logic              empty,
  output logic              full,
  output logic              short,
  output logic [WORD_W-1:0] head_data
);

  logic [WORD_W-1:0] data [SAMPLE_DEPTH];
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        used;

  assign empty = used == 3'd0;
  assign full = used == 3'(SAMPLE_DEPTH);
  assign head_data = data[head];

  // fewer free entries than the stall watermark
  assign short = used > 3'(SAMPLE_DEPTH - STALL_WATERMARK);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      used <= used + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      data[tail] <= push_data;
    end
  end

endmodule
