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

  logic [WIDTH-1:0] target_held;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  // Register the pointer first, because it comes from across the die. The copy then trails the
  // pointer by one more cycle, which only delays a credit.
  always_ff @(posedge clk) begin
    target_held <= target;
  end

  // Step one count per cycle towards the pointer, so the Gray register changes one bit at a time.
  // The drain loads it directly while the host side ignores it.
  always_comb begin
    if (load) begin
      count_next = target_held;
    end else if (run && count != target_held) begin
      count_next = count + 1'b1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    gray <= count_next ^ (count_next >> 1);
  end

endmodule
