// Registered reset copy
module xtr_reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  logic rst_in_n;

  assign rst_in_n = !rst_in;

  // The flop is a kit cell because synthesis merges equal inferred flops across units,
  // which would leave one copy driving the whole domain again.
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D  (rst_in_n),
    .QN (rst)
  );

endmodule
