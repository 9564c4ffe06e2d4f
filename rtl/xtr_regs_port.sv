// Register port handshake, cfg_clk side
module xtr_regs_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_at_cfg,
  input  logic        core_rst_cfg,
  // port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  // crossing to core_clk
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        done_level,
  input  logic [31:0] done_rdata
);

  logic request_seen;
  logic idle;
  logic done_at_cfg;
  logic answer;
  logic ack_clear;
  logic ack_taken;

  // sample the request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // The master has taken the acknowledge once reg_ack is high at a cfg_clk edge. Until reg_req is
  // seen low after that, a request that is still up is the one already answered, also when a core
  // reset has cleared reg_ack since, so the port is not idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_taken <= 1'b0;
    end else if (!request_seen) begin
      ack_taken <= 1'b0;
    end else if (reg_ack) begin
      ack_taken <= 1'b1;
    end
  end

  assign idle = !request_level && !reg_ack && !ack_taken;

  // The command registers follow the port while idle and hold from the edge that raises the
  // request level, so the core side captures stable values.
  always_ff @(posedge clk) begin
    if (idle) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  xtr_sync2 #(.WIDTH(1)) u_sync_done (
    .clk(clk),
    .d  (done_level),
    .q  (done_at_cfg)
  );

  // Hold the answer while the core reset is seen here. An answer from before that reset is
  // withdrawn by the core side, and its done level falls before this copy of the reset does.
  assign answer = request_level && done_at_cfg && !core_rst_at_cfg;

  // raise the request level; drop it at the answer
  always_ff @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
    end else if (idle && request_seen && !done_at_cfg) begin
      request_level <= 1'b1;
    end else if (answer) begin
      request_level <= 1'b0;
    end
  end

  // Clear the acknowledge and read data at once with either reset. The core reset clears what the
  // access wrote. When no cfg_clk edge saw the acknowledge, the request level has fallen with the
  // answer and the access starts again once the reset is over and the master still holds reg_req;
  // when an edge saw it, ack_taken keeps the port from starting it again. Both resets come from
  // reset synchronizers on cfg_clk, so the clear is released at a cfg_clk edge.
  assign ack_clear = core_rst_cfg || rst;

  // acknowledge until the master drops the request
  always_ff @(posedge clk or posedge ack_clear) begin
    if (ack_clear) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (!request_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // take the read data with the answer
  always_ff @(posedge clk or posedge ack_clear) begin
    if (ack_clear) begin
      reg_rdata <= '0;
    end else if (answer && !request_write) begin
      reg_rdata <= done_rdata;
    end else if (reg_ack && !request_seen) begin
      reg_rdata <= '0;
    end
  end

endmodule
