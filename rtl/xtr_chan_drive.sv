// Channel drive buffer
module xtr_chan_drive
  import xtr_pkg::*;
(
  input  logic                     gated_clk,
  input  logic                     rst,
  input  logic                     clear,

  // allocation in program order
  input  logic                     alloc,
  output logic [DRIVE_INDEX_W-1:0] alloc_index,
  output logic                     full,

  // fills by index
  input  logic                     write,
  input  logic [DRIVE_INDEX_W-1:0] write_index,
  input  logic [WORD_W-1:0]        write_data,
  input  logic                     fill,
  input  logic [DRIVE_INDEX_W-1:0] fill_index,
  input  logic [WORD_W-1:0]        fill_data,

  // BFM side
  input  logic                     pop,
  output logic                     head_loaded,
  output logic [WORD_W-1:0]        head_data,
  output logic [1:0]               loaded_run
);

  logic [WORD_W-1:0]        data [DRIVE_DEPTH];
  logic [DRIVE_DEPTH-1:0]   allocated_base;
  logic [DRIVE_DEPTH-1:0]   tail_base;
  logic                     alloc_last;
  logic [DRIVE_DEPTH-1:0]   allocated;
  logic [DRIVE_DEPTH-1:0]   loaded;
  logic [DRIVE_DEPTH-1:0]   head;
  logic [DRIVE_DEPTH-1:0]   tail;
  logic [DRIVE_DEPTH-1:0]   filled;
  logic [DRIVE_DEPTH-1:0]   head_ahead [4];
  logic [2:0]               loaded_stay;
  logic [2:0]               loaded_moved;
  logic [2:0]               loaded_from_head;

  // An entry that a step takes in this cycle can be allocated again in the same cycle, so a full
  // buffer refills without a bubble. The allocation then lands on the old head.
  assign full = &allocated && !pop;

  // Head and tail are one-hot and each entry has its own allocated bit. An allocation moves the
  // tail and sets its bit at the edge after it issues, so those flops are enabled from a
  // register, and decode sees the moved tail in the meantime.
  assign allocated = allocated_base | (alloc_last ? tail_base : '0);
  assign tail = alloc_last ? {tail_base[DRIVE_DEPTH-2:0], tail_base[DRIVE_DEPTH-1]} : tail_base;

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < DRIVE_DEPTH; i++) begin
      if (tail[i]) begin
        alloc_index = alloc_index | DRIVE_INDEX_W'(i);
      end
    end
  end

  // The head and the two entries behind it are kept as registered loaded flags, computed from
  // the fills of this cycle for the head as it is and as a step moves it. This keeps the fill
  // lookup and the take out of the stall flag and the decode wait.
  always_comb begin
    for (int i = 0; i < DRIVE_DEPTH; i++) begin
      filled[i] = loaded[i] || (write && write_index == DRIVE_INDEX_W'(i))
                            || (fill && fill_index == DRIVE_INDEX_W'(i));
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < DRIVE_DEPTH; i++) begin
        head_ahead[k][(i + k) % DRIVE_DEPTH] = head[i];
      end
    end
    for (int k = 0; k < 3; k++) begin
      loaded_stay[k] = |(filled & head_ahead[k]);
      loaded_moved[k] = |(filled & head_ahead[k + 1]);
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DRIVE_DEPTH; i++) begin
      if (head[i]) begin
        head_data = head_data | data[i];
      end
    end
  end

  assign head_loaded = loaded_from_head[0];

  // loaded entries in a row from the head, up to the stall watermark of 3
  assign loaded_run = !loaded_from_head[0] ? 2'd0 :
                      !loaded_from_head[1] ? 2'd1 :
                      !loaded_from_head[2] ? 2'd2 : 2'd3;

  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      head <= DRIVE_DEPTH'(1);
      tail_base <= DRIVE_DEPTH'(1);
      alloc_last <= 1'b0;
      allocated_base <= '0;
      loaded <= '0;
      loaded_from_head <= '0;
    end else begin
      loaded_from_head <= pop ? loaded_moved : loaded_stay;
      if (pop) begin
        head <= {head[DRIVE_DEPTH-2:0], head[DRIVE_DEPTH-1]};
      end
      tail_base <= tail;
      alloc_last <= alloc;
      allocated_base <= allocated & ~(pop ? head : '0);
      loaded <= filled & ~(pop ? head : '0);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DRIVE_DEPTH; i++) begin
      if (write && write_index == DRIVE_INDEX_W'(i)) begin
        data[i] <= write_data;
      end else if (fill && fill_index == DRIVE_INDEX_W'(i)) begin
        data[i] <= fill_data;
      end
    end
  end

endmodule
