// Channel microcode window
module xtr_chan_window
  import xtr_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // register side
  input  logic            ucode_req,
  input  logic            ucode_write,
  input  logic [PC_W-1:0] ucode_addr,
  input  logic [31:0]     ucode_wdata,
  output logic            ucode_ack,
  output logic [31:0]     ucode_rdata,

  // fetch side
  input  logic [PC_W-1:0] fetch_addr,
  input  logic            fetch_read,
  output logic            window_cycle,

  // SRAM pins
  output logic            ram_enable,
  output logic            ram_write,
  output logic [PC_W-1:0] ram_addr,
  output logic [31:0]     ram_wdata,
  input  logic [31:0]     ram_rdata
);

  logic access_done;

  // take the SRAM for one cycle, then answer two cycles later
  assign window_cycle = ucode_req && !access_done && !ucode_ack;

  assign ram_enable = window_cycle || fetch_read;
  assign ram_write = window_cycle && ucode_write;
  assign ram_addr = window_cycle ? ucode_addr : fetch_addr;
  assign ram_wdata = ucode_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      ucode_ack <= 1'b0;
      ucode_rdata <= '0;
    end else begin
      access_done <= window_cycle;
      ucode_ack <= access_done;
      if (access_done) begin
        ucode_rdata <= ram_rdata;
      end
    end
  end

endmodule
