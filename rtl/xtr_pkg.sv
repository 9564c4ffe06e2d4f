// Sheffield-XTR shared constants
package xtr_pkg;

  // transaction memory
  localparam int WORD_W = 64;
  localparam int ADDR_W = 12;
  localparam int ROW_W = 8;
  localparam int NUM_BANKS = 16;
  localparam int BANK_W = 4;

  // crossbar
  localparam int TAG_W = 5;
  localparam int XBAR_QUEUE_DEPTH = 8;
  localparam int XBAR_CREDITS = 8;
  localparam int XBAR_LOOKAHEAD = 4;
  localparam int XBAR_LATENCY = 6;

  // channel
  localparam int UCODE_DEPTH = 256;
  localparam int PC_W = 8;
  localparam int NUM_DATA_REGS = 4;
  localparam int NUM_LOOPS = 4;
  localparam int LOOP_W = 16;
  localparam int DRIVE_DEPTH = 12;
  localparam int DRIVE_INDEX_W = $clog2(DRIVE_DEPTH);
  localparam int SAMPLE_DEPTH = 4;
  localparam int BFM_QUEUE_DEPTH = 2;
  localparam int STALL_WATERMARK = 3;
  localparam int POS_W = 16;

  // host
  localparam int BEAT_W = 128;
  localparam int CHAN_ID_W = 3;
  localparam int INGRESS_PORTS = 8;

  // opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_LDQ = 4'd1;
  localparam logic [3:0] OP_LDA = 4'd2;
  localparam logic [3:0] OP_STS = 4'd3;
  localparam logic [3:0] OP_STD = 4'd4;
  localparam logic [3:0] OP_END = 4'd5;
  localparam logic [3:0] OP_ALU = 4'd6;
  localparam logic [3:0] OP_DRV = 4'd7;
  localparam logic [3:0] OP_BFM = 4'd8;
  localparam logic [3:0] OP_LOOP = 4'd9;
  localparam logic [3:0] OP_BR = 4'd10;
  localparam logic [3:0] OP_WAIT = 4'd11;
  localparam logic [3:0] OP_HALT = 4'd12;
  localparam logic [3:0] OP_IDLE = 4'd13;

  // ALU functions
  localparam logic [2:0] ALU_ADDI = 3'd0;
  localparam logic [2:0] ALU_ANDI = 3'd1;
  localparam logic [2:0] ALU_ORI = 3'd2;
  localparam logic [2:0] ALU_XORI = 3'd3;
  localparam logic [2:0] ALU_SHLI = 3'd4;
  localparam logic [2:0] ALU_SHRI = 3'd5;
  localparam logic [2:0] ALU_INSI = 3'd6;
  localparam logic [2:0] ALU_ADD = 3'd7;

  // branch conditions
  localparam logic [2:0] BR_ALWAYS = 3'd0;
  localparam logic [2:0] BR_EQZ = 3'd1;
  localparam logic [2:0] BR_NEZ = 3'd2;
  localparam logic [2:0] BR_NEG = 3'd3;
  localparam logic [2:0] BR_QEMPTY = 3'd4;
  localparam logic [2:0] BR_QREADY = 3'd5;

  // BFM modes and capture settings
  localparam logic [2:0] BFM_DRIVE = 3'd1;
  localparam logic [2:0] BFM_SOURCE = 3'd2;
  localparam logic [2:0] BFM_SINK = 3'd3;
  localparam logic [2:0] BFM_BURST = 3'd4;
  localparam logic [1:0] CAPTURE_NONE = 2'd0;
  localparam logic [1:0] CAPTURE_EVERY = 2'd1;
  localparam logic [1:0] CAPTURE_BEAT = 2'd2;

  // bank of a word address
  function automatic logic [BANK_W-1:0] bank_of(input logic [ADDR_W-1:0] addr);
    return addr[3:0] + addr[11:8];
  endfunction

endpackage
