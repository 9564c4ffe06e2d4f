// Register file
module xtr_regs_file
  import xtr_pkg::*;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  // access from the register port
  input  logic                          command_valid,
  input  logic                          command_write,
  input  logic [15:0]                   command_addr,
  input  logic [31:0]                   command_wdata,
  output logic                          command_done,
  output logic [31:0]                   command_rdata,
  // channel control
  output logic [NUM_CHANNELS-1:0]       enable,
  output logic [NUM_CHANNELS-1:0]       restart,
  output logic [NUM_CHANNELS*12-1:0]    qbase,
  output logic [NUM_CHANNELS*12-1:0]    rbase,
  output logic [NUM_CHANNELS*11-1:0]    qsize,
  output logic [NUM_CHANNELS*11-1:0]    rsize,
  output logic [10:0]                   max_txn,
  // channel status
  input  logic [NUM_CHANNELS-1:0]       running,
  input  logic [NUM_CHANNELS-1:0]       halted,
  input  logic [NUM_CHANNELS-1:0]       illegal,
  input  logic [NUM_CHANNELS-1:0]       stall_flag,
  input  logic [NUM_CHANNELS*8-1:0]     exec_pc,
  input  logic [NUM_CHANNELS-1:0]       underrun_event,
  input  logic [NUM_CHANNELS-1:0]       overrun_event,
  input  logic [NUM_CHANNELS*16-1:0]    q_tail_pub,
  input  logic [NUM_CHANNELS*16-1:0]    q_head_pub,
  input  logic [NUM_CHANNELS*16-1:0]    r_tail_pub,
  input  logic [NUM_CHANNELS*16-1:0]    r_head_pub,
  input  logic [NUM_CHANNELS-1:0]       queue_busy,
  input  logic [NUM_CHANNELS-1:0]       record_busy,
  // microcode window
  output logic [NUM_CHANNELS-1:0]       ucode_req,
  output logic                          ucode_write,
  output logic [7:0]                    ucode_addr,
  output logic [31:0]                   ucode_wdata,
  input  logic [NUM_CHANNELS-1:0]       ucode_ack,
  input  logic [NUM_CHANNELS*32-1:0]    ucode_rdata,
  // events
  input  logic                          drop_event,
  input  logic                          step_event,
  input  logic                          stall_event,
  // crossbar requests and responses, for the performance counters
  input  logic [NUM_CHANNELS+1:0]       xbar_req_valid,
  input  logic [NUM_CHANNELS+1:0]       xbar_req_write,
  input  logic [(NUM_CHANNELS+2)*TAG_W-1:0] xbar_req_tag,
  input  logic [NUM_CHANNELS+1:0]       xbar_rsp_valid,
  input  logic [NUM_CHANNELS+1:0]       xbar_rsp_write,
  input  logic [(NUM_CHANNELS+2)*TAG_W-1:0] xbar_rsp_tag
);

  localparam int NUM_REQ = NUM_CHANNELS + 2;

  // global registers, page 0
  localparam int GLOBAL_ID = 0;
  localparam int GLOBAL_MAX_TXN = 1;
  localparam int GLOBAL_STATUS = 2;
  localparam int GLOBAL_DROP_COUNT = 3;
  localparam int GLOBAL_STEP_COUNT = 4;
  localparam int GLOBAL_STALL_COUNT = 5;
  localparam int GLOBAL_PERF_CTRL = 6;
  localparam int GLOBAL_CYCLE_COUNT = 7;
  localparam int NUM_GLOBAL_REGS = 8;
  localparam logic [11:0] ACCESS_COUNT_BASE = 12'h010;
  localparam logic [11:0] LATENCY_BASE = 12'h020;
  localparam logic [31:0] BLOCK_ID = 32'h5854_0100 + NUM_CHANNELS;

  // channel registers, page c+1
  localparam int CHAN_CTRL = 0;
  localparam int CHAN_STATUS = 1;
  localparam int CHAN_QBASE = 2;
  localparam int CHAN_QSIZE = 3;
  localparam int CHAN_RBASE = 4;
  localparam int CHAN_RSIZE = 5;
  localparam int CHAN_QHEAD = 6;
  localparam int CHAN_QTAIL = 7;
  localparam int CHAN_RHEAD = 8;
  localparam int CHAN_RTAIL = 9;
  localparam int CHAN_UNDERRUN = 10;
  localparam int CHAN_OVERRUN = 11;
  localparam int NUM_CHAN_REGS = 12;
  localparam logic [3:0] UCODE_WINDOW = 4'h1;

  localparam logic [10:0] MIN_RING_SIZE = 11'd32;
  localparam logic [10:0] MAX_RING_SIZE = 11'd1024;
  localparam logic [10:0] DEFAULT_RING_SIZE = 11'd256;

  logic [3:0]                  page;
  logic [11:0]                 offset;
  logic [NUM_GLOBAL_REGS-1:0]  decode_global;
  logic [NUM_REQ-1:0]          decode_access_count;
  logic [NUM_REQ-1:0]          decode_latency;
  logic [NUM_CHANNELS-1:0]     decode_page;
  logic [NUM_CHAN_REGS-1:0] decode_reg [NUM_CHANNELS];
  logic                        decode_ucode;
  logic                        decode_ring;
  logic                        decode_size;
  logic                        decode_qsize;
  logic                        phase_check;
  logic                        phase_commit;
  logic                        ucode_wait;
  logic                        ucode_go;
  logic                        ucode_answer;
  logic [31:0]                 ucode_selected;
  logic                        write_accept;
  logic                        size_one_hot;
  logic                        size_valid;
  logic                        max_txn_valid;
  logic                        max_txn_above_ring;
  logic                        refuse;
  logic                        refused;
  logic [31:0]                 read_select;
  logic [31:0]                 global_value [NUM_GLOBAL_REGS];
  logic [31:0]                 access_value [NUM_REQ];
  logic [31:0]                 latency_value [NUM_REQ];
  logic [31:0]                 chan_value [NUM_CHANNELS][NUM_CHAN_REGS];
  logic [NUM_CHANNELS-1:0]     refuse_chan;
  logic [NUM_CHANNELS-1:0]     running_seen;
  logic [NUM_CHANNELS-1:0]     halted_seen;
  logic [NUM_CHANNELS-1:0]     illegal_seen;
  logic [NUM_CHANNELS-1:0]     stall_flag_seen;
  logic [NUM_CHANNELS*8-1:0]   exec_pc_seen;
  logic [NUM_CHANNELS-1:0]     halted_or_error;
  logic                        drop_seen;
  logic                        step_seen;
  logic                        stall_seen;
  logic [15:0]                 drop_count;
  logic [31:0]                 step_count;
  logic [31:0]                 stall_count;
  logic                        step_low_full;
  logic                        stall_low_full;
  logic                        perf_start;
  logic                        perf_stop;
  logic [31:0]                 cycle_count;
  logic [NUM_REQ*32-1:0]       access_count;
  logic [NUM_REQ*8-1:0]        latency_min;
  logic [NUM_REQ*8-1:0]        latency_max;

  assign page = command_addr[15:12];

  // Register the channel status where it arrives, because it comes from logic across the die. A
  // channel halts on its own but restarts only after a register write, so a status one cycle old
  // can only refuse a microcode write that a slightly earlier access would have refused too.
  always_ff @(posedge clk) begin
    running_seen <= running;
    halted_seen <= halted;
    illegal_seen <= illegal;
    stall_flag_seen <= stall_flag;
    exec_pc_seen <= exec_pc;
  end
  assign offset = command_addr[11:0];

  // Decode every readable register to its own select flop, so that no select drives
  // more than one register's bits in the wide read multiplexer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_GLOBAL_REGS; k++) begin
      decode_global[k] <= (page == 4'd0) && (offset == 12'(k));
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      decode_access_count[r] <= (page == 4'd0) && (offset == ACCESS_COUNT_BASE + 12'(r));
      decode_latency[r] <= (page == 4'd0) && (offset == LATENCY_BASE + 12'(r));
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      decode_page[c] <= (page == 4'(c + 1));
      for (int k = 0; k < NUM_CHAN_REGS; k++) begin
        decode_reg[c][k] <= (page == 4'(c + 1)) && (offset == 12'(k));
      end
    end
    decode_ucode <= (offset[11:8] == UCODE_WINDOW);
    decode_ring <= (offset >= 12'(CHAN_QBASE)) && (offset <= 12'(CHAN_RSIZE));
    decode_size <= (offset == 12'(CHAN_QSIZE)) || (offset == 12'(CHAN_RSIZE));
    decode_qsize <= (offset == 12'(CHAN_QSIZE));
  end

  // step the access through check and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_check <= 1'b0;
      phase_commit <= 1'b0;
    end else begin
      phase_check <= command_valid;
      phase_commit <= phase_check;
    end
  end

  // check sizes: a power of two from 32 to 1,024 words
  assign size_one_hot = ((command_wdata[10:0] & (command_wdata[10:0] - 11'd1)) == 11'd0);
  assign size_valid = (command_wdata[31:11] == '0) && size_one_hot && (command_wdata[10:0] >= MIN_RING_SIZE);
  assign max_txn_valid = (command_wdata[31:11] == '0) && (command_wdata[10:0] >= MIN_RING_SIZE) && (command_wdata[10:0] <= MAX_RING_SIZE);

  always_comb begin
    max_txn_above_ring = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      max_txn_above_ring = max_txn_above_ring || (command_wdata[10:0] > qsize[c*11 +: 11]);
    end
  end

  // refuse writes that the map does not allow
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_refuse
    logic queue_holds_words;
    logic response_holds_words;
    logic ring_busy;
    logic ring_refused;
    logic ucode_refused;

    assign halted_or_error[c] = halted_seen[c] || illegal_seen[c];
    // A ring in use counts beats on their way in and a record not yet published.
    assign queue_holds_words = (q_tail_pub[c*16 +: 16] != q_head_pub[c*16 +: 16]);
    assign response_holds_words = (r_tail_pub[c*16 +: 16] != r_head_pub[c*16 +: 16]);
    assign ring_busy = queue_holds_words || queue_busy[c] || response_holds_words || record_busy[c];
    assign ring_refused = decode_ring && (enable[c] || ring_busy || (decode_size && !size_valid) || (decode_qsize && (command_wdata[10:0] < max_txn)));
    assign ucode_refused = decode_ucode && enable[c] && !halted_or_error[c];
    assign refuse_chan[c] = decode_page[c] && (ring_refused || ucode_refused);
  end

  assign refuse = command_write && ((|refuse_chan) || (decode_global[GLOBAL_MAX_TXN] && (!max_txn_valid || max_txn_above_ring)));

  always_ff @(posedge clk) begin
    if (phase_check) begin
      refused <= refuse;
    end
  end

  // select the read value
  always_comb begin
    read_select = '0;
    for (int k = 0; k < NUM_GLOBAL_REGS; k++) begin
      read_select = read_select | (decode_global[k] ? global_value[k] : 32'd0);
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      read_select = read_select | (decode_access_count[r] ? access_value[r] : 32'd0);
      read_select = read_select | (decode_latency[r] ? latency_value[r] : 32'd0);
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int k = 0; k < NUM_CHAN_REGS; k++) begin
        read_select = read_select | (decode_reg[c][k] ? chan_value[c][k] : 32'd0);
      end
    end
  end

  // commit the write
  assign write_accept = phase_commit && command_write && !refused;

  // pass microcode accesses to the channel
  assign ucode_go = phase_commit && decode_ucode && (|decode_page) && !refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      ucode_req <= '0;
    end else begin
      ucode_req <= ucode_go ? decode_page : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ucode_go) begin
      ucode_write <= command_write;
      ucode_addr <= offset[7:0];
      ucode_wdata <= command_wdata;
    end
  end

  always_comb begin
    ucode_selected = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ucode_selected = ucode_selected | (decode_page[c] ? ucode_rdata[c*32 +: 32] : 32'd0);
    end
  end

  assign ucode_answer = ucode_wait && |(ucode_ack & decode_page);

  always_ff @(posedge clk) begin
    if (rst) begin
      ucode_wait <= 1'b0;
    end else if (ucode_go) begin
      ucode_wait <= 1'b1;
    end else if (ucode_answer) begin
      ucode_wait <= 1'b0;
    end
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (rst) begin
      command_done <= 1'b0;
    end else begin
      command_done <= (phase_commit && !ucode_go) || ucode_answer;
    end
  end

  // The read data holds until the next access starts, which is after the cfg side has taken it.
  always_ff @(posedge clk) begin
    if (ucode_answer) begin
      command_rdata <= ucode_selected;
    end else if (phase_check) begin
      command_rdata <= read_select;
    end
  end

  // register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= 1'b0;
      step_seen <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      drop_seen <= drop_event;
      step_seen <= step_event;
      stall_seen <= stall_event;
    end
  end

  // global counters; a write clears them
  always_ff @(posedge clk) begin
    if (rst || (write_accept && decode_global[GLOBAL_DROP_COUNT])) begin
      drop_count <= '0;
    end else if (drop_seen && (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Count in two halves, carrying through a flag that the low half is full, so that no carry
  // runs through all 32 bits in one cycle.
  always_ff @(posedge clk) begin
    if (rst || (write_accept && decode_global[GLOBAL_STEP_COUNT])) begin
      step_count <= '0;
      step_low_full <= 1'b0;
    end else if (step_seen) begin
      step_count[15:0] <= step_count[15:0] + 16'd1;
      if (step_low_full) begin
        step_count[31:16] <= step_count[31:16] + 16'd1;
      end
      step_low_full <= step_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_accept && decode_global[GLOBAL_STALL_COUNT])) begin
      stall_count <= '0;
      stall_low_full <= 1'b0;
    end else if (stall_seen) begin
      stall_count[15:0] <= stall_count[15:0] + 16'd1;
      if (stall_low_full) begin
        stall_count[31:16] <= stall_count[31:16] + 16'd1;
      end
      stall_low_full <= stall_count[15:0] == 16'hFFFE;
    end
  end

  // largest transaction
  always_ff @(posedge clk) begin
    if (rst) begin
      max_txn <= DEFAULT_RING_SIZE;
    end else if (write_accept && decode_global[GLOBAL_MAX_TXN]) begin
      max_txn <= command_wdata[10:0];
    end
  end

  // performance counters
  always_ff @(posedge clk) begin
    if (rst) begin
      perf_start <= 1'b0;
      perf_stop <= 1'b0;
    end else begin
      perf_start <= write_accept && decode_global[GLOBAL_PERF_CTRL] && (command_wdata == 32'd1);
      perf_stop <= write_accept && decode_global[GLOBAL_PERF_CTRL] && (command_wdata == 32'd2);
    end
  end

  xtr_perf #(.NUM_REQ(NUM_REQ)) u_perf (
    .clk         (clk),
    .rst         (rst),
    .start       (perf_start),
    .stop        (perf_stop),
    .req_valid   (xbar_req_valid),
    .req_write   (xbar_req_write),
    .req_tag     (xbar_req_tag),
    .rsp_valid   (xbar_rsp_valid),
    .rsp_write   (xbar_rsp_write),
    .rsp_tag     (xbar_rsp_tag),
    .cycle_count (cycle_count),
    .access_count(access_count),
    .latency_min (latency_min),
    .latency_max (latency_max)
  );

  // global read values
  always_comb begin
    global_value[GLOBAL_ID] = BLOCK_ID;
    global_value[GLOBAL_MAX_TXN] = {21'd0, max_txn};
    global_value[GLOBAL_STATUS] = '0;
    global_value[GLOBAL_STATUS][NUM_CHANNELS-1:0] = running_seen;
    global_value[GLOBAL_STATUS][8 +: NUM_CHANNELS] = halted_or_error;
    global_value[GLOBAL_DROP_COUNT] = {16'd0, drop_count};
    global_value[GLOBAL_STEP_COUNT] = step_count;
    global_value[GLOBAL_STALL_COUNT] = stall_count;
    global_value[GLOBAL_PERF_CTRL] = '0;
    global_value[GLOBAL_CYCLE_COUNT] = cycle_count;
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_requester
    assign access_value[r] = access_count[r*32 +: 32];
    assign latency_value[r] = {16'd0, latency_max[r*8 +: 8], latency_min[r*8 +: 8]};
  end

  // channel registers
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic        underrun_seen;
    logic        overrun_seen;
    logic [15:0] underrun_count;
    logic [15:0] overrun_count;
    logic        write_refused;

    // control
    always_ff @(posedge clk) begin
      if (rst) begin
        enable[c] <= 1'b0;
      end else if (write_accept && decode_reg[c][CHAN_CTRL]) begin
        enable[c] <= command_wdata[0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        restart[c] <= 1'b0;
      end else begin
        restart[c] <= write_accept && decode_reg[c][CHAN_CTRL] && command_wdata[1];
      end
    end

    // rings, at word 512c and 512c + 256 after reset
    always_ff @(posedge clk) begin
      if (rst) begin
        qbase[c*12 +: 12] <= 12'(512 * c);
      end else if (write_accept && decode_reg[c][CHAN_QBASE]) begin
        qbase[c*12 +: 12] <= command_wdata[11:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        qsize[c*11 +: 11] <= DEFAULT_RING_SIZE;
      end else if (write_accept && decode_reg[c][CHAN_QSIZE]) begin
        qsize[c*11 +: 11] <= command_wdata[10:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rbase[c*12 +: 12] <= 12'(512 * c + 256);
      end else if (write_accept && decode_reg[c][CHAN_RBASE]) begin
        rbase[c*12 +: 12] <= command_wdata[11:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rsize[c*11 +: 11] <= DEFAULT_RING_SIZE;
      end else if (write_accept && decode_reg[c][CHAN_RSIZE]) begin
        rsize[c*11 +: 11] <= command_wdata[10:0];
      end
    end

    // The refused bit shows the outcome of the latest write to the page.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_refused <= 1'b0;
      end else if (phase_commit && command_write && decode_page[c]) begin
        write_refused <= refused;
      end
    end

    // error counters; a write clears them
    always_ff @(posedge clk) begin
      if (rst) begin
        underrun_seen <= 1'b0;
        overrun_seen <= 1'b0;
      end else begin
        underrun_seen <= underrun_event[c];
        overrun_seen <= overrun_event[c];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || (write_accept && decode_reg[c][CHAN_UNDERRUN])) begin
        underrun_count <= '0;
      end else if (underrun_seen && (underrun_count != 16'hFFFF)) begin
        underrun_count <= underrun_count + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || (write_accept && decode_reg[c][CHAN_OVERRUN])) begin
        overrun_count <= '0;
      end else if (overrun_seen && (overrun_count != 16'hFFFF)) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end

    // read values
    assign chan_value[c][CHAN_CTRL] = {31'd0, enable[c]};
    assign chan_value[c][CHAN_STATUS] = {16'd0, exec_pc_seen[c*8 +: 8], 3'd0, write_refused, stall_flag_seen[c], illegal_seen[c], halted_seen[c], running_seen[c]};
    assign chan_value[c][CHAN_QBASE] = {20'd0, qbase[c*12 +: 12]};
    assign chan_value[c][CHAN_QSIZE] = {21'd0, qsize[c*11 +: 11]};
    assign chan_value[c][CHAN_RBASE] = {20'd0, rbase[c*12 +: 12]};
    assign chan_value[c][CHAN_RSIZE] = {21'd0, rsize[c*11 +: 11]};
    assign chan_value[c][CHAN_QHEAD] = {16'd0, q_head_pub[c*16 +: 16]};
    assign chan_value[c][CHAN_QTAIL] = {16'd0, q_tail_pub[c*16 +: 16]};
    assign chan_value[c][CHAN_RHEAD] = {16'd0, r_head_pub[c*16 +: 16]};
    assign chan_value[c][CHAN_RTAIL] = {16'd0, r_tail_pub[c*16 +: 16]};
    assign chan_value[c][CHAN_UNDERRUN] = {16'd0, underrun_count};
    assign chan_value[c][CHAN_OVERRUN] = {16'd0, overrun_count};
  end

endmodule
