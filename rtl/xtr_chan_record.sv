// Channel response record writer
module xtr_chan_record
  import xtr_pkg::*;
(
  input  logic              gated_clk,
  input  logic              rst,

  // micro-operations issued in decode
  input  logic              rec_store,
  input  logic              rec_pad,
  input  logic              rec_header,

  // write acknowledges
  input  logic              write_ack,
  input  logic              write_ack_parity,

  input  logic [10:0]       rsize,
  input  logic [POS_W-1:0]  r_head_pub,
  output logic [POS_W-1:0]  r_tail_pub,

  // open record
  output logic [9:0]        rec_words,
  output logic [9:0]        rec_offset,
  output logic [9:0]        rec_start_offset,
  output logic [7:0]        rec_seq,
  output logic              rec_padded,
  output logic              rec_at_limit,
  output logic              rec_blocked,
  output logic              publish_pending
);

  logic [POS_W-1:0] pending_end [2];
  logic [1:0]       pending_valid;
  logic [5:0]       write_count [2];
  logic             publish_parity;
  logic             publish;
  logic             parity;
  logic [9:0]       half_ring;
  logic [POS_W-1:0] used;
  logic             ring_full;
  logic             write_uop;
  logic [POS_W-1:0] rec_pos;
  logic [9:0]       rec_start;

  assign parity = rec_seq[0];
  assign rec_offset = rec_pos[9:0];
  assign rec_start_offset = rec_start;
  assign write_uop = rec_store || rec_pad || rec_header;

  // A store that finds the record at half the ring less one word closes it first.
  assign half_ring = rsize[10:1];
  assign rec_at_limit = rec_words >= half_ring - 1'b1;

  // room for the word at rec_pos, which also covers the header slot behind it
  assign used = rec_pos - r_head_pub;
  assign ring_full = (used[POS_W-1:11] != '0) || (used[10:0] >= rsize);

  // Write acknowledges carry only the record's parity, so a record may not start writing
  // while the previous record of the same parity is still unpublished.
  assign rec_blocked = ring_full || (rec_words == 10'd1 && pending_valid[parity]);

  // publish closed records in order once all their writes are acknowledged
  assign publish = pending_valid[publish_parity] && write_count[publish_parity] == '0;
  assign publish_pending = publish;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rec_start <= '0;
      rec_pos <= 16'd1;
      rec_words <= 10'd1;
      rec_seq <= '0;
      rec_padded <= 1'b0;
    end else if (rec_header) begin
      rec_start <= rec_pos[9:0];
      rec_pos <= rec_pos + 1'b1;
      rec_words <= 10'd1;
      rec_seq <= rec_seq + 1'b1;
      rec_padded <= 1'b0;
    end else if (rec_store || rec_pad) begin
      rec_pos <= rec_pos + 1'b1;
      rec_words <= rec_words + 1'b1;
      if (rec_pad) begin
        rec_padded <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_valid <= '0;
      pending_end[0] <= '0;
      pending_end[1] <= '0;
      write_count[0] <= '0;
      write_count[1] <= '0;
      publish_parity <= 1'b0;
      r_tail_pub <= '0;
    end else begin
      if (publish) begin
        r_tail_pub <= pending_end[publish_parity];
        publish_parity <= !publish_parity;
      end
      for (int p = 0; p < 2; p++) begin
        if (rec_header && parity == 1'(p)) begin
          pending_valid[p] <= 1'b1;
          pending_end[p] <= rec_pos;
        end else if (publish && publish_parity == 1'(p)) begin
          pending_valid[p] <= 1'b0;
        end
        write_count[p] <= write_count[p] + 6'(write_uop && parity == 1'(p))
                                         - 6'(write_ack && write_ack_parity == 1'(p));
      end
    end
  end

endmodule
