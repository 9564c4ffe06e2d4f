// Crossbar performance counters
module xtr_perf
  import xtr_pkg::*;
#(
  parameter int NUM_REQ = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic                     stop,
  input  logic [NUM_REQ-1:0]       req_valid,
  input  logic [NUM_REQ-1:0]       req_write,
  input  logic [NUM_REQ*TAG_W-1:0] req_tag,
  input  logic [NUM_REQ-1:0]       rsp_valid,
  input  logic [NUM_REQ-1:0]       rsp_write,
  input  logic [NUM_REQ*TAG_W-1:0] rsp_tag,
  output logic [31:0]              cycle_count,
  output logic [NUM_REQ*32-1:0]    access_count,
  output logic [NUM_REQ*8-1:0]     latency_min,
  output logic [NUM_REQ*8-1:0]     latency_max
);

  logic                     counting;
  logic                     cycle_low_full;
  logic [NUM_REQ-1:0]       req_valid_seen;
  logic [NUM_REQ-1:0]       req_write_seen;
  logic [NUM_REQ*TAG_W-1:0] req_tag_seen;
  logic [NUM_REQ-1:0]       rsp_valid_seen;
  logic [NUM_REQ-1:0]       rsp_write_seen;
  logic [NUM_REQ*TAG_W-1:0] rsp_tag_seen;

  // Register the requests and responses where they arrive, because they come from every
  // requester across the die. Both are one cycle late, so the latency stays the same.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_seen <= '0;
      rsp_valid_seen <= '0;
    end else begin
      req_valid_seen <= req_valid;
      rsp_valid_seen <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_write_seen <= req_write;
    req_tag_seen <= req_tag;
    rsp_write_seen <= rsp_write;
    rsp_tag_seen <= rsp_tag;
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      counting <= 1'b0;
    end else if (start) begin
      counting <= 1'b1;
    end
  end

  // Count in two halves. A flag that the low half is full carries into the high half, so no
  // carry runs through all 32 bits in one cycle.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      cycle_count <= '0;
      cycle_low_full <= 1'b0;
    end else if (counting) begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      if (cycle_low_full) begin
        cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
      end
      cycle_low_full <= cycle_count[15:0] == 16'hFFFE;
    end
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_req
    logic             access_low_full;
    logic             probe_pending;
    logic             probe_write;
    logic [TAG_W-1:0] probe_tag;
    logic [7:0]       probe_age;
    logic             probe_done;
    logic [7:0]       probe_latency;

    // count returned accesses
    always_ff @(posedge clk) begin
      if (rst || start) begin
        access_count[r*32 +: 32] <= '0;
        access_low_full <= 1'b0;
      end else if (counting && rsp_valid_seen[r]) begin
        access_count[r*32 +: 16] <= access_count[r*32 +: 16] + 16'd1;
        if (access_low_full) begin
          access_count[r*32+16 +: 16] <= access_count[r*32+16 +: 16] + 16'd1;
        end
        access_low_full <= access_count[r*32 +: 16] == 16'hFFFE;
      end
    end

    // The probe follows one request at a time. Its response is the first one with the same tag and kind,
    // which is exact while the requester has a single request outstanding.
    assign probe_done = probe_pending && rsp_valid_seen[r] && (rsp_write_seen[r] == probe_write) && (rsp_tag_seen[r*TAG_W +: TAG_W] == probe_tag);

    // E0 output to E5 output, plus the E6 register
    assign probe_latency = probe_age + 8'd1;

    always_ff @(posedge clk) begin
      if (rst || start) begin
        probe_pending <= 1'b0;
      end else if (probe_done) begin
        probe_pending <= 1'b0;
      end else if (!probe_pending && req_valid_seen[r]) begin
        probe_pending <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!probe_pending && req_valid_seen[r]) begin
        probe_write <= req_write_seen[r];
        probe_tag <= req_tag_seen[r*TAG_W +: TAG_W];
      end
    end

    always_ff @(posedge clk) begin
      if (!probe_pending) begin
        probe_age <= 8'd1;
      end else if (probe_age != 8'hFF) begin
        probe_age <= probe_age + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        latency_min[r*8 +: 8] <= 8'hFF;
        latency_max[r*8 +: 8] <= 8'h00;
      end else if (counting && probe_done) begin
        if (probe_latency < latency_min[r*8 +: 8]) begin
          latency_min[r*8 +: 8] <= probe_latency;
        end
        if (probe_latency > latency_max[r*8 +: 8]) begin
          latency_max[r*8 +: 8] <= probe_latency;
        end
      end
    end
  end

endmodule
