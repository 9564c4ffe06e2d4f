// Crossbar matching arbiter
module xtr_xbar_match #(
  parameter int NUM_REQ = 8,
  parameter int WINDOW  = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [NUM_REQ*WINDOW-1:0]    bid_valid,
  input  logic [NUM_REQ*WINDOW*16-1:0] bid_bank,
  output logic [NUM_REQ*WINDOW-1:0]    take,
  output logic [NUM_REQ*16-1:0]        accept_bank,
  output logic [15:0]                  bank_valid
);

  // Two rounds of grant and accept run in one cycle. Round one grants each bank to the first
  // bidding requester in the bank's round-robin order and lets every requester accept its
  // oldest granted entry. Round two repeats this among the banks and requesters left
  // unmatched, in the same order. Only round one's accepted grants move an order on, so no
  // requester is starved.
  //
  // Accept the oldest granted entry and no other. Entries of one requester on one bank are
  // granted together, and this choice is what keeps them in order.

  // grant the requester that no other bidding requester precedes
  function automatic logic [NUM_REQ-1:0] round_robin(input logic [NUM_REQ-1:0] request,
                                                     input logic [NUM_REQ*NUM_REQ-1:0] precedes);
    logic [NUM_REQ-1:0] result;
    logic               beaten;
    for (int r = 0; r < NUM_REQ; r++) begin
      beaten = 1'b0;
      for (int q = 0; q < NUM_REQ; q++) begin
        if (q != r) begin
          beaten = beaten | (request[q] & precedes[q*NUM_REQ+r]);
        end
      end
      result[r] = request[r] & ~beaten;
    end
    return result;
  endfunction

  function automatic logic [WINDOW-1:0] oldest(input logic [WINDOW-1:0] vector);
    logic [WINDOW-1:0] result;
    logic              seen;
    seen = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      result[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
    return result;
  endfunction

  // Each bank's round-robin order is kept as a precedence matrix, so a grant needs no priority
  // encoder. earlier[b][q*NUM_REQ+r], for q < r, is set when q comes before r. The order starts
  // at the requester after the last one whose round-one grant was accepted.
  localparam int PAIRS = NUM_REQ * NUM_REQ;

  // mark requesters q to r-1 for each pair
  function automatic logic [PAIRS*NUM_REQ-1:0] spans();
    logic [PAIRS*NUM_REQ-1:0] result;
    result = '0;
    for (int q = 0; q < NUM_REQ; q++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int g = 0; g < NUM_REQ; g++) begin
          result[(q*NUM_REQ+r)*NUM_REQ+g] = (g >= q) && (g < r);
        end
      end
    end
    return result;
  endfunction

  localparam logic [PAIRS*NUM_REQ-1:0] SPAN_BITS = spans();

  logic [PAIRS-1:0]   earlier       [16];
  logic [PAIRS-1:0]   precedes      [16];

  logic [NUM_REQ-1:0] request       [16];
  logic [NUM_REQ-1:0] request_second[16];
  logic [NUM_REQ-1:0] grant_first   [16];
  logic [NUM_REQ-1:0] grant_second  [16];
  logic [WINDOW-1:0]  granted_first [NUM_REQ];
  logic [WINDOW-1:0]  granted_second[NUM_REQ];
  logic [WINDOW-1:0]  take_first    [NUM_REQ];
  logic [WINDOW-1:0]  take_second   [NUM_REQ];
  logic [15:0]        accept_first  [NUM_REQ];
  logic [15:0]        accept_second [NUM_REQ];
  logic [NUM_REQ-1:0] matched_first;
  logic [15:0]        bank_first;

  // collect bids per bank
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        request[b][r] = 1'b0;
        for (int i = 0; i < WINDOW; i++) begin
          request[b][r] = request[b][r] | (bid_valid[r*WINDOW+i] & bid_bank[(r*WINDOW+i)*16+b]);
        end
      end
    end
  end

  // grant and accept, round one
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      grant_first[b] = round_robin(request[b], precedes[b]);
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int i = 0; i < WINDOW; i++) begin
        granted_first[r][i] = 1'b0;
        for (int b = 0; b < 16; b++) begin
          granted_first[r][i] = granted_first[r][i] | (bid_bank[(r*WINDOW+i)*16+b] & grant_first[b][r]);
        end
        granted_first[r][i] = granted_first[r][i] & bid_valid[r*WINDOW+i];
      end
      take_first[r] = oldest(granted_first[r]);
      matched_first[r] = |granted_first[r];
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      accept_first[r] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        accept_first[r] = accept_first[r] | ({16{take_first[r][i]}} & bid_bank[(r*WINDOW+i)*16 +: 16]);
      end
    end
    bank_first = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      bank_first = bank_first | accept_first[r];
    end
  end

  // grant and accept, round two
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      request_second[b] = request[b] & ~matched_first & {NUM_REQ{~bank_first[b]}};
      grant_second[b] = round_robin(request_second[b], precedes[b]);
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int i = 0; i < WINDOW; i++) begin
        granted_second[r][i] = 1'b0;
        for (int b = 0; b < 16; b++) begin
          granted_second[r][i] = granted_second[r][i] | (bid_bank[(r*WINDOW+i)*16+b] & grant_second[b][r]);
        end
        granted_second[r][i] = granted_second[r][i] & bid_valid[r*WINDOW+i];
      end
      take_second[r] = oldest(granted_second[r]);
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      accept_second[r] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        accept_second[r] = accept_second[r] | ({16{take_second[r][i]}} & bid_bank[(r*WINDOW+i)*16 +: 16]);
      end
    end
  end

  // merge the rounds
  always_comb begin
    bank_valid = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      take[r*WINDOW +: WINDOW] = take_first[r] | take_second[r];
      accept_bank[r*16 +: 16] = accept_first[r] | accept_second[r];
      bank_valid = bank_valid | accept_first[r] | accept_second[r];
    end
  end

  // expand the stored half of each matrix
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      precedes[b] = '0;
      for (int q = 0; q < NUM_REQ; q++) begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (q < r) begin
            precedes[b][q*NUM_REQ+r] = earlier[b][q*NUM_REQ+r];
          end else if (q > r) begin
            precedes[b][q*NUM_REQ+r] = ~earlier[b][r*NUM_REQ+q];
          end
        end
      end
    end
  end

  // restart each order after the requester that accepted in round one
  // After requester g, q comes before r (q < r) unless q <= g < r.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      for (int q = 0; q < NUM_REQ; q++) begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (q < r) begin
            if (rst) begin
              earlier[b][q*NUM_REQ+r] <= 1'b1;
            end else if (bank_first[b]) begin
              earlier[b][q*NUM_REQ+r] <= ~(|(grant_first[b] & SPAN_BITS[(q*NUM_REQ+r)*NUM_REQ +: NUM_REQ]));
            end
          end
        end
      end
    end
  end

endmodule
