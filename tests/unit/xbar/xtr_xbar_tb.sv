// Crossbar unit testbench
`timescale 1ns/1ps

module xtr_xbar_tb;
  import xtr_pkg::*;

  parameter int NUM_CHANNELS = 6;
  parameter int SEED = 1;

  localparam int NUM_REQ = NUM_CHANNELS + 2;
  localparam int CREDITS = XBAR_CREDITS;
  localparam int TAGS = 1 << TAG_W;
  localparam int SLOTS = 16;

  typedef enum int {IDLE, RANDOM, HOT, STREAM, SINGLE} traffic_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // requester side of the ports
  logic [NUM_REQ-1:0]       issue_valid = '0;
  logic [NUM_REQ-1:0]       issue_ready;
  logic [NUM_REQ-1:0]       issue_write = '0;
  logic [11:0]              issue_addr  [NUM_REQ];
  logic [63:0]              issue_wdata [NUM_REQ];
  logic [TAG_W-1:0]         issue_tag   [NUM_REQ];
  logic [NUM_REQ-1:0]       resp_valid;
  logic [NUM_REQ-1:0]       resp_write;
  logic [TAG_W-1:0]         resp_tag    [NUM_REQ];
  logic [63:0]              resp_rdata  [NUM_REQ];

  // crossbar buses
  logic [NUM_REQ-1:0]       req_valid;
  logic [NUM_REQ-1:0]       req_write;
  logic [NUM_REQ*12-1:0]    req_addr;
  logic [NUM_REQ*64-1:0]    req_wdata;
  logic [NUM_REQ*TAG_W-1:0] req_tag;
  logic [NUM_REQ-1:0]       req_credit;
  logic [NUM_REQ-1:0]       rsp_valid;
  logic [NUM_REQ-1:0]       rsp_write;
  logic [NUM_REQ*TAG_W-1:0] rsp_tag;
  logic [NUM_REQ*64-1:0]    rsp_rdata;

  always #0.588 clk = ~clk;

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_port
    xtr_xbar_port #(
      .TAG_W  (TAG_W),
      .CREDITS(CREDITS)
    ) u_port (
      .clk           (clk),
      .rst           (rst),
      .issue_valid   (issue_valid[r]),
      .issue_ready   (issue_ready[r]),
      .issue_write   (issue_write[r]),
      .issue_addr    (issue_addr[r]),
      .issue_wdata   (issue_wdata[r]),
      .issue_tag     (issue_tag[r]),
      .resp_valid    (resp_valid[r]),
      .resp_write    (resp_write[r]),
      .resp_tag      (resp_tag[r]),
      .resp_rdata    (resp_rdata[r]),
      .xbar_req_valid(req_valid[r]),
      .xbar_req_write(req_write[r]),
      .xbar_req_addr (req_addr[r*12 +: 12]),
      .xbar_req_wdata(req_wdata[r*64 +: 64]),
      .xbar_req_tag  (req_tag[r*TAG_W +: TAG_W]),
      .xbar_credit   (req_credit[r]),
      .xbar_rsp_valid(rsp_valid[r]),
      .xbar_rsp_write(rsp_write[r]),
      .xbar_rsp_tag  (rsp_tag[r*TAG_W +: TAG_W]),
      .xbar_rsp_rdata(rsp_rdata[r*64 +: 64])
    );
  end

  xtr_xbar #(.NUM_CHANNELS(NUM_CHANNELS)) dut (
    .clk       (clk),
    .rst       (rst),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_tag   (req_tag),
    .req_credit(req_credit),
    .rsp_valid (rsp_valid),
    .rsp_write (rsp_write),
    .rsp_tag   (rsp_tag),
    .rsp_rdata (rsp_rdata)
  );

  // bank pins and queue overflow, seen from outside
  logic [15:0]        bank_enable;
  logic [15:0]        bank_write;
  logic [7:0]         bank_row   [16];
  logic [63:0]        bank_wdata [16];
  logic [NUM_REQ-1:0] queue_overflow;

  for (genvar b = 0; b < 16; b++) begin : g_probe
    assign bank_enable[b] = dut.g_bank[b].u_bank.enable;
    assign bank_write[b] = dut.g_bank[b].u_bank.write;
    assign bank_row[b] = dut.g_bank[b].u_bank.row;
    assign bank_wdata[b] = dut.g_bank[b].u_bank.wdata;
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_overflow
    assign queue_overflow[r] = dut.g_queue[r].u_queue.push
                               & ((dut.g_queue[r].u_queue.valid[XBAR_QUEUE_DEPTH-1] & ~dut.g_queue[r].u_queue.any_take)
                                  | ~(|dut.g_queue[r].u_queue.allocate));
  end

  // scoreboard state
  int edge_count = 0;
  int errors = 0;

  logic [63:0] memory [16][256];
  bit          known  [16][256];

  bit          access_valid   [16][SLOTS];
  int          access_edge    [16][SLOTS];
  bit          access_write   [16][SLOTS];
  logic [7:0]  access_row     [16][SLOTS];
  logic [63:0] access_wdata   [16][SLOTS];
  logic [63:0] access_data    [16][SLOTS];
  bit          access_known   [16][SLOTS];
  bit          access_claimed [16][SLOTS];
  int          claim_from = 0;

  bit          pending_valid [16];
  bit          pending_write [16];
  logic [7:0]  pending_row   [16];
  logic [63:0] pending_wdata [16];

  bit          out_valid  [NUM_REQ][TAGS];
  logic [11:0] out_addr   [NUM_REQ][TAGS];
  bit          out_write  [NUM_REQ][TAGS];
  logic [63:0] out_wdata  [NUM_REQ][TAGS];
  int          out_edge   [NUM_REQ][TAGS];
  int          out_serial [NUM_REQ][TAGS];

  int serial        [NUM_REQ];
  int in_flight     [NUM_REQ];
  int outstanding   [NUM_REQ];
  int last_bank     [NUM_REQ][16];
  int last_addr     [NUM_REQ][4096];
  int granted       [NUM_REQ];
  int answered      = 0;
  int latency_min   = 1000;
  int latency_max   = 0;
  bit exact_latency = 1'b0;

  traffic_t    traffic   [NUM_REQ];
  int          rate      [NUM_REQ];
  logic [11:0] stream_at [NUM_REQ];

  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic logic [3:0] bank_index(input logic [11:0] addr);
    return addr[3:0] + addr[11:8];
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, text);
    end
  endfunction

  // record the accesses that the banks took at this edge
  function automatic void record_banks();
    int slot;
    slot = edge_count % SLOTS;
    for (int b = 0; b < 16; b++) begin
      access_valid[b][slot] = pending_valid[b];
      access_edge[b][slot] = edge_count;
      access_claimed[b][slot] = 1'b0;
      if (pending_valid[b]) begin
        access_write[b][slot] = pending_write[b];
        access_row[b][slot] = pending_row[b];
        access_wdata[b][slot] = pending_wdata[b];
        access_data[b][slot] = memory[b][pending_row[b]];
        access_known[b][slot] = known[b][pending_row[b]];
        if (pending_write[b]) begin
          memory[b][pending_row[b]] = pending_wdata[b];
          known[b][pending_row[b]] = 1'b1;
        end
      end
      pending_valid[b] = bank_enable[b];
      pending_write[b] = bank_write[b];
      pending_row[b] = bank_row[b];
      pending_wdata[b] = bank_wdata[b];
    end
  endfunction

  // match each response to the bank access three edges earlier
  function automatic void check_responses();
    int          slot;
    int          tag;
    int          bank;
    int          latency;
    logic [11:0] addr;
    slot = (edge_count - 3) % SLOTS;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (!resp_valid[r]) begin
        continue;
      end
      tag = int'(resp_tag[r]);
      if (!out_valid[r][tag]) begin
        fail($sformatf("requester %0d: response with tag %0d that is not outstanding", r, tag));
        continue;
      end
      addr = out_addr[r][tag];
      bank = int'(bank_index(addr));
      latency = edge_count - out_edge[r][tag];
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      if (latency < XBAR_LATENCY) begin
        fail($sformatf("requester %0d: latency %0d below %0d", r, latency, XBAR_LATENCY));
      end
      if (exact_latency && latency != XBAR_LATENCY) begin
        fail($sformatf("requester %0d bank %0d: uncontended latency %0d", r, bank, latency));
      end
      if (resp_write[r] != out_write[r][tag]) begin
        fail($sformatf("requester %0d tag %0d: response write flag %0b", r, tag, resp_write[r]));
      end
      if (!access_valid[bank][slot] || access_edge[bank][slot] != edge_count - 3) begin
        fail($sformatf("requester %0d addr %03h: no access on bank %0d three edges before", r, addr, bank));
      end else if (access_claimed[bank][slot]) begin
        fail($sformatf("requester %0d addr %03h: bank %0d access claimed twice", r, addr, bank));
      end else begin
        access_claimed[bank][slot] = 1'b1;
        if (access_row[bank][slot] != addr[11:4]) begin
          fail($sformatf("requester %0d addr %03h: bank %0d accessed row %02h", r, addr, bank, access_row[bank][slot]));
        end
        if (access_write[bank][slot] != out_write[r][tag]) begin
          fail($sformatf("requester %0d addr %03h: bank %0d access has the wrong direction", r, addr, bank));
        end
        if (out_write[r][tag]) begin
          if (access_wdata[bank][slot] != out_wdata[r][tag]) begin
            fail($sformatf("requester %0d addr %03h: bank %0d wrote %016h", r, addr, bank, access_wdata[bank][slot]));
          end
          if (resp_rdata[r] != '0) begin
            fail($sformatf("requester %0d: write acknowledge with data %016h", r, resp_rdata[r]));
          end
        end else if (access_known[bank][slot] && resp_rdata[r] != access_data[bank][slot]) begin
          fail($sformatf("requester %0d addr %03h: read %016h, memory holds %016h", r, addr, resp_rdata[r], access_data[bank][slot]));
        end
      end
      if (out_serial[r][tag] <= last_bank[r][bank]) begin
        fail($sformatf("requester %0d: bank %0d served request %0d after %0d", r, bank, out_serial[r][tag], last_bank[r][bank]));
      end
      if (out_serial[r][tag] <= last_addr[r][addr]) begin
        fail($sformatf("requester %0d: address %03h served request %0d after %0d", r, addr, out_serial[r][tag], last_addr[r][addr]));
      end
      last_bank[r][bank] = out_serial[r][tag];
      last_addr[r][addr] = out_serial[r][tag];
      out_valid[r][tag] = 1'b0;
      outstanding[r]--;
      answered++;
    end

    // every access must have been answered by now
    if (edge_count - 3 >= claim_from) begin
      for (int b = 0; b < 16; b++) begin
        if (access_valid[b][slot] && access_edge[b][slot] == edge_count - 3 && !access_claimed[b][slot]) begin
          fail($sformatf("bank %0d access at edge %0d was never answered", b, edge_count - 3));
        end
      end
    end
  endfunction

  // count credits
  function automatic void check_credits();
    for (int r = 0; r < NUM_REQ; r++) begin
      if (req_credit[r]) begin
        in_flight[r]--;
        granted[r]++;
      end
      if (in_flight[r] < 0) begin
        fail($sformatf("requester %0d: more credits returned than requests issued", r));
        in_flight[r] = 0;
      end
      if (queue_overflow[r]) begin
        fail($sformatf("requester %0d: slot queue overflow", r));
      end
    end
  endfunction

  function automatic int free_tag(input int r);
    int start;
    start = $urandom_range(TAGS - 1);
    for (int k = 0; k < TAGS; k++) begin
      if (!out_valid[r][(start + k) % TAGS]) begin
        return (start + k) % TAGS;
      end
    end
    return -1;
  endfunction

  function automatic logic [11:0] next_addr(input int r);
    logic [11:0] addr;
    case (traffic[r])
      HOT: begin
        addr = {1'b0, 3'($urandom_range(1)), 4'h0, 4'($urandom_range(3))};
      end
      STREAM, SINGLE: begin
        addr = stream_at[r];
        stream_at[r] = stream_at[r] + 12'd1;
      end
      default: begin
        addr = 12'($urandom);
      end
    endcase
    return addr;
  endfunction

  // drive the requesters for the next edge
  function automatic void drive();
    int tag;
    for (int r = 0; r < NUM_REQ; r++) begin
      issue_valid[r] = 1'b0;
      if (rst || traffic[r] == IDLE || $urandom_range(99) >= rate[r]) begin
        continue;
      end
      tag = free_tag(r);
      if (tag < 0) begin
        continue;
      end
      issue_valid[r] = 1'b1;
      issue_write[r] = (traffic[r] == SINGLE) ? 1'b0 : 1'($urandom_range(1));
      issue_addr[r] = next_addr(r);
      issue_wdata[r] = {8'(r), 24'(serial[r]), 32'($urandom)};
      issue_tag[r] = TAG_W'(tag);
      if (issue_ready[r]) begin
        out_valid[r][tag] = 1'b1;
        out_addr[r][tag] = issue_addr[r];
        out_write[r][tag] = issue_write[r];
        out_wdata[r][tag] = issue_wdata[r];
        out_edge[r][tag] = edge_count + 1;
        out_serial[r][tag] = serial[r];
        serial[r]++;
        in_flight[r]++;
        outstanding[r]++;
        if (in_flight[r] > CREDITS) begin
          fail($sformatf("requester %0d: %0d requests in flight", r, in_flight[r]));
        end
      end else if (traffic[r] == STREAM || traffic[r] == SINGLE) begin
        stream_at[r] = stream_at[r] - 12'd1;
      end
    end
  endfunction

  task automatic step(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      record_banks();
      check_responses();
      check_credits();
      drive();
    end
  endtask

  task automatic set_traffic(input traffic_t kind, input int percent);
    for (int r = 0; r < NUM_REQ; r++) begin
      traffic[r] = kind;
      rate[r] = percent;
      stream_at[r] = 12'(512 * r);
    end
  endtask

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int r = 0; r < NUM_REQ; r++) begin
      total += outstanding[r];
    end
    return total;
  endfunction

  task automatic drain();
    set_traffic(IDLE, 0);
    for (int k = 0; k < 200 && total_outstanding() != 0; k++) begin
      step(1);
    end
    step(4);
    if (total_outstanding() != 0) begin
      fail($sformatf("%0d requests never answered", total_outstanding()));
    end
  endtask

  task automatic clear_counts();
    for (int r = 0; r < NUM_REQ; r++) begin
      granted[r] = 0;
    end
  endtask

  task automatic forget_outstanding();
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int t = 0; t < TAGS; t++) begin
        out_valid[r][t] = 1'b0;
      end
      outstanding[r] = 0;
      in_flight[r] = 0;
    end
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        access_claimed[b][s] = 1'b1;
      end
    end
  endtask

  // report the lowest share of cycles granted over the channels
  task automatic report_rate(input string name, input int cycles);
    int lowest;
    int channel;
    lowest = cycles;
    channel = 0;
    for (int r = 0; r < NUM_CHANNELS; r++) begin
      if (granted[r] < lowest) begin
        lowest = granted[r];
        channel = r;
      end
    end
    $display("xbar: %s, lowest channel %0d granted in %0d of %0d cycles (%0d%%), host write %0d, host read %0d",
             name, channel, lowest, cycles, 100 * lowest / cycles, granted[NUM_CHANNELS], granted[NUM_CHANNELS + 1]);
    for (int r = 0; r < NUM_REQ; r++) begin
      if (100 * granted[r] < 90 * cycles) begin
        fail($sformatf("requester %0d granted in only %0d of %0d cycles", r, granted[r], cycles));
      end
    end
  endtask

  initial begin
    int          uncontended;
    int          seed;
    logic [11:0] addr;

    seed = SEED;
    void'($urandom(seed));
    for (int r = 0; r < NUM_REQ; r++) begin
      serial[r] = 0;
      in_flight[r] = 0;
      outstanding[r] = 0;
      granted[r] = 0;
      issue_addr[r] = '0;
      issue_wdata[r] = '0;
      issue_tag[r] = '0;
      for (int b = 0; b < 16; b++) begin
        last_bank[r][b] = -1;
      end
      for (int a = 0; a < 4096; a++) begin
        last_addr[r][a] = -1;
      end
      for (int t = 0; t < TAGS; t++) begin
        out_valid[r][t] = 1'b0;
      end
    end
    for (int b = 0; b < 16; b++) begin
      pending_valid[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        access_valid[b][s] = 1'b0;
      end
      for (int w = 0; w < 256; w++) begin
        known[b][w] = 1'b0;
      end
    end
    set_traffic(IDLE, 0);
    $display("xbar: %0d requesters, %0d credits, seed %0d", NUM_REQ, CREDITS, SEED);

    // reset
    rst = 1'b1;
    step(4);
    rst = 1'b0;
    claim_from = edge_count + 1;

    // uncontended latency for every requester and bank, reads and writes
    $display("xbar: latency of every requester and bank pair");
    exact_latency = 1'b1;
    uncontended = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int b = 0; b < 16; b++) begin
          addr = {4'(r), 4'h5, 4'(b - r)};
          @(negedge clk);
          record_banks();
          check_responses();
          check_credits();
          issue_valid[r] = 1'b1;
          issue_write[r] = 1'(write);
          issue_addr[r] = addr;
          issue_wdata[r] = {8'(r), 24'(serial[r]), 32'($urandom)};
          issue_tag[r] = TAG_W'(b);
          if (!issue_ready[r]) begin
            fail($sformatf("requester %0d not ready while idle", r));
          end
          out_valid[r][b] = 1'b1;
          out_addr[r][b] = addr;
          out_write[r][b] = 1'(write);
          out_wdata[r][b] = issue_wdata[r];
          out_edge[r][b] = edge_count + 1;
          out_serial[r][b] = serial[r];
          serial[r]++;
          in_flight[r]++;
          outstanding[r]++;
          step(1);
          issue_valid[r] = 1'b0;
          step(8);
          uncontended++;
        end
      end
    end
    exact_latency = 1'b0;
    $display("xbar: %0d uncontended accesses, latency min %0d max %0d cycles", uncontended, latency_min, latency_max);
    if (latency_min != XBAR_LATENCY || latency_max != XBAR_LATENCY) begin
      fail("uncontended latency is not exact");
    end

    // one requester alone streams at one access per cycle
    $display("xbar: single requester streams");
    for (int r = 0; r < NUM_REQ; r++) begin
      set_traffic(IDLE, 0);
      traffic[r] = SINGLE;
      rate[r] = 100;
      stream_at[r] = 12'(64 * r);
      step(20);
      clear_counts();
      step(200);
      if (granted[r] != 200) begin
        fail($sformatf("requester %0d alone granted %0d of 200 cycles", r, granted[r]));
      end
      drain();
    end

    // saturated random traffic
    $display("xbar: random traffic, every requester offering each cycle");
    set_traffic(RANDOM, 100);
    step(50);
    clear_counts();
    step(4000);
    report_rate("random", 4000);
    drain();

    // consecutive streams
    $display("xbar: consecutive streams from every requester");
    set_traffic(STREAM, 100);
    step(50);
    clear_counts();
    step(2000);
    report_rate("streams", 2000);
    drain();

    // few addresses in two banks, for order per bank and per address
    $display("xbar: hot addresses");
    set_traffic(HOT, 60);
    step(3000);
    drain();

    // light random traffic
    $display("xbar: light random traffic");
    set_traffic(RANDOM, 20);
    step(3000);
    drain();

    // reset in mid-traffic, then an access in the first cycle after it
    for (int hold = 1; hold <= 3; hold++) begin
      $display("xbar: reset for %0d cycles in mid-traffic", hold);
      set_traffic(RANDOM, 100);
      step(100 + 7 * hold);
      rst = 1'b1;
      forget_outstanding();
      step(hold);
      rst = 1'b0;
      claim_from = edge_count + 1;
      #0.05;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (!issue_ready[r]) begin
          fail($sformatf("requester %0d not ready after reset", r));
        end
      end
      drive();
      step(500);
      drain();
    end

    $display("xbar: %0d requests answered, latency min %0d max %0d", answered, latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
