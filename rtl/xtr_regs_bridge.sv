// Register port handshake, core_clk side
module xtr_regs_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst_at_core,
  // crossing from cfg_clk
  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        done_level,
  // register file
  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  input  logic        command_done
);

  logic request_at_core;
  logic busy;
  logic start;

  xtr_sync2 #(.WIDTH(1)) u_sync_request (
    .clk(clk),
    .d  (request_level),
    .q  (request_at_core)
  );

  // No access starts while cfg_clk is in reset. The done level is held low then, and the request
  // is still seen for up to a cfg cycle longer, which would start the held access again.
  assign start = request_at_core && !done_level && !busy && !cfg_rst_at_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (command_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= start;
    end
  end

  // The cfg side has held the command since it raised the request level two edges ago.
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // A core_clk reset withdraws the answer, because it clears what the access wrote. The cfg side
  // still holds the request then, so the access starts again after the reset.
  always_ff @(posedge clk) begin
    if (rst || cfg_rst_at_core) begin
      done_level <= 1'b0;
    end else if (command_done && request_at_core) begin
      done_level <= 1'b1;
    end else if (!request_at_core) begin
      done_level <= 1'b0;
    end
  end

endmodule
