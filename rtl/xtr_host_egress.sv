// Host egress port and FIFO read side
module xtr_host_egress
  import xtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               pointer_rst,
  input  logic                               run,
  input  logic                               run_next,
  // port
  output logic                               egress_valid,
  input  logic                               egress_ready,
  output logic [BEAT_W-1:0]                  egress_data,
  output logic [CHAN_ID_W-1:0]               egress_chan,
  output logic                               egress_last,
  // FIFO, written in core_clk
  input  logic [16*(BEAT_W+CHAN_ID_W+1)-1:0] egress_storage,
  input  logic [4:0]                         egress_wptr_gray,
  output logic [4:0]                         egress_fetch_gray,
  output logic [4:0]                         egress_sent_gray
);

  localparam int ENTRY_W = BEAT_W + CHAN_ID_W + 1;

  function automatic logic [4:0] gray_to_bin5(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [4:0]          wptr_sync;
  logic [4:0]          wptr;
  logic [4:0]          fetch;
  logic [4:0]          fetch_next;
  logic [4:0]          sent;
  logic [4:0]          sent_next;
  logic                transfer;
  logic                load;
  logic [ENTRY_W-1:0]  entry;

  xtr_sync2 #(.WIDTH(5)) u_sync_egress_wptr (
    .clk(clk),
    .d  (egress_wptr_gray),
    .q  (wptr_sync)
  );

  assign wptr = gray_to_bin5(wptr_sync);

  // count beats taken at the port
  assign transfer = egress_valid && egress_ready;
  assign sent_next = sent + {4'd0, transfer};

  always_ff @(posedge clk) begin
    if (pointer_rst) begin
      sent <= '0;
      egress_sent_gray <= '0;
    end else begin
      sent <= sent_next;
      egress_sent_gray <= sent_next ^ (sent_next >> 1);
    end
  end

  // fetch the next entry into the port register
  // Outside RUN the fetch pointer falls back to the sent pointer, so an entry shown but not taken
  // is given back before the drain aligns both sides.
  assign load = run && run_next && (!egress_valid || egress_ready) && fetch != wptr;
  assign entry = egress_storage[fetch[3:0]*ENTRY_W +: ENTRY_W];

  always_comb begin
    if (!run_next) begin
      fetch_next = sent_next;
    end else if (load) begin
      fetch_next = fetch + 5'd1;
    end else begin
      fetch_next = fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_rst) begin
      fetch <= '0;
      egress_fetch_gray <= '0;
    end else begin
      fetch <= fetch_next;
      egress_fetch_gray <= fetch_next ^ (fetch_next >> 1);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst || !run_next) begin
      egress_valid <= 1'b0;
    end else if (load) begin
      egress_valid <= 1'b1;
    end else if (transfer) begin
      egress_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_chan <= '0;
      egress_last <= 1'b0;
    end else if (load) begin
      egress_chan <= entry[BEAT_W +: CHAN_ID_W];
      egress_last <= entry[ENTRY_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      egress_data <= entry[BEAT_W-1:0];
    end
  end

endmodule
