// Crossbar requester port
module xtr_xbar_port #(
  parameter int TAG_W   = 5,
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst,
  // requester side
  input  logic             issue_valid,
  output logic             issue_ready,
  input  logic             issue_write,
  input  logic [11:0]      issue_addr,
  input  logic [63:0]      issue_wdata,
  input  logic [TAG_W-1:0] issue_tag,
  output logic             resp_valid,
  output logic             resp_write,
  output logic [TAG_W-1:0] resp_tag,
  output logic [63:0]      resp_rdata,
  // crossbar side
  output logic             xbar_req_valid,
  output logic             xbar_req_write,
  output logic [11:0]      xbar_req_addr,
  output logic [63:0]      xbar_req_wdata,
  output logic [TAG_W-1:0] xbar_req_tag,
  input  logic             xbar_credit,
  input  logic             xbar_rsp_valid,
  input  logic             xbar_rsp_write,
  input  logic [TAG_W-1:0] xbar_rsp_tag,
  input  logic [63:0]      xbar_rsp_rdata
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] credits;
  logic               fire;

  assign issue_ready = ~rst & (credits != '0);
  assign fire = issue_valid & issue_ready;

  // count credits
  // A credit pulse is added in the cycle after the crossbar registers it, and only the
  // registered count drives issue_ready, so no path runs from the crossbar to the requester.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT_W'(CREDITS);
    end else begin
      credits <= credits - COUNT_W'(fire) + COUNT_W'(xbar_credit);
    end
  end

  // E0 request register
  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_req_valid <= 1'b0;
    end else begin
      xbar_req_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      xbar_req_write <= issue_write;
      xbar_req_addr <= issue_addr;
      xbar_req_wdata <= issue_wdata;
      xbar_req_tag <= issue_tag;
    end
  end

  // E6 response register
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= xbar_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    resp_write <= xbar_rsp_write;
    resp_tag <= xbar_rsp_tag;
    resp_rdata <= xbar_rsp_rdata;
  end

endmodule
