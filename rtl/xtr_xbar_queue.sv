// Crossbar slot queue
module xtr_xbar_queue #(
  parameter int TAG_W  = 5,
  parameter int DEPTH  = 8,
  parameter int WINDOW = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  // E0 request
  input  logic                 push,
  input  logic                 push_write,
  input  logic [11:0]          push_addr,
  input  logic [63:0]          push_wdata,
  input  logic [TAG_W-1:0]     push_tag,
  // bids of the first WINDOW entries
  output logic [WINDOW-1:0]    bid_valid,
  output logic [WINDOW*16-1:0] bid_bank,
  // entry taken by the matcher
  input  logic [WINDOW-1:0]    take,
  output logic [DEPTH-1:0]     take_slot,
  output logic                 take_write,
  output logic [TAG_W-1:0]     take_tag,
  // slot read by the bank command, one cycle after the take
  input  logic [DEPTH-1:0]     read_slot,
  output logic                 read_write,
  output logic [7:0]           read_row,
  output logic [63:0]          read_wdata
);

  // The write flag, row and data stay in a fixed slot from the push until the cycle after the
  // take, when the bank command reads them. The slot is freed at the take, so the earliest
  // push into it lands at the same edge as the SRAM captures the old contents.
  //
  // The age order is a short list of positions, 0 the oldest, that closes up when an entry
  // leaves. Every entry in the window bids. A younger entry on the same bank as an older one is
  // granted only together with it, and the matcher accepts the oldest granted entry, so a bank
  // always serves a requester's entries in age order without a compare in the queue.

  // slots
  logic [DEPTH-1:0]   busy;
  logic               slot_write [DEPTH];
  logic [7:0]         slot_row   [DEPTH];
  logic [63:0]        slot_wdata [DEPTH];
  logic [DEPTH-1:0]   allocate;

  // positions
  logic [DEPTH-1:0]   valid;
  logic [DEPTH-1:0]   slot   [DEPTH];
  logic [15:0]        bank   [DEPTH];
  logic [DEPTH-1:0]   write;
  logic [TAG_W-1:0]   tag    [DEPTH];
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   valid_kept;
  logic [DEPTH-1:0]   insert;

  logic [3:0]         push_bank_index;
  logic [15:0]        push_bank;

  // decode the bank of the new request
  assign push_bank_index = push_addr[3:0] + push_addr[11:8];

  always_comb begin
    push_bank = '0;
    push_bank[push_bank_index] = 1'b1;
  end

  // pick the first slot free before this edge
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < DEPTH; s++) begin
      allocate[s] = push & ~busy[s] & ~seen;
      seen = seen | ~busy[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~take_slot) | allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (allocate[s]) begin
        slot_write[s] <= push_write;
        slot_row[s] <= push_addr[11:4];
        slot_wdata[s] <= push_wdata;
      end
    end
  end

  // close up behind the taken entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      shift[k] = 1'b0;
      for (int i = 0; i < WINDOW; i++) begin
        if (i <= k) begin
          shift[k] = shift[k] | take[i];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      valid_kept[k] = shift[k] ? valid[k+1] : valid[k];
    end
    valid_kept[DEPTH-1] = valid[DEPTH-1] & ~shift[DEPTH-1];
  end

  // add the new entry behind the last one kept
  always_comb begin
    insert[0] = push & ~valid_kept[0];
    for (int k = 1; k < DEPTH; k++) begin
      insert[k] = push & ~valid_kept[k] & valid_kept[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_kept | insert;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_position
    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (insert[k]) begin
          slot[k] <= allocate;
          bank[k] <= push_bank;
          write[k] <= push_write;
          tag[k] <= push_tag;
        end else if (shift[k]) begin
          slot[k] <= slot[k+1];
          bank[k] <= bank[k+1];
          write[k] <= write[k+1];
          tag[k] <= tag[k+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (insert[k]) begin
          slot[k] <= allocate;
          bank[k] <= push_bank;
          write[k] <= push_write;
          tag[k] <= push_tag;
        end
      end
    end
  end

  // bid from the first WINDOW entries
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      bid_valid[i] = valid[i];
      bid_bank[i*16 +: 16] = bank[i];
    end
  end

  // select the taken entry
  always_comb begin
    take_slot = '0;
    take_write = 1'b0;
    take_tag = '0;
    for (int i = 0; i < WINDOW; i++) begin
      take_slot = take_slot | ({DEPTH{take[i]}} & slot[i]);
      take_write = take_write | (take[i] & write[i]);
      take_tag = take_tag | ({TAG_W{take[i]}} & tag[i]);
    end
  end

  // read the slot for the bank command
  always_comb begin
    read_write = 1'b0;
    read_row = '0;
    read_wdata = '0;
    for (int s = 0; s < DEPTH; s++) begin
      read_write = read_write | (read_slot[s] & slot_write[s]);
      read_row = read_row | ({8{read_slot[s]}} & slot_row[s]);
      read_wdata = read_wdata | ({64{read_slot[s]}} & slot_wdata[s]);
    end
  end

endmodule
