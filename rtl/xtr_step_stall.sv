// Step distribution and stall collection
module xtr_step_stall #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    emu_step,
  output logic                    emu_stall,
  output logic [NUM_CHANNELS-1:0] step,
  input  logic [NUM_CHANNELS-1:0] stall_flag,
  output logic                    step_event,
  output logic                    stall_event
);

  logic step_captured;

  // capture the step at the north edge
  always_ff @(posedge clk) begin
    if (rst) begin
      step_captured <= 1'b0;
    end else begin
      step_captured <= emu_step;
    end
  end

  // The distribution register is duplicated per channel, so that every channel sees
  // the step one edge after capture without a die-wide net in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {NUM_CHANNELS{step_captured}};
    end
  end

  // collect the stall flags; stall the emulator in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      emu_stall <= 1'b1;
    end else begin
      emu_stall <= |stall_flag;
    end
  end

  // The counter copy leaves out the stall that reset forces, so a count starts at 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= |stall_flag;
    end
  end

  assign step_event = step_captured;

endmodule
