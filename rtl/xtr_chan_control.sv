// Channel run control
module xtr_chan_control (
  input  logic gated_clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic enable,
  input  logic restart,
  input  logic halt_issue,
  input  logic illegal_issue,
  input  logic pipe_empty,

  // crossbar traffic
  input  logic issued,
  input  logic resp_valid,
  input  logic retire_pending,
  input  logic publish_pending,

  output logic clear,
  output logic issue_enable,
  output logic fetch_enable,
  output logic gate_enable,
  output logic running,
  output logic halted,
  output logic illegal
);

  logic       restart_pending;
  logic       halted_base;
  logic       illegal_base;
  logic       halt_last;
  logic       illegal_last;
  logic [5:0] outstanding;

  // Restart lets the instructions past decode finish, so every claimed queue word and
  // every record write is issued, and then clears the sequencer.
  assign clear = (restart || restart_pending) && pipe_empty;
  assign issue_enable = !halted && !restart && !restart_pending;
  assign fetch_enable = enable && issue_enable;
  assign running = enable && !halted;

  // A HALT or an illegal instruction sets its flag at the edge after it issues, from a
  // register, and the flag reads as set in the meantime.
  assign halted = halted_base || halt_last;
  assign illegal = illegal_base || illegal_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
      halted_base <= 1'b0;
      illegal_base <= 1'b0;
      halt_last <= 1'b0;
      illegal_last <= 1'b0;
    end else begin
      restart_pending <= (restart || restart_pending) && !pipe_empty;
      if (restart) begin
        halted_base <= 1'b0;
        illegal_base <= 1'b0;
        halt_last <= 1'b0;
        illegal_last <= 1'b0;
      end else begin
        halted_base <= halted;
        illegal_base <= illegal;
        halt_last <= halt_issue;
        illegal_last <= illegal_issue;
      end
    end
  end

  // requests accepted by the port and not yet returned
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(issued) - 6'(resp_valid);
    end
  end

  // The gate stays open while returns, queue retirement or record publication are due,
  // and while in reset or scan, so those flops see every edge they need.
  assign gate_enable = enable || restart || rst || scan_mode || outstanding != '0
                    || retire_pending || publish_pending;

endmodule
