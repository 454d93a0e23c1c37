module rxdsp_reset (
  input  logic cfg_clk,
  input  logic clk_dsp,
  input  logic rst_cfg_n,
  input  logic rst_dsp_n,
  input  logic scan_mode,
  output logic cfg_reset,
  output logic dsp_reset,
  output logic dsp_release
);

  // these flops stay out of the scan chains

  // cfg_clk reset
  logic cfg_reset_n_sync;

  rxdsp_sync2 u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (rst_cfg_n),
    .q   (cfg_reset_n_sync)
  );

  // clk_dsp reset, filtered and released in cfg_clk
  // the shift register samples the raw pin and has no reset of its own
  logic [3:0] dsp_reset_shift;

  always_ff @(posedge cfg_clk) begin
    dsp_reset_shift <= {dsp_reset_shift[2:0], rst_dsp_n};
    dsp_release <= &dsp_reset_shift[3:1];
  end

  logic dsp_release_sync;

  rxdsp_sync2 u_dsp_reset_sync (
    .clk (clk_dsp),
    .d   (dsp_release),
    .q   (dsp_release_sync)
  );

  // scan bypass
  rxdsp_reset_select u_cfg_select (
    .scan_mode    (scan_mode),
    .pin_reset    (!rst_cfg_n),
    .synced_reset (!cfg_reset_n_sync),
    .reset        (cfg_reset)
  );

  rxdsp_reset_select u_dsp_select (
    .scan_mode    (scan_mode),
    .pin_reset    (!rst_dsp_n),
    .synced_reset (!dsp_release_sync),
    .reset        (dsp_reset)
  );

endmodule
