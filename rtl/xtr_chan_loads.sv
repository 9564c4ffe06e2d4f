// Channel loads and queue position
module xtr_chan_loads
  import xtr_pkg::*;
(
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst,
  input  logic                     clear,

  // queue claims in decode
  input  logic                     queue_claim,
  input  logic [POS_W-1:0]         q_tail_pub,
  output logic [POS_W-1:0]         queue_claim_pos,
  output logic                     queue_ready,
  output logic                     queue_room,
  output logic [POS_W-1:0]         q_head_pub,
  output logic                     retire_pending,

  // requests leaving the memory stage
  input  logic                     issued,
  input  logic                     issue_write,
  input  logic [3:0]               issue_tag,
  input  logic [5:0]               issue_dest,
  output logic                     slot_free,
  output logic [2:0]               slot,

  // crossbar returns
  input  logic                     resp_valid,
  input  logic                     resp_write,
  input  logic [TAG_W-1:0]         resp_tag,
  input  logic [WORD_W-1:0]        resp_rdata,

  // register and drive buffer writes
  output logic                     reg_return,
  output logic [1:0]               reg_return_index,
  output logic [2:0]               reg_return_seq,
  output logic                     drive_fill,
  output logic [DRIVE_INDEX_W-1:0] drive_fill_index,
  output logic [WORD_W-1:0]        return_data,
  output logic                     write_ack,
  output logic                     write_ack_parity
);

  // table entry: live, drive, then a drive index or a register and its sequence number
  logic [6:0]       queue_table [8];
  logic [6:0]       slot_table [8];
  logic [7:0]       queue_returned;
  logic [7:0]       slot_busy;
  logic [POS_W-1:0] claim_base;
  logic             claim_last;
  logic             claim_seen;
  logic [10:0]      tail_ahead;
  logic             ready_same;
  logic             ready_after;
  logic [3:0]       queue_inflight;
  logic             read_return;
  logic [6:0]       entry;
  logic             retire;
  logic             issue_queue;
  logic             issue_slot;

  // A claim is added to the position and the count at the edge after the LDQ issues, so
  // those adders are enabled from a register. Decode sees the sums.
  assign queue_claim_pos = claim_base + POS_W'(claim_last);
  assign queue_room = queue_inflight + 4'(claim_last) != 4'd8;
  assign slot_free = !(&slot_busy);

  // take the lowest free address read slot
  always_comb begin
    slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        slot = 3'(i);
      end
    end
  end

  assign issue_queue = issued && !issue_write && !issue_tag[3];
  assign issue_slot = issued && !issue_write && issue_tag[3];

  // look up the destination of a read return
  assign read_return = resp_valid && resp_tag[4];
  assign entry = resp_tag[3] ? slot_table[resp_tag[2:0]] : queue_table[resp_tag[2:0]];
  assign reg_return = read_return && entry[6] && !entry[5];
  assign reg_return_index = entry[4:3];
  assign reg_return_seq = entry[2:0];
  assign drive_fill = read_return && entry[6] && entry[5];
  assign drive_fill_index = entry[DRIVE_INDEX_W-1:0];
  assign return_data = resp_rdata;
  assign write_ack = resp_valid && resp_write;
  assign write_ack_parity = resp_tag[0];

  // Compare the published tail with the claim position, both as it is and one further, on the
  // ungated clock so that a stopped channel follows the tail. Whether this cycle claims then
  // only selects between the two flags in the next cycle. Decode sees the tail one cycle late,
  // which only delays an LDQ. The tail is never more than a ring of 1,024 words ahead of the
  // claim position, so 11 bits of the distance decide.
  assign tail_ahead = q_tail_pub[10:0] - claim_base[10:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_seen <= 1'b0;
      ready_same <= 1'b0;
      ready_after <= 1'b0;
    end else begin
      claim_seen <= queue_claim;
      ready_same <= tail_ahead != 11'(claim_last);
      ready_after <= tail_ahead != 11'(claim_last) + 11'd1;
    end
  end

  assign queue_ready = claim_seen ? ready_after : ready_same;

  // The head advances over returned reads in queue order, one word per cycle.
  assign retire = queue_returned[q_head_pub[2:0]];
  assign retire_pending = retire;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      claim_base <= '0;
      claim_last <= 1'b0;
      q_head_pub <= '0;
      queue_inflight <= '0;
      queue_returned <= '0;
    end else begin
      claim_base <= queue_claim_pos;
      claim_last <= queue_claim;
      if (retire) begin
        q_head_pub <= q_head_pub + 1'b1;
      end
      queue_inflight <= queue_inflight + 4'(claim_last) - 4'(retire);
      for (int i = 0; i < 8; i++) begin
        if (read_return && !resp_tag[3] && resp_tag[2:0] == 3'(i)) begin
          queue_returned[i] <= 1'b1;
        end else if (retire && q_head_pub[2:0] == 3'(i)) begin
          queue_returned[i] <= 1'b0;
        end
      end
    end
  end

  // Restart marks the reads in flight dead: they still retire, but write nothing.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_busy <= '0;
      for (int i = 0; i < 8; i++) begin
        queue_table[i] <= '0;
        slot_table[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (clear) begin
          queue_table[i][6] <= 1'b0;
          slot_table[i][6] <= 1'b0;
        end
        if (issue_queue && issue_tag[2:0] == 3'(i)) begin
          queue_table[i] <= {1'b1, issue_dest};
        end
        if (issue_slot && slot == 3'(i)) begin
          slot_table[i] <= {1'b1, issue_dest};
          slot_busy[i] <= 1'b1;
        end else if (read_return && resp_tag[3] && resp_tag[2:0] == 3'(i)) begin
          slot_busy[i] <= 1'b0;
        end
      end
    end
  end

endmodule
