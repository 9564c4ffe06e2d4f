// Channel response record writer
module xtr_chan_record
  import xtr_pkg::*;
(
  input  logic              clk,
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
  output logic              publish_pending,
  output logic              record_open
);

  logic [POS_W-1:0] pending_end [2];
  logic [1:0]       pending_valid;
  logic [5:0]       write_count [2];
  logic             publish_parity;
  logic             publish;
  logic             parity;
  logic             write_uop;
  logic             word_uop;
  logic             write_last;
  logic             word_last;
  logic             header_last;
  logic             parity_last;
  logic [POS_W-1:0] pos_base;
  logic [9:0]       words_base;
  logic [7:0]       seq_base;
  logic [POS_W-1:0] rec_pos;
  logic [9:0]       start_base;
  logic             rec_first;
  logic [9:0]       half_ring;
  logic [11:0]      head_seen;
  logic [11:0]      used;
  logic             write_seen;
  logic             header_seen;
  logic             word_seen;
  logic             full_same;
  logic             full_after;
  logic             limit_same;
  logic             limit_after;
  logic             limit_header;

  assign write_uop = rec_store || rec_pad || rec_header;
  assign word_uop = rec_store || rec_pad;

  // The micro-operations of a cycle are added to the position, length and sequence number at
  // the next edge, so those adders are enabled from registers. Decode sees the sums.
  assign rec_pos = pos_base + POS_W'(write_last);
  assign rec_words = header_last ? 10'd1 : words_base + 10'(word_last);
  assign rec_seq = seq_base + 8'(header_last);
  assign parity = rec_seq[0];
  assign rec_offset = rec_pos[9:0];

  // A header's position becomes the next record's start, and the closed record's end, at the
  // edge after the header issues. The base position holds it by then.
  assign rec_start_offset = header_last ? pos_base[9:0] : start_base;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_last <= 1'b0;
      word_last <= 1'b0;
      header_last <= 1'b0;
      parity_last <= 1'b0;
      pos_base <= 16'd1;
      words_base <= 10'd1;
      seq_base <= '0;
    end else begin
      write_last <= write_uop;
      word_last <= word_uop;
      header_last <= rec_header;
      parity_last <= parity;
      pos_base <= rec_pos;
      words_base <= rec_words;
      seq_base <= rec_seq;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      start_base <= '0;
    end else begin
      start_base <= rec_start_offset;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rec_padded <= 1'b0;
      rec_first <= 1'b1;
    end else if (rec_header) begin
      rec_padded <= 1'b0;
      rec_first <= 1'b1;
    end else if (word_uop) begin
      rec_first <= 1'b0;
      if (rec_pad) begin
        rec_padded <= 1'b1;
      end
    end
  end

  // The decode waits read the ring and length limits as flags on the ungated clock, so a
  // stopped channel follows the head and the ring size. Each flag is kept for the position
  // and length as they are and one word further, and the micro-operation of the cycle, seen
  // through a register, selects between them in the next cycle.
  assign half_ring = rsize[10:1];

  // room for the word at rec_pos, which also covers the header slot behind it
  // The head comes from the host band and is registered here first. A head seen two cycles
  // late only delays a store into a full ring. The ring never holds more than 1,024 words, so
  // 12 bits of the distance decide. The distance and the length are compared from their base
  // registers against the limit less 0, 1 or 2, and the word of the last cycle selects.
  assign used = pos_base[11:0] - head_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seen <= '0;
      write_seen <= 1'b0;
      header_seen <= 1'b0;
      word_seen <= 1'b0;
      full_same <= 1'b0;
      full_after <= 1'b0;
      limit_same <= 1'b0;
      limit_after <= 1'b0;
      limit_header <= 1'b0;
    end else begin
      head_seen <= r_head_pub[11:0];
      write_seen <= write_uop;
      header_seen <= rec_header;
      word_seen <= word_uop;
      limit_header <= 10'd1 >= half_ring - 10'd1;
      full_same <= write_last ? used >= 12'(rsize) - 12'd1 : used >= 12'(rsize);
      full_after <= write_last ? used >= 12'(rsize) - 12'd2 : used >= 12'(rsize) - 12'd1;
      if (header_last) begin
        limit_same <= 10'd1 >= half_ring - 10'd1;
        limit_after <= 10'd1 >= half_ring - 10'd2;
      end else if (word_last) begin
        limit_same <= words_base >= half_ring - 10'd2;
        limit_after <= words_base >= half_ring - 10'd3;
      end else begin
        limit_same <= words_base >= half_ring - 10'd1;
        limit_after <= words_base >= half_ring - 10'd2;
      end
    end
  end

  // A store that finds the record at half the ring less one word closes it first.
  assign rec_at_limit = header_seen ? limit_header : (word_seen ? limit_after : limit_same);

  // Write acknowledges carry only the record's parity, so a record may not start writing
  // while the previous record of the same parity is still unpublished.
  assign rec_blocked = (write_seen ? full_after : full_same) || (rec_first && pending_valid[parity]);

  // publish closed records in order once all their writes are acknowledged
  assign publish = pending_valid[publish_parity] && write_count[publish_parity] == '0
                && !(write_last && parity_last == publish_parity);
  assign publish_pending = publish;

  // a record started or closed and not yet published
  assign record_open = !rec_first || pending_valid != '0;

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
        end else if (publish && publish_parity == 1'(p)) begin
          pending_valid[p] <= 1'b0;
        end
        if (header_last && parity_last == 1'(p)) begin
          pending_end[p] <= pos_base;
        end
        write_count[p] <= write_count[p] + 6'(write_last && parity_last == 1'(p))
                                         - 6'(write_ack && write_ack_parity == 1'(p));
      end
    end
  end

endmodule
