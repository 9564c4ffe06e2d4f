// Crossbar and transaction memory banks
module xtr_xbar
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6,
  localparam int NUM_REQ = NUM_CHANNELS + 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [NUM_REQ-1:0]       req_valid,
  input  logic [NUM_REQ-1:0]       req_write,
  input  logic [NUM_REQ*12-1:0]    req_addr,
  input  logic [NUM_REQ*64-1:0]    req_wdata,
  input  logic [NUM_REQ*TAG_W-1:0] req_tag,
  output logic [NUM_REQ-1:0]       req_credit,
  output logic [NUM_REQ-1:0]       rsp_valid,
  output logic [NUM_REQ-1:0]       rsp_write,
  output logic [NUM_REQ*TAG_W-1:0] rsp_tag,
  output logic [NUM_REQ*64-1:0]    rsp_rdata
);

  localparam int WINDOW = XBAR_LOOKAHEAD;
  localparam int DEPTH = XBAR_QUEUE_DEPTH;
  localparam int BIDS = WINDOW - 1;

  logic [NUM_REQ*16-1:0]        head_bank;
  logic [NUM_REQ*BIDS*16-1:0]   bid_bank;
  logic [NUM_REQ*WINDOW-1:0]    granted;
  logic [NUM_REQ-1:0]           taken;
  logic [NUM_REQ*16-1:0]        accept_bank;
  logic [15:0]                  bank_accept;
  logic [NUM_REQ*DEPTH-1:0]     take_slot;
  logic [NUM_REQ*DEPTH-1:0]     take_write_slot;
  logic [NUM_REQ-1:0]           read_write;
  logic [NUM_REQ*8-1:0]         read_row;
  logic [NUM_REQ*64-1:0]        read_wdata;
  logic [NUM_REQ*TAG_W-1:0]     read_tag;
  logic [15:0]                  command_valid;
  logic [NUM_REQ-1:0]           command_owner [16];
  logic [NUM_REQ*DEPTH-1:0]     command_slot;
  logic [NUM_REQ*DEPTH-1:0]     command_write_slot;
  logic [NUM_REQ-1:0]           command_taken;
  logic [NUM_REQ*16-1:0]        command_bank;
  logic [15:0]                  command_write;
  logic [7:0]                   command_row   [16];
  logic [63:0]                  command_wdata [16];
  logic [16*64-1:0]             bank_rdata;

  // E1 slot queues
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_queue
    xtr_xbar_queue #(
      .TAG_W (TAG_W),
      .DEPTH (DEPTH),
      .WINDOW(WINDOW)
    ) u_queue (
      .clk            (clk),
      .rst            (rst),
      .push           (req_valid[r]),
      .push_write     (req_write[r]),
      .push_addr      (req_addr[r*12 +: 12]),
      .push_wdata     (req_wdata[r*64 +: 64]),
      .push_tag       (req_tag[r*TAG_W +: TAG_W]),
      .head_bank      (head_bank[r*16 +: 16]),
      .bid_bank       (bid_bank[r*BIDS*16 +: BIDS*16]),
      .granted        (granted[r*WINDOW +: WINDOW]),
      .take_slot      (take_slot[r*DEPTH +: DEPTH]),
      .take_write_slot(take_write_slot[r*DEPTH +: DEPTH]),
      .read_valid     (command_taken[r]),
      .read_slot      (command_slot[r*DEPTH +: DEPTH]),
      .read_write_slot(command_write_slot[r*DEPTH +: DEPTH]),
      .read_write     (read_write[r]),
      .read_row       (read_row[r*8 +: 8]),
      .read_wdata     (read_wdata[r*64 +: 64]),
      .read_tag       (read_tag[r*TAG_W +: TAG_W])
    );
  end

  // matching
  xtr_xbar_match #(
    .NUM_REQ(NUM_REQ),
    .WINDOW (WINDOW)
  ) u_match (
    .clk        (clk),
    .rst        (rst),
    .head_bank  (head_bank),
    .bid_bank   (bid_bank),
    .granted    (granted),
    .taken      (taken),
    .accept_bank(accept_bank),
    .bank_valid (bank_accept)
  );

  // E2 bank command registers
  // They hold only one-hot selects: the bank and slot of each requester's taken entry, which also
  // tell each bank its owner. Row, data, write flag and tag are read from the slot after E2.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= '0;
      command_taken <= '0;
    end else begin
      command_valid <= bank_accept;
      command_taken <= taken;
    end
  end

  always_ff @(posedge clk) begin
    command_slot <= take_slot;
    command_write_slot <= take_write_slot;
    command_bank <= accept_bank;
  end

  // read each bank's owner from the granted banks
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        command_owner[b][r] = command_bank[r*16+b];
      end
    end
  end

  // return a credit for every entry taken
  assign req_credit = command_taken;

  // select each bank's row and data
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      command_write[b] = 1'b0;
      command_row[b] = '0;
      command_wdata[b] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        command_write[b] = command_write[b] | (command_owner[b][r] & read_write[r]);
        command_row[b] = command_row[b] | ({8{command_owner[b][r]}} & read_row[r*8 +: 8]);
        command_wdata[b] = command_wdata[b] | ({64{command_owner[b][r]}} & read_wdata[r*64 +: 64]);
      end
    end
  end

  // E3 banks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    xtr_bank_ram u_bank (
      .clk   (clk),
      .enable(command_valid[b]),
      .write (command_write[b]),
      .row   (command_row[b]),
      .wdata (command_wdata[b]),
      .rdata (bank_rdata[b*64 +: 64])
    );
  end

  // E4 and E5 return
  xtr_xbar_return #(
    .NUM_REQ(NUM_REQ),
    .TAG_W  (TAG_W)
  ) u_return (
    .clk        (clk),
    .rst        (rst),
    .grant_valid(command_taken),
    .grant_write(read_write),
    .grant_tag  (read_tag),
    .grant_bank (command_bank),
    .bank_rdata (bank_rdata),
    .rsp_valid  (rsp_valid),
    .rsp_write  (rsp_write),
    .rsp_tag    (rsp_tag),
    .rsp_rdata  (rsp_rdata)
  );

endmodule
