// Flip-flop model with inverted output
module DFFHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
