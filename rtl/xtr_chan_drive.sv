// Channel drive buffer
module xtr_chan_drive
  import xtr_pkg::*;
(
  input  logic              gated_clk,
  input  logic              rst,
  input  logic              clear,

  // allocation in program order
  input  logic              alloc,
  output logic [2:0]        alloc_index,
  output logic              full,

  // fills by index
  input  logic              write,
  input  logic [2:0]        write_index,
  input  logic [WORD_W-1:0] write_data,
  input  logic              fill,
  input  logic [2:0]        fill_index,
  input  logic [WORD_W-1:0] fill_data,

  // BFM side
  input  logic              pop,
  output logic              head_loaded,
  output logic [WORD_W-1:0] head_data,
  output logic [1:0]        loaded_run
);

  logic [WORD_W-1:0]      data [DRIVE_DEPTH];
  logic [DRIVE_DEPTH-1:0] loaded;
  logic [2:0]             head;
  logic [3:0]             used;
  logic [2:0]             loaded_from_head;

  // An entry that a step takes in this cycle can be allocated again in the same cycle, so a full
  // buffer refills without a bubble. The allocation then lands on the old head.
  assign alloc_index = head + 3'(used);
  assign full = used == 4'(DRIVE_DEPTH) && !pop;
  assign head_loaded = loaded[head];
  assign head_data = data[head];

  // loaded entries in a row from the head, up to the stall watermark of 3
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      loaded_from_head[i] = loaded[head + 3'(i)];
    end
  end

  assign loaded_run = !loaded_from_head[0] ? 2'd0 :
                      !loaded_from_head[1] ? 2'd1 :
                      !loaded_from_head[2] ? 2'd2 : 2'd3;

  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      head <= '0;
      used <= '0;
      loaded <= '0;
    end else begin
      if (pop) begin
        head <= head + 1'b1;
      end
      used <= used + 4'(alloc) - 4'(pop);
      for (int i = 0; i < DRIVE_DEPTH; i++) begin
        if ((write && write_index == 3'(i)) || (fill && fill_index == 3'(i))) begin
          loaded[i] <= 1'b1;
        end else if (pop && head == 3'(i)) begin
          loaded[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DRIVE_DEPTH; i++) begin
      if (write && write_index == 3'(i)) begin
        data[i] <= write_data;
      end else if (fill && fill_index == 3'(i)) begin
        data[i] <= fill_data;
      end
    end
  end

endmodule
