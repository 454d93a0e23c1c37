module rxdsp #(
  parameter int DENSE_TAPS = 24
) (
  input  logic        clk_dsp,
  input  logic        cfg_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_cfg_n,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,
  input  logic [7:0]  tx_sym,
  output logic [9:0]  pcs_data,
  output logic        pcs_valid,
  output logic        pcs_cw_start,
  output logic        pcs_uncorrectable,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic cfg_reset;
  logic dsp_reset;
  logic dsp_release;

  rxdsp_reset u_reset (
    .cfg_clk     (cfg_clk),
    .clk_dsp     (clk_dsp),
    .rst_cfg_n   (rst_cfg_n),
    .rst_dsp_n   (rst_dsp_n),
    .scan_mode   (scan_mode),
    .cfg_reset   (cfg_reset),
    .dsp_reset   (dsp_reset),
    .dsp_release (dsp_release)
  );

  // register bridge
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_data;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_write;
  logic [31:0] reg_rdata;

  rxdsp_cfg_bridge_cfg u_bridge_cfg (
    .clk         (cfg_clk),
    .rst         (cfg_reset),
    .dsp_release (dsp_release),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .request     (request),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack_level   (ack_level),
    .read_data   (read_data)
  );

  rxdsp_cfg_bridge_dsp u_bridge_dsp (
    .clk        (clk_dsp),
    .rst        (dsp_reset),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .read_data  (read_data),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_write  (reg_write),
    .reg_rdata  (reg_rdata)
  );

  // status and parity registers
  logic        windows_ready;
  logic [11:0] window_parity_error;
  logic [3:0]  buffer_parity_error;
  logic        history_parity_invert;
  logic        buffer_parity_invert;
  logic [31:0] regs_rdata;

  rxdsp_regs u_regs (
    .clk                   (clk_dsp),
    .rst                   (dsp_reset),
    .windows_ready         (windows_ready),
    .window_parity_error   (window_parity_error),
    .buffer_parity_error   (buffer_parity_error),
    .history_parity_invert (history_parity_invert),
    .buffer_parity_invert  (buffer_parity_invert),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_write             (reg_write),
    .reg_rdata             (regs_rdata)
  );

  // stage 0
  logic [31:0] adc_sample;
  logic        adc_sample_valid;

  rxdsp_adc_capture u_adc (
    .clk          (clk_dsp),
    .rst          (dsp_reset),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .sample       (adc_sample),
    .sample_valid (adc_sample_valid)
  );

  // echo canceller, stage 1
  logic [39:0] residual;
  logic        residual_valid;
  logic        adapt_enable;
  logic        err_negative;
  logic        update_enable;
  logic [31:0] echo_rdata;

  rxdsp_echo #(
    .DENSE_TAPS (DENSE_TAPS)
  ) u_echo (
    .clk                   (clk_dsp),
    .rst                   (dsp_reset),
    .scan_en               (scan_en),
    .tx_sym                (tx_sym),
    .adc_sample            (adc_sample),
    .adc_valid             (adc_sample_valid),
    .residual              (residual),
    .residual_valid        (residual_valid),
    .adapt_enable          (adapt_enable),
    .err_negative          (err_negative),
    .update_enable         (update_enable),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_write             (reg_write),
    .reg_rdata             (echo_rdata),
    .history_parity_invert (history_parity_invert),
    .window_parity_error   (window_parity_error),
    .windows_ready         (windows_ready)
  );

  // equalizer, stages 2 and 3
  logic [39:0] equalized;
  logic        equalized_valid;
  logic [31:0] ffe_rdata;

  rxdsp_ffe u_ffe (
    .clk             (clk_dsp),
    .rst             (dsp_reset),
    .residual        (residual),
    .residual_valid  (residual_valid),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (ffe_rdata)
  );

  // decisions and slicer error, stages 4 to 6
  logic [7:0]  error_magnitude;
  logic        error_valid;
  logic [7:0]  decision;
  logic        decision_valid;
  logic [31:0] dfe_rdata;

  rxdsp_dfe u_dfe (
    .clk             (clk_dsp),
    .rst             (dsp_reset),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .adapt_enable    (adapt_enable),
    .error_magnitude (error_magnitude),
    .error_valid     (error_valid),
    .err_negative    (err_negative),
    .update_enable   (update_enable),
    .decision        (decision),
    .decision_valid  (decision_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (dfe_rdata)
  );

  // error monitor
  logic [31:0] monitor_rdata;

  rxdsp_mse_monitor u_monitor (
    .clk             (clk_dsp),
    .rst             (dsp_reset),
    .error_magnitude (error_magnitude),
    .error_valid     (error_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (monitor_rdata)
  );

  // decoder
  logic [31:0] decoder_rdata;

  rxdsp_decoder u_decoder (
    .clk                  (clk_dsp),
    .rst                  (dsp_reset),
    .scan_en              (scan_en),
    .decision             (decision),
    .decision_valid       (decision_valid),
    .pcs_data             (pcs_data),
    .pcs_valid            (pcs_valid),
    .pcs_cw_start         (pcs_cw_start),
    .pcs_uncorrectable    (pcs_uncorrectable),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_write            (reg_write),
    .reg_rdata            (decoder_rdata),
    .buffer_parity_invert (buffer_parity_invert),
    .buffer_parity_error  (buffer_parity_error)
  );

  // register read data, each unit drives zero outside its own range
  assign reg_rdata = regs_rdata | echo_rdata | ffe_rdata | dfe_rdata | monitor_rdata | decoder_rdata;

endmodule
