// Reset synchronizer
module xtr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic clear_n;
  logic [1:0] released;

  // hold the synchronizer released in scan mode
  assign clear_n = rst_n | scan_mode;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      released <= 2'b00;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  assign rst = !released[1];

endmodule
