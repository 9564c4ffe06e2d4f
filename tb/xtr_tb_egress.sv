// Host egress monitor and record framing checks
`timescale 1ns/1ps
module xtr_tb_egress (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_rst_n,
  input  logic         egress_valid,
  output logic         egress_ready,
  input  logic [127:0] egress_data,
  input  logic [2:0]   egress_chan,
  input  logic         egress_last,
  output logic         beat_valid,
  output logic [2:0]   beat_chan,
  output logic         beat_first,
  output logic         beat_last,
  output logic [127:0] beat_data,
  output logic         cut_valid,
  output logic [2:0]   cut_chan,
  output logic         cut_host
);
  import xtr_tb_pkg::*;

  bit armed;
  int ready_mode;
  int ready_pct;
  logic [31:0] lfsr;
  int received;
  int received_chan [8];
  int records;
  int host_reset_edges;
  int core_reset_edges;
  bit core_was_reset;

  // framing state of the record in progress
  bit in_record;
  logic [2:0] record_chan;
  int record_beats;
  int beats_seen;

  initial begin
    armed = 0;
    ready_mode = READY_ALWAYS;
    ready_pct = 100;
    lfsr = 32'hace1_2468;
    received = 0;
    records = 0;
    host_reset_edges = 0;
    core_reset_edges = 0;
    core_was_reset = 0;
    in_record = 0;
    record_chan = '0;
    record_beats = 0;
    beats_seen = 0;
    for (int c = 0; c < 8; c++) received_chan[c] = 0;
    egress_ready = 0;
    beat_valid = 0;
    beat_chan = '0;
    beat_first = 0;
    beat_last = 0;
    beat_data = '0;
    cut_valid = 0;
    cut_chan = '0;
    cut_host = 0;
  end

  function automatic void set_pattern(logic [31:0] seed);
    lfsr = seed == 0 ? 32'h1 : seed;
    ready_mode = READY_PATTERN;
  endfunction

  function automatic bit next_pattern();
    lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'hA300_0000 : lfsr >> 1;
    return lfsr[0];
  endfunction

  // abandon a record cut off by a reset
  task automatic cut_record(input bit host);
    if (in_record) begin
      cut_valid <= 1;
      cut_chan <= record_chan;
      cut_host <= host;
    end
    in_record = 0;
  endtask

  always @(posedge host_clk) begin
    logic [63:0] header;
    beat_valid <= 0;
    cut_valid <= 0;

    // A reset cuts off the record in progress. The host side is reset from
    // the second edge after host_rst_n falls, so beats at the first two edges
    // still count. After a core reset the cut is seen once the core is back,
    // since beats in flight may still arrive.
    if (!host_rst_n && host_reset_edges >= 2) cut_record(1);
    if (!core_rst_n) core_was_reset = 1;
    else if (core_was_reset) begin
      cut_record(0);
      core_was_reset = 0;
    end

    if (egress_valid && egress_ready && (host_rst_n || host_reset_edges < 2)) begin
      received++;
      received_chan[egress_chan]++;
      beat_valid <= 1;
      beat_chan <= egress_chan;
      beat_last <= egress_last;
      beat_data <= egress_data;
      beat_first <= !in_record;
      if (!in_record) begin
        header = egress_data[63:0];
        record_chan = egress_chan;
        record_beats = int'(header[15:0]) / 2;
        beats_seen = 1;
        if (int'(egress_chan) >= num_channels)
          fail($sformatf("egress record on channel %0d", egress_chan));
        if (header[50:48] != egress_chan)
          fail($sformatf("record header 0x%016h names channel %0d, sent on egress_chan %0d",
                         header, header[50:48], egress_chan));
        if (header[15:0] < 2 || header[0])
          fail($sformatf("record header 0x%016h has an odd or short length", header));
        if (header[63:51] != '0 || header[23:18] != '0)
          fail($sformatf("record header 0x%016h has reserved bits set", header));
        in_record = !egress_last;
      end else begin
        beats_seen++;
        if (egress_chan != record_chan)
          fail($sformatf("egress beat of channel %0d inside a record of channel %0d",
                         egress_chan, record_chan));
        if (egress_last) in_record = 0;
      end
      if (egress_last != (beats_seen == record_beats))
        fail($sformatf("egress_last %0b on beat %0d of a %0d-beat record of channel %0d",
                       egress_last, beats_seen, record_beats, record_chan));
      if (egress_last) records++;
      if (beats_seen >= record_beats) in_record = 0;
    end

    // ready for the next cycle
    case (ready_mode)
      READY_ALWAYS: egress_ready <= 1;
      READY_PATTERN: egress_ready <= next_pattern();
      READY_RANDOM: egress_ready <= int'($urandom_range(99)) < ready_pct;
      default: egress_ready <= 0;
    endcase
  end

  // egress closed while the logic behind it is in reset
  always @(posedge host_clk) begin
    host_reset_edges <= host_rst_n ? 0 : host_reset_edges + 1;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (armed) begin
      if (host_reset_edges >= 2 && egress_valid)
        fail("egress_valid high while host_rst_n is asserted");
      if (core_reset_edges >= 5 && egress_valid)
        fail("egress_valid high while core_rst_n is asserted");
    end
  end

endmodule
