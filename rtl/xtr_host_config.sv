// Ring size snapshot for host_clk
module xtr_host_config #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [NUM_CHANNELS*11-1:0]   qsize,
  input  logic [10:0]                  max_txn,
  input  logic                         config_ack,
  output logic                         config_req,
  output logic [NUM_CHANNELS*10-1:0]   config_ring,
  output logic [NUM_CHANNELS*10-1:0]   config_limit
);

  logic ack_sync;
  logic send;

  xtr_sync2 #(.WIDTH(1)) u_sync_config_ack (
    .clk(clk),
    .d  (config_ack),
    .q  (ack_sync)
  );

  // resend the sizes in beats each time the last copy is acknowledged
  assign send = !rst && config_req == ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_req <= 1'b0;
    end else if (send) begin
      config_req <= !config_req;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        config_ring[c*10 +: 10] <= qsize[c*11+1 +: 10];
        if (qsize[c*11 +: 11] < max_txn) begin
          config_limit[c*10 +: 10] <= qsize[c*11+1 +: 10];
        end else begin
          config_limit[c*10 +: 10] <= max_txn[10:1];
        end
      end
    end
  end

endmodule
