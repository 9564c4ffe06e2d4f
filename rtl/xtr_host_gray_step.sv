// Gray-coded pointer copy for host_clk
module xtr_host_gray_step #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             run,
  input  logic             load,
  input  logic [WIDTH-1:0] target,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] bin;
  logic [WIDTH-1:0] bin_next;

  // decode the register
  always_comb begin
    bin[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
  end

  // Step one count per cycle towards the pointer, so the register changes one bit at a time.
  // The drain loads it directly while the host side ignores it.
  always_comb begin
    if (load) begin
      bin_next = target;
    end else if (run && bin != target) begin
      bin_next = bin + 1'b1;
    end else begin
      bin_next = bin;
    end
  end

  always_ff @(posedge clk) begin
    gray <= bin_next ^ (bin_next >> 1);
  end

endmodule
