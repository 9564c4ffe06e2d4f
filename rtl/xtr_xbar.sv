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

  logic [NUM_REQ*WINDOW-1:0]    bid_valid;
  logic [NUM_REQ*WINDOW*16-1:0] bid_bank;
  logic [NUM_REQ*WINDOW-1:0]    take;
  logic [NUM_REQ*16-1:0]        accept_bank;
  logic [15:0]                  bank_accept;
  logic [NUM_REQ-1:0]           taken;
  logic [NUM_REQ*DEPTH-1:0]     take_slot;
  logic [NUM_REQ-1:0]           take_write;
  logic [NUM_REQ*TAG_W-1:0]     take_tag;
  logic [NUM_REQ*DEPTH-1:0]     read_slot;
  logic [NUM_REQ-1:0]           read_write;
  logic [NUM_REQ*8-1:0]         read_row;
  logic [NUM_REQ*64-1:0]        read_wdata;
  logic [15:0]                  command_valid;
  logic [NUM_REQ-1:0]           command_owner [16];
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
      .clk       (clk),
      .rst       (rst),
      .push      (req_valid[r]),
      .push_write(req_write[r]),
      .push_addr (req_addr[r*12 +: 12]),
      .push_wdata(req_wdata[r*64 +: 64]),
      .push_tag  (req_tag[r*TAG_W +: TAG_W]),
      .bid_valid (bid_valid[r*WINDOW +: WINDOW]),
      .bid_bank  (bid_bank[r*WINDOW*16 +: WINDOW*16]),
      .take      (take[r*WINDOW +: WINDOW]),
      .take_slot (take_slot[r*DEPTH +: DEPTH]),
      .take_write(take_write[r]),
      .take_tag  (take_tag[r*TAG_W +: TAG_W]),
      .read_slot (read_slot[r*DEPTH +: DEPTH]),
      .read_write(read_write[r]),
      .read_row  (read_row[r*8 +: 8]),
      .read_wdata(read_wdata[r*64 +: 64])
    );

    assign taken[r] = |take[r*WINDOW +: WINDOW];
  end

  // matching
  xtr_xbar_match #(
    .NUM_REQ(NUM_REQ),
    .WINDOW (WINDOW)
  ) u_match (
    .clk        (clk),
    .rst        (rst),
    .bid_valid  (bid_valid),
    .bid_bank   (bid_bank),
    .take       (take),
    .accept_bank(accept_bank),
    .bank_valid (bank_accept)
  );

  // return a credit for every entry taken
  always_ff @(posedge clk) begin
    if (rst) begin
      req_credit <= '0;
    end else begin
      req_credit <= taken;
    end
  end

  // E2 bank command registers
  // They hold the grant, that is which requester owns each bank and which slot each
  // requester's taken entry sits in. The row and data are selected from the slot after E2, so
  // no 64-bit select hangs on the matching path.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= '0;
      read_slot <= '0;
      for (int b = 0; b < 16; b++) begin
        command_owner[b] <= '0;
      end
    end else begin
      command_valid <= bank_accept;
      read_slot <= take_slot;
      for (int b = 0; b < 16; b++) begin
        for (int r = 0; r < NUM_REQ; r++) begin
          command_owner[b][r] <= accept_bank[r*16+b];
        end
      end
    end
  end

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
    .grant_valid(taken),
    .grant_write(take_write),
    .grant_tag  (take_tag),
    .grant_bank (accept_bank),
    .bank_rdata (bank_rdata),
    .rsp_valid  (rsp_valid),
    .rsp_write  (rsp_write),
    .rsp_tag    (rsp_tag),
    .rsp_rdata  (rsp_rdata)
  );

endmodule
