// Host drain sequencer
module xtr_host_drain (
  input  logic clk,
  input  logic rst,
  input  logic host_rst_at_core,
  input  logic drain_ack,
  input  logic write_idle,
  input  logic read_idle,
  output logic drain_req,
  output logic running,
  output logic align,
  output logic core_drain
);

  logic       ack_sync;
  logic       ack_low_seen;
  logic [1:0] settle;

  xtr_sync2 #(.WIDTH(1)) u_sync_drain_ack (
    .clk(clk),
    .d  (drain_ack),
    .q  (ack_sync)
  );

  // The host side acknowledges only after its FIFO pointers are frozen. An acknowledge is taken
  // only after it was seen low in this drain, so one left over from an earlier drain is ignored.
  // Three idle cycles let the last publication reach the rewound positions.
  assign align = !running && ack_low_seen && ack_sync && settle == 2'd3 && !host_rst_at_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      drain_req <= 1'b1;
      ack_low_seen <= 1'b0;
      settle <= 2'd0;
      core_drain <= 1'b1;
    end else if (running) begin
      if (host_rst_at_core) begin
        running <= 1'b0;
        drain_req <= 1'b1;
        ack_low_seen <= 1'b0;
        settle <= 2'd0;
      end
    end else begin
      if (!ack_sync) begin
        ack_low_seen <= 1'b1;
      end
      if (!(write_idle && read_idle)) begin
        settle <= 2'd0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (align) begin
        running <= 1'b1;
        drain_req <= 1'b0;
        core_drain <= 1'b0;
      end
    end
  end

endmodule
