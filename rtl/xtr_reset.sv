// Resets of the three clock domains
module xtr_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic host_clk,
  input  logic host_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  output logic core_rst,
  output logic host_rst,
  output logic cfg_rst,
  output logic host_rst_at_core,
  output logic core_rst_at_host,
  output logic cfg_rst_at_core,
  output logic core_rst_at_cfg,
  output logic core_rst_cfg
);

  // domain resets
  xtr_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  xtr_reset_sync u_host_reset_sync (
    .clk      (host_clk),
    .rst_n    (host_rst_n),
    .scan_mode(scan_mode),
    .rst      (host_rst)
  );

  xtr_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst      (cfg_rst)
  );

  // Logic that keeps running in another domain sees a reset as a level. Both edges go through
  // plain flops, so every flop of that logic sees the same value in the same cycle.
  xtr_sync2 #(.WIDTH(1)) u_sync_host_rst_at_core (
    .clk(core_clk),
    .d  (host_rst),
    .q  (host_rst_at_core)
  );

  xtr_sync2 #(.WIDTH(1)) u_sync_core_rst_at_host (
    .clk(host_clk),
    .d  (core_rst),
    .q  (core_rst_at_host)
  );

  xtr_sync2 #(.WIDTH(1)) u_sync_cfg_rst_at_core (
    .clk(core_clk),
    .d  (cfg_rst),
    .q  (cfg_rst_at_core)
  );

  xtr_sync2 #(.WIDTH(1)) u_sync_core_rst_at_cfg (
    .clk(cfg_clk),
    .d  (core_rst),
    .q  (core_rst_at_cfg)
  );

  // The register port's acknowledge must fall as soon as core_rst_n does, which the level copy
  // above shows two cfg_clk edges late, so core_rst_n also gets a reset synchronizer of its own
  // on cfg_clk.
  xtr_reset_sync u_core_reset_cfg_sync (
    .clk      (cfg_clk),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst_cfg)
  );

endmodule
