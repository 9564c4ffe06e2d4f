// Crossbar matching arbiter
module xtr_xbar_match #(
  parameter int NUM_REQ = 8,
  parameter int WINDOW  = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [NUM_REQ*16-1:0]            head_bank,
  input  logic [NUM_REQ*(WINDOW-1)*16-1:0] bid_bank,
  output logic [NUM_REQ*WINDOW-1:0]        granted,
  output logic [NUM_REQ-1:0]               taken,
  output logic [NUM_REQ*16-1:0]            accept_bank,
  output logic [15:0]                      bank_valid
);

  localparam int BIDS = WINDOW - 1;
  localparam int PAIRS = NUM_REQ * NUM_REQ;

  // grant the requester that no other requesting one precedes
  function automatic logic [NUM_REQ-1:0] round_robin(input logic [NUM_REQ-1:0] request,
                                                     input logic [PAIRS-1:0]   precedes);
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

  function automatic logic [BIDS-1:0] oldest(input logic [BIDS-1:0] vector);
    logic [BIDS-1:0] result;
    logic            seen;
    seen = 1'b0;
    for (int k = 0; k < BIDS; k++) begin
      result[k] = vector[k] & ~seen;
      seen = seen | vector[k];
    end
    return result;
  endfunction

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

  logic [NUM_REQ-1:0] head          [16];
  logic [15:0]        head_taken;
  logic [NUM_REQ-1:0] grant_first   [16];
  logic [NUM_REQ-1:0] matched_first;
  logic [NUM_REQ-1:0] bidding       [16];
  logic [BIDS-1:0]    free_bank     [NUM_REQ];
  logic [NUM_REQ-1:0] rival         [NUM_REQ][BIDS];
  logic [BIDS-1:0]    granted_second[NUM_REQ];
  logic [BIDS-1:0]    take_second   [NUM_REQ];
  logic [15:0]        accept_second [NUM_REQ];

  // grant the queue heads, round one
  // Each head bank is granted to exactly one head, so round one needs no accept.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        head[b][r] = head_bank[r*16+b];
      end
      head_taken[b] = |head[b];
      grant_first[b] = round_robin(head[b], precedes[b]);
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      matched_first[r] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        matched_first[r] = matched_first[r] | grant_first[b][r];
      end
    end
  end

  // find the rivals and the free bank of each window entry, round two
  // Each entry's rivals (requesters that bid for its bank and come first there) and whether its
  // bank is free of heads are found from registers, alongside round one. Round one's result
  // then only has to mask them, and no bank-to-entry select follows it.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int q = 0; q < NUM_REQ; q++) begin
        bidding[b][q] = 1'b0;
        for (int k = 0; k < BIDS; k++) begin
          bidding[b][q] = bidding[b][q] | bid_bank[(q*BIDS+k)*16+b];
        end
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int k = 0; k < BIDS; k++) begin
        free_bank[r][k] = 1'b0;
        for (int q = 0; q < NUM_REQ; q++) begin
          rival[r][k][q] = 1'b0;
        end
        for (int b = 0; b < 16; b++) begin
          free_bank[r][k] = free_bank[r][k] | (bid_bank[(r*BIDS+k)*16+b] & ~head_taken[b]);
          for (int q = 0; q < NUM_REQ; q++) begin
            if (q != r) begin
              rival[r][k][q] = rival[r][k][q] | (bid_bank[(r*BIDS+k)*16+b] & bidding[b][q] & precedes[b][q*NUM_REQ+r]);
            end
          end
        end
      end
    end
  end

  // grant an entry whose rivals all took their head in round one
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int k = 0; k < BIDS; k++) begin
        granted_second[r][k] = free_bank[r][k] & ~matched_first[r] & ~(|(rival[r][k] & ~matched_first));
      end
    end
  end

  // accept the oldest entry granted in round two
  // Entries of one requester on one bank are granted together, so taking the oldest keeps them
  // in order.
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      take_second[r] = oldest(granted_second[r]);
      accept_second[r] = '0;
      for (int k = 0; k < BIDS; k++) begin
        accept_second[r] = accept_second[r] | ({16{take_second[r][k]}} & bid_bank[(r*BIDS+k)*16 +: 16]);
      end
    end
  end

  // merge the rounds
  always_comb begin
    bank_valid = head_taken;
    for (int r = 0; r < NUM_REQ; r++) begin
      granted[r*WINDOW +: WINDOW] = {granted_second[r], matched_first[r]};
      taken[r] = matched_first[r] | (|granted_second[r]);
      for (int b = 0; b < 16; b++) begin
        accept_bank[r*16+b] = grant_first[b][r] | accept_second[r][b];
      end
      bank_valid = bank_valid | accept_second[r];
    end
  end

  // expand the stored half of each order
  // earlier[b][q*NUM_REQ+r], for q < r, is set when q comes before r at bank b.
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

  // restart each order after the requester granted in round one
  // After requester g, q comes before r (q < r) unless q <= g < r.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      for (int q = 0; q < NUM_REQ; q++) begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (q < r) begin
            if (rst) begin
              earlier[b][q*NUM_REQ+r] <= 1'b1;
            end else if (head_taken[b]) begin
              earlier[b][q*NUM_REQ+r] <= ~(|(grant_first[b] & SPAN_BITS[(q*NUM_REQ+r)*NUM_REQ +: NUM_REQ]));
            end
          end
        end
      end
    end
  end

endmodule
