// Crossbar slot queue
module xtr_xbar_queue #(
  parameter int TAG_W  = 5,
  parameter int DEPTH  = 8,
  parameter int WINDOW = 4,
  localparam int SLOT_W = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst,
  // E0 request
  input  logic                     push,
  input  logic                     push_write,
  input  logic [11:0]              push_addr,
  input  logic [63:0]              push_wdata,
  input  logic [TAG_W-1:0]         push_tag,
  // banks of the first WINDOW entries, zero where empty
  output logic [15:0]              head_bank,
  output logic [(WINDOW-1)*16-1:0] bid_bank,
  // positions granted by the matcher, of which the oldest is taken
  input  logic [WINDOW-1:0]        granted,
  output logic [DEPTH-1:0]         take_slot,
  output logic [DEPTH-1:0]         take_write_slot,
  // slot of the entry taken in the cycle before, one-hot
  input  logic                     read_valid,
  input  logic [DEPTH-1:0]         read_slot,
  input  logic [DEPTH-1:0]         read_write_slot,
  output logic                     read_write,
  output logic [7:0]               read_row,
  output logic [63:0]              read_wdata,
  output logic [TAG_W-1:0]         read_tag
);

  // slots
  logic [DEPTH-1:0]   busy;
  logic [DEPTH-1:0]   slot_write;
  logic [7:0]         slot_row   [DEPTH];
  logic [63:0]        slot_wdata [DEPTH];
  logic [TAG_W-1:0]   slot_tag   [DEPTH];
  logic [3:0]         slot_bank  [DEPTH];
  logic [DEPTH-1:0]   allocate;
  logic [SLOT_W-1:0]  allocate_index;
  logic [DEPTH-1:0]   release_slot;

  // positions in age order, 0 the oldest
  logic [DEPTH-1:0]   valid;
  logic [15:0]        bank       [WINDOW];
  logic [SLOT_W-1:0]  slot       [DEPTH];
  logic [WINDOW-1:0]  shift;
  logic [WINDOW-1:0]  take;
  logic               any_take;
  logic [DEPTH-1:0]   last;
  logic [DEPTH-1:0]   append_shifted;
  logic [DEPTH-1:0]   append_kept;

  logic [3:0]         push_bank_index;
  logic [15:0]        push_bank;

  // decode the bank of the new request
  assign push_bank_index = push_addr[3:0] + push_addr[11:8];

  always_comb begin
    push_bank = '0;
    push_bank[push_bank_index] = 1'b1;
  end

  // pick the lowest free slot
  always_comb begin
    logic seen;
    seen = 1'b0;
    allocate_index = '0;
    for (int s = 0; s < DEPTH; s++) begin
      allocate[s] = push & ~busy[s] & ~seen;
      if (~busy[s] & ~seen) begin
        allocate_index = SLOT_W'(s);
      end
      seen = seen | ~busy[s];
    end
  end

  // free the slot that the bank command read
  // A slot is freed one cycle after its take, when the bank command has read it. The credit of
  // the entry returns later than that, so a queue never runs out of slots.
  assign release_slot = read_slot & {DEPTH{read_valid}};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~release_slot) | allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (allocate[s]) begin
        slot_write[s] <= push_write;
        slot_row[s] <= push_addr[11:4];
        slot_wdata[s] <= push_wdata;
        slot_tag[s] <= push_tag;
        slot_bank[s] <= push_bank_index;
      end
    end
  end

  // read the slot for the bank command and the return
  // The data has its own select, set only for a write, so that the 64-bit select does not load
  // the control select.
  always_comb begin
    read_write = |(read_slot & slot_write);
    read_row = '0;
    read_wdata = '0;
    read_tag = '0;
    for (int s = 0; s < DEPTH; s++) begin
      read_row = read_row | ({8{read_slot[s]}} & slot_row[s]);
      read_wdata = read_wdata | ({64{read_write_slot[s]}} & slot_wdata[s]);
      read_tag = read_tag | ({TAG_W{read_slot[s]}} & slot_tag[s]);
    end
  end

  // take the oldest granted position
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < WINDOW; k++) begin
      take[k] = granted[k] & ~seen;
      seen = seen | granted[k];
      shift[k] = seen;
    end
    any_take = seen;
  end

  // close up behind the taken position
  // The positions stay contiguous from 0, so any take shortens the queue by one, and a new entry
  // goes where the last entry is now, or behind it when nothing is taken. Both cases are prepared
  // from registers, so the take only steers the last mux.
  always_comb begin
    last = valid & ~(valid >> 1);
    append_shifted = {DEPTH{push}} & last;
    append_kept = {DEPTH{push}} & {last[DEPTH-2:0], ~valid[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= any_take ? ((valid >> 1) | append_shifted) : (valid | append_kept);
    end
  end

  // move the window positions, which keep the bank one-hot and zero while empty
  // A position that does not shift either keeps its entry or, if it is the first free one and
  // nothing is taken, receives the new entry. A take behind it leaves it valid and not first free.
  for (genvar k = 0; k < WINDOW; k++) begin : g_window
    logic [15:0]       bank_behind;
    logic [15:0]       bank_moved;
    logic [15:0]       bank_kept;
    logic [SLOT_W-1:0] slot_moved;
    logic [SLOT_W-1:0] slot_kept;

    if (k < WINDOW - 1) begin : g_inner
      assign bank_behind = bank[k+1];
    end else begin : g_edge
      always_comb begin
        bank_behind = '0;
        bank_behind[slot_bank[slot[k+1]]] = valid[k+1];
      end
    end

    assign bank_moved = append_shifted[k] ? push_bank : bank_behind;
    assign bank_kept = append_kept[k] ? push_bank : bank[k];
    assign slot_moved = append_shifted[k] ? allocate_index : slot[k+1];
    assign slot_kept = append_kept[k] ? allocate_index : slot[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        bank[k] <= '0;
      end else begin
        bank[k] <= shift[k] ? bank_moved : bank_kept;
      end
    end

    always_ff @(posedge clk) begin
      slot[k] <= shift[k] ? slot_moved : slot_kept;
    end
  end

  // move the positions behind the window, which keep only the slot
  for (genvar k = WINDOW; k < DEPTH; k++) begin : g_behind
    logic [SLOT_W-1:0] slot_moved;
    logic [SLOT_W-1:0] slot_kept;

    if (k < DEPTH - 1) begin : g_inner
      assign slot_moved = append_shifted[k] ? allocate_index : slot[k+1];
    end else begin : g_last
      assign slot_moved = allocate_index;
    end

    assign slot_kept = append_kept[k] ? allocate_index : slot[k];

    always_ff @(posedge clk) begin
      slot[k] <= any_take ? slot_moved : slot_kept;
    end
  end

  // bid from the window
  assign head_bank = bank[0];

  always_comb begin
    for (int k = 1; k < WINDOW; k++) begin
      bid_bank[(k-1)*16 +: 16] = bank[k];
    end
  end

  // select the slot of the taken position
  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      take_slot[s] = 1'b0;
      for (int k = 0; k < WINDOW; k++) begin
        take_slot[s] = take_slot[s] | (take[k] & (slot[k] == SLOT_W'(s)));
      end
    end
    take_write_slot = take_slot & slot_write;
  end

endmodule
