// Crossbar return network
module xtr_xbar_return #(
  parameter int NUM_REQ = 8,
  parameter int TAG_W   = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  // E2 grant and the taken entry's slot
  input  logic [NUM_REQ-1:0]       grant_valid,
  input  logic [NUM_REQ-1:0]       grant_write,
  input  logic [NUM_REQ*TAG_W-1:0] grant_tag,
  input  logic [NUM_REQ*16-1:0]    grant_bank,
  // bank read data, after E3
  input  logic [16*64-1:0]         bank_rdata,
  // E5 return registers
  output logic [NUM_REQ-1:0]       rsp_valid,
  output logic [NUM_REQ-1:0]       rsp_write,
  output logic [NUM_REQ*TAG_W-1:0] rsp_tag,
  output logic [NUM_REQ*64-1:0]    rsp_rdata
);

  logic [NUM_REQ-1:0]       e3_valid;
  logic [NUM_REQ-1:0]       e3_write;
  logic [NUM_REQ*TAG_W-1:0] e3_tag;
  logic [NUM_REQ*16-1:0]    e3_select;
  logic [NUM_REQ-1:0]       e4_valid;
  logic [NUM_REQ-1:0]       e4_write;
  logic [NUM_REQ*TAG_W-1:0] e4_tag;
  logic [NUM_REQ*64-1:0]    e4_rdata;
  logic [NUM_REQ*64-1:0]    read_data;

  // E3 bank select, cleared for writes so that an acknowledge carries zero data
  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= '0;
      e3_select <= '0;
    end else begin
      e3_valid <= grant_valid;
      for (int r = 0; r < NUM_REQ; r++) begin
        e3_select[r*16 +: 16] <= grant_bank[r*16 +: 16] & {16{grant_valid[r] & ~grant_write[r]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    e3_write <= grant_write;
    e3_tag <= grant_tag;
  end

  // select the granted bank's read data
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      read_data[r*64 +: 64] = '0;
      for (int b = 0; b < 16; b++) begin
        read_data[r*64 +: 64] = read_data[r*64 +: 64] | ({64{e3_select[r*16+b]}} & bank_rdata[b*64 +: 64]);
      end
    end
  end

  // E4 return registers
  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= '0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_write <= e3_write;
    e4_tag <= e3_tag;
    e4_rdata <= read_data;
  end

  // E5 return pipeline registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_write <= e4_write;
    rsp_tag <= e4_tag;
    rsp_rdata <= e4_rdata;
  end

endmodule
