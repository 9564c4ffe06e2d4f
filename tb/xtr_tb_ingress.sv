// Host ingress driver
`timescale 1ns/1ps
module xtr_tb_ingress (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_rst_n,
  output logic         ingress_valid,
  input  logic [7:0]   ingress_ready,
  output logic [127:0] ingress_data,
  output logic [2:0]   ingress_chan,
  output logic         ingress_last,
  output logic         accept_valid,
  output logic [2:0]   accept_chan,
  output logic         accept_last,
  output logic [127:0] accept_data
);
  import xtr_tb_pkg::*;

  // beats waiting per channel, {last, data}
  logic [128:0] pending [8][$];
  // channel order of every beat, used in strict order only
  int order [$];

  bit armed;
  bit strict_ready;
  bit strict_order;
  bit hold_beat;
  int density;
  logic [31:0] rng;
  int round;
  int accepted;
  int accepted_chan [8];
  int host_reset_edges;
  int core_reset_edges;
  int since_accept;
  logic [7:0] ready_seen;
  bit in_txn [8];

  initial begin
    armed = 0;
    strict_ready = 0;
    strict_order = 0;
    hold_beat = 0;
    density = 100;
    rng = 32'h1234_5678;
    round = 0;
    accepted = 0;
    host_reset_edges = 0;
    core_reset_edges = 0;
    since_accept = 100;
    ready_seen = '0;
    for (int c = 0; c < 8; c++) begin
      accepted_chan[c] = 0;
      in_txn[c] = 0;
    end
    ingress_valid = 0;
    ingress_data = '0;
    ingress_chan = '0;
    ingress_last = 0;
    accept_valid = 0;
    accept_chan = '0;
    accept_last = 0;
    accept_data = '0;
  end

  function automatic void push(int channel, bit last, logic [127:0] data);
    pending[channel].push_back({last, data});
    order.push_back(channel);
  endfunction

  function automatic int backlog();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++) total += pending[c].size();
    return total;
  endfunction

  function automatic int backlog_chan(int channel);
    return pending[channel].size();
  endfunction

  function automatic void clear();
    for (int c = 0; c < 8; c++) pending[c].delete();
    order.delete();
  endfunction

  // drop the rest of a transaction already started, as a host that was reset
  function automatic void abandon_started();
    for (int c = 0; c < 8; c++) begin
      if (in_txn[c]) begin
        while (pending[c].size() > 0) begin
          logic [128:0] beat;
          beat = pending[c].pop_front();
          for (int i = 0; i < order.size(); i++)
            if (order[i] == c) begin
              order.delete(i);
              break;
            end
          if (beat[128]) break;
        end
        in_txn[c] = 0;
      end
    end
  endfunction

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // pick the channel of the next beat
  function automatic int choose();
    int c;
    if (strict_order) return order.size() > 0 ? order[0] : -1;
    for (int i = 0; i < 8; i++) begin
      c = (round + i) % 8;
      if (pending[c].size() > 0 && ingress_ready[c]) return c;
    end
    for (int i = 0; i < 8; i++) begin
      c = (round + i) % 8;
      if (pending[c].size() > 0) return c;
    end
    return -1;
  endfunction

  always @(posedge host_clk) begin
    int c;
    bit accept_now;
    logic [128:0] beat;
    accept_valid <= 0;

    // transfer of the beat presented in this cycle
    accept_now = ingress_valid && ingress_ready[ingress_chan] && host_rst_n;
    if (accept_now) begin
      c = int'(ingress_chan);
      beat = pending[c].pop_front();
      for (int i = 0; i < order.size(); i++)
        if (order[i] == c) begin
          order.delete(i);
          break;
        end
      if (beat[127:0] !== ingress_data || beat[128] !== ingress_last)
        fail("ingress driver lost track of its beat");
      in_txn[c] = !ingress_last;
      accepted++;
      accepted_chan[c]++;
      accept_valid <= 1;
      accept_chan <= ingress_chan;
      accept_last <= ingress_last;
      accept_data <= ingress_data;
    end
    round = (round + 1 + int'(next_random() % 3)) % 8;

    // next beat, presented through a reset as well so that it meets the
    // first cycle after one; a beat whose ring is full gives way to other channels
    if (hold_beat && ingress_valid && !accept_now && pending[int'(ingress_chan)].size() > 0 && (ingress_ready == '0 || ingress_ready[ingress_chan]))
      c = int'(ingress_chan);
    else
      c = choose();
    if (c >= 0 && (density >= 100 || (hold_beat && ingress_valid && !accept_now)
                   || int'(next_random() % 100) < density)) begin
      beat = pending[c][0];
      ingress_valid <= 1;
      ingress_chan <= 3'(c);
      ingress_last <= beat[128];
      ingress_data <= beat[127:0];
    end else begin
      ingress_valid <= 0;
    end
  end

  // ports closed while the logic behind them is in reset, and a ready that
  // falls only once beats have taken the room
  always @(posedge host_clk) begin
    host_reset_edges <= host_rst_n ? 0 : host_reset_edges + 1;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    ready_seen <= ingress_ready;
    if (ingress_valid && ingress_ready[ingress_chan]) since_accept <= 0;
    else if (since_accept < 100) since_accept <= since_accept + 1;
    if (armed && host_rst_n && core_rst_n && host_reset_edges == 0 && core_reset_edges == 0
        && since_accept > (strict_ready ? 0 : 2) && (ready_seen & ~ingress_ready & channel_mask()) != '0)
      fail($sformatf("ingress_ready fell from 0x%02h to 0x%02h with no beat accepted for %0d cycles",
                     ready_seen, ingress_ready, since_accept));
    if (armed) begin
      if (host_reset_edges >= 2 && ingress_ready != '0)
        fail($sformatf("ingress_ready 0x%02h while host_rst_n is asserted", ingress_ready));
      if (core_reset_edges >= 5 && ingress_ready != '0)
        fail($sformatf("ingress_ready 0x%02h while core_rst_n is asserted", ingress_ready));
      if ((ingress_ready & channel_mask()) != '0 && (ingress_ready | channel_mask()) != '1)
        fail($sformatf("ingress_ready 0x%02h: a channel has room but an unused channel does not",
                       ingress_ready));
    end
  end

endmodule
