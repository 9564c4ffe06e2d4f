// Four-state outputs after reset
`timescale 1ns/1ps

module xtr_four_state_tb #(
  parameter int N = 4
);

  localparam real CORE_PERIOD = 1.176;
  localparam real HOST_PERIOD = 2.5;
  localparam real CFG_PERIOD = 10.0;
  localparam real CORE_RESET = 20.0;
  localparam real HOST_RESET = 20.0;
  localparam real CFG_RESET = 40.0;
  localparam real SETTLE = 1000.0;
  localparam real ACK_TIMEOUT = 2000.0;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [64*N-1:0] emu_drive;
  logic            emu_stall;
  logic [7:0]      ingress_ready;
  logic            egress_valid;
  logic [127:0]    egress_data;
  logic [2:0]      egress_chan;
  logic            egress_last;
  logic            reg_req = 1'b0;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic [31:0]     scan_out;

  xtr #(.NUM_CHANNELS(N)) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .emu_step     (1'b0),
    .emu_stall    (emu_stall),
    .emu_drive    (emu_drive),
    .emu_sample   ({64*N{1'b0}}),
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .ingress_valid(1'b0),
    .ingress_ready(ingress_ready),
    .ingress_data (128'd0),
    .ingress_chan (3'd0),
    .ingress_last (1'b0),
    .egress_valid (egress_valid),
    .egress_ready (1'b1),
    .egress_data  (egress_data),
    .egress_chan  (egress_chan),
    .egress_last  (egress_last),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (1'b0),
    .reg_addr     (16'h0000),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // Clocks, with unrelated phases
  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.313;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #0.771;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Checking of each domain starts when its power-up reset has lasted its minimum length.
  logic core_checked = 1'b0;
  logic host_checked = 1'b0;
  logic cfg_checked = 1'b0;
  int samples = 0;
  int unknown = 0;
  string phase = "power-up";

  task automatic judge(input string name, input logic unknown_now);
    samples++;
    if (unknown_now) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state:   %0t ps, %s: %s is X or Z", $realtime, phase, name);
      end
    end
  endtask

  // Sample each domain's outputs at its falling edge
  always @(negedge core_clk) begin
    if (core_checked) begin
      judge("emu_stall", $isunknown(emu_stall));
      judge("emu_drive", $isunknown(emu_drive));
      judge("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge host_clk) begin
    if (host_checked) begin
      judge("ingress_ready", $isunknown(ingress_ready));
      judge("egress_valid", $isunknown(egress_valid));
      judge("egress_last", $isunknown(egress_last));
      judge("egress_chan", $isunknown(egress_chan));
      if (egress_valid === 1'b1) begin
        judge("egress_data", $isunknown(egress_data));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      judge("reg_ack", $isunknown(reg_ack));
      if (reg_ack === 1'b1) begin
        judge("reg_rdata", $isunknown(reg_rdata));
      end
    end
  end

  // Read the identifier register from the first cfg_clk edge on
  task automatic read_register();
    real started;
    @(posedge cfg_clk);
    reg_req = 1'b1;
    started = $realtime;
    while (reg_ack !== 1'b1 && $realtime - started < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
    end
    if (reg_ack !== 1'b1) begin
      unknown++;
      $display("four_state:   %0t ps, %s: no acknowledge, reg_ack is %b", $realtime, phase, reg_ack);
    end else begin
      $display("four_state: %s: read 0x%08h from the identifier register", phase, reg_rdata);
    end
    reg_req = 1'b0;
    started = $realtime;
    while (reg_ack !== 1'b0 && $realtime - started < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
    end
  endtask

  // Pulse one reset for its minimum length, then settle and read
  task automatic pulse(input string name, input real length);
    phase = name;
    $display("four_state: %s for %0.1f ns", name, length);
    case (name)
      "core_rst_n alone": core_rst_n = 1'b0;
      "host_rst_n alone": host_rst_n = 1'b0;
      default: cfg_rst_n = 1'b0;
    endcase
    #(length);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    read_register();
    #(SETTLE);
  endtask

  initial begin
    $display("four_state: every reset asserted from time 0");
    fork
      begin
        #(CORE_RESET);
        core_rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(HOST_RESET);
        host_rst_n = 1'b1;
        host_checked = 1'b1;
      end
      begin
        #(CFG_RESET);
        cfg_rst_n = 1'b1;
        cfg_checked = 1'b1;
      end
    join
    $display("four_state: power-up resets released");
    read_register();
    #(SETTLE);

    pulse("core_rst_n alone", CORE_RESET);
    pulse("host_rst_n alone", HOST_RESET);
    pulse("cfg_rst_n alone", CFG_RESET);

    $display("four_state: figure: %0d samples of the control outputs, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
