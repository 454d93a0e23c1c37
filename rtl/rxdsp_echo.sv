module rxdsp_echo #(
  parameter int DENSE_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  tx_sym,
  input  logic [31:0] adc_sample,
  input  logic        adc_valid,
  output logic [39:0] residual,
  output logic        residual_valid,
  output logic        adapt_enable,
  input  logic        err_negative,
  input  logic        update_enable,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata,
  input  logic        history_parity_invert,
  output logic [11:0] window_parity_error,
  output logic        windows_ready
);

  localparam int SLICES = (DENSE_TAPS + 7) / 8;
  localparam int GROUPS = (DENSE_TAPS + 2) / 4;
  localparam int D_MIN = DENSE_TAPS + 16 > 78 ? DENSE_TAPS + 16 : 78;
  localparam int D_MAX = 1305;
  localparam int DELAY_SPACING = (D_MAX - D_MIN) / 11;

  // every register of the unit loads one edge after reg_write is sampled
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [17:0] bus_data;

  always_ff @(posedge clk) begin
    if (rst)
      bus_write <= 1'b0;
    else
      bus_write <= reg_write;
  end

  always_ff @(posedge clk) begin
    bus_addr <= reg_addr;
    bus_data <= reg_wdata[17:0];
  end

  // accumulator pages are decoded ahead of the register stage
  logic [SLICES-1:0] slice_write;
  logic [11:0]       window_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_write <= '0;
      window_write <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++)
        slice_write[s] <= reg_write && reg_addr[11:3] == 9'(32 + s);
      for (int w = 0; w < 12; w++)
        window_write[w] <= reg_write && reg_addr[11:2] == 10'(128 + w);
    end
  end

  // control registers
  logic        echo_ctrl_write;
  logic        window_enable_write;
  logic [11:0] window_delay_write;
  logic [2:0]  step_exponent;
  logic [11:0] window_enable;
  logic [10:0] window_delay [12];
  logic [11:0] delay_loaded;
  logic [10:0] delay_written;

  assign echo_ctrl_write = bus_write && bus_addr == 12'h010;
  assign window_enable_write = bus_write && bus_addr == 12'h011;
  assign delay_written = bus_data[10:0] < 11'(D_MIN) ? 11'(D_MIN) :
                         bus_data[10:0] > 11'(D_MAX) ? 11'(D_MAX) : bus_data[10:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 1'b0;
      step_exponent <= 3'd5;
    end else if (echo_ctrl_write) begin
      adapt_enable <= bus_data[0];
      step_exponent <= bus_data[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      window_enable <= 12'hfff;
    else if (window_enable_write)
      window_enable <= bus_data[11:0];
  end

  for (genvar w = 0; w < 12; w++) begin : g_delay
    assign window_delay_write[w] = bus_write && bus_addr == 12'h040 + 12'(w);

    always_ff @(posedge clk) begin
      if (rst)
        window_delay[w] <= 11'(D_MIN + w * DELAY_SPACING);
      else if (window_delay_write[w])
        window_delay[w] <= delay_written;
    end

    always_ff @(posedge clk) begin
      if (rst)
        delay_loaded[w] <= 1'b0;
      else
        delay_loaded[w] <= window_delay_write[w];
    end
  end

  // transmit history
  logic [8*GROUPS-1:0] symbol_line;
  logic [2:0]          slot;
  logic [5:0]          word;
  logic [3:0]          history_write;
  logic [3:0]          history_odd;
  logic [3:0]          history_write_next;
  logic [3:0]          history_odd_next;
  logic [4*5-1:0]      history_addr;
  logic [4*46-1:0]     history_data;
  logic                read_ready;

  rxdsp_tx_history #(
    .GROUPS (GROUPS)
  ) u_tx_history (
    .clk           (clk),
    .rst           (rst),
    .tx_sym        (tx_sym),
    .parity_invert (history_parity_invert),
    .symbol_line   (symbol_line),
    .slot          (slot),
    .word          (word),
    .history_write (history_write),
    .history_odd   (history_odd),
    .history_write_next (history_write_next),
    .history_odd_next   (history_odd_next),
    .history_addr  (history_addr),
    .history_data  (history_data),
    .windows_ready (windows_ready),
    .read_ready    (read_ready)
  );

  // adaptation control
  logic [2:0]            cycle_count;
  logic                  error_negative;
  logic [7:0]            dense_update;
  logic [3:0]            window_update;
  logic [DENSE_TAPS-1:0] dense_positive;

  rxdsp_echo_adapt #(
    .DENSE_TAPS (DENSE_TAPS),
    .GROUPS     (GROUPS)
  ) u_adapt (
    .clk            (clk),
    .rst            (rst),
    .symbol_line    (symbol_line),
    .err_negative   (err_negative),
    .update_enable  (update_enable),
    .cycle_count    (cycle_count),
    .error_negative (error_negative),
    .dense_update   (dense_update),
    .window_update  (window_update),
    .dense_positive (dense_positive)
  );

  // dense symbols by offset from the newest (s[4t+3] at offset 0), as the
  // line will hold them after the coming edge
  logic [8*GROUPS+7:0] next_line;
  logic [8*GROUPS+7:0] dense_symbols;

  assign next_line = {symbol_line, tx_sym};

  for (genvar o = 0; o < 4 * GROUPS + 4; o++) begin : g_offset
    assign dense_symbols[2*o +: 2] = next_line[8*(o/4) + 2*(3 - o%4) +: 2];
  end

  // dense slices
  logic [SLICES*4*17-1:0] slice_sum;
  logic [17:0]            slice_read [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int TAPS = DENSE_TAPS - 8 * s < 8 ? DENSE_TAPS - 8 * s : 8;

    rxdsp_echo_slice #(
      .BASE (8 * s),
      .TAPS (TAPS)
    ) u_slice (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .next_symbols    (dense_symbols[16*s +: 2*TAPS+6]),
      .tap_update      (dense_update),
      .error_negative  (error_negative),
      .step_exponent   (step_exponent),
      .symbol_positive (dense_positive[8*s +: TAPS]),
      .write           (slice_write[s]),
      .write_tap       (bus_addr[2:0]),
      .write_data      (bus_data),
      .read_tap        (bus_addr[2:0]),
      .read_data       (slice_read[s]),
      .partial_sum     (slice_sum[s*4*17 +: 4*17])
    );
  end

  // windows
  logic [12*4*16-1:0] window_sum;
  logic [17:0]        window_read [12];

  for (genvar w = 0; w < 12; w++) begin : g_window
    rxdsp_echo_window u_window (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .history_write  (history_write[w/3]),
      .history_odd    (history_odd[w/3]),
      .history_write_next (history_write_next[w/3]),
      .history_odd_next   (history_odd_next[w/3]),
      .history_addr   (history_addr[5*(w/3) +: 5]),
      .history_data   (history_data[46*(w/3) +: 46]),
      .slot           (slot),
      .word           (word),
      .read_ready     (read_ready),
      .delay          (window_delay[w]),
      .delay_loaded   (delay_loaded[w]),
      .enable         (window_enable[w]),
      .cycle_count    (cycle_count),
      .tap_update     (window_update),
      .error_negative (error_negative),
      .step_exponent  (step_exponent),
      .write          (window_write[w]),
      .write_tap      (bus_addr[1:0]),
      .write_data     (bus_data),
      .read_tap       (bus_addr[1:0]),
      .read_data      (window_read[w]),
      .partial_sum    (window_sum[w*4*16 +: 4*16]),
      .parity_error   (window_parity_error[w])
    );
  end

  // canceller sum and residual
  rxdsp_echo_sum #(
    .SLICES (SLICES)
  ) u_sum (
    .clk            (clk),
    .rst            (rst),
    .slice_sum      (slice_sum),
    .window_sum     (window_sum),
    .adc_sample     (adc_sample),
    .adc_valid      (adc_valid),
    .residual       (residual),
    .residual_valid (residual_valid)
  );

  // register read, first stage, with ECHO_CTRL bits 11:8 through kept gates
  // so that the respin can connect threshold flops to them
  logic       echo_ctrl_select;
  logic [3:0] threshold_read;
  logic [11:0] control_read;

  assign echo_ctrl_select = bus_addr == 12'h010;

  for (genvar b = 0; b < 4; b++) begin : g_threshold
    rxdsp_eco_gate u_eco_threshold (
      .a (echo_ctrl_select),
      .b (1'b0),
      .y (threshold_read[b])
    );
  end

  always_ff @(posedge clk) begin
    control_read <= '0;
    if (echo_ctrl_select)
      control_read <= {threshold_read, 1'b0, step_exponent, 3'b000, adapt_enable};
    else if (bus_addr == 12'h011)
      control_read <= window_enable;
    for (int w = 0; w < 12; w++)
      if (bus_addr == 12'h040 + 12'(w))
        control_read <= {1'b0, window_delay[w]};
  end

  // second stage
  // the read takes three stages from reg_addr, because the accumulators lie
  // across the whole die and one stage from the bridge's address does not
  // reach them at 711 ps
  logic [11:0] read_addr;
  logic [17:0] accumulator_read;

  always_ff @(posedge clk)
    read_addr <= bus_addr;

  always_comb begin
    accumulator_read = '0;
    for (int s = 0; s < SLICES; s++)
      if (read_addr[11:8] == 4'h1 && read_addr[7:3] == 5'(s))
        accumulator_read = slice_read[s];
    for (int w = 0; w < 12; w++)
      if (read_addr[11:6] == 6'h08 && read_addr[5:2] == 4'(w))
        accumulator_read = window_read[w];
  end

  logic [17:0] read_value;

  always_ff @(posedge clk) begin
    if (read_addr == 12'h010 || read_addr == 12'h011 || (read_addr >= 12'h040 && read_addr < 12'h04c))
      read_value <= {6'd0, control_read};
    else if ((read_addr >= 12'h100 && read_addr < 12'h100 + 12'(DENSE_TAPS)) || (read_addr >= 12'h200 && read_addr < 12'h230))
      read_value <= accumulator_read;
    else
      read_value <= '0;
  end

  assign reg_rdata = 32'(signed'(read_value));

endmodule
