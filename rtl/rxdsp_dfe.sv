module rxdsp_dfe (
  input  logic        clk,
  input  logic        rst,
  input  logic [39:0] equalized,
  input  logic        equalized_valid,
  input  logic        adapt_enable,
  output logic [7:0]  error_magnitude,
  output logic        error_valid,
  output logic        err_negative,
  output logic        update_enable,
  output logic [7:0]  decision,
  output logic        decision_valid,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata
);

  localparam logic [11:0] ADDR_DFE_TAP = 12'h308;
  localparam logic [11:0] ADDR_SLICER_LEVEL = 12'h309;

  // gray codes
  localparam logic [1:0] CODE_M3 = 2'b00;
  localparam logic [1:0] CODE_M1 = 2'b01;
  localparam logic [1:0] CODE_P1 = 2'b11;
  localparam logic [1:0] CODE_P3 = 2'b10;

  // settings
  logic signed [7:0] dfe_tap;
  logic [7:0]        slicer_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      dfe_tap <= '0;
      slicer_level <= 8'd64;
    end else if (reg_write) begin
      if (reg_addr == ADDR_DFE_TAP)
        dfe_tap <= reg_wdata[7:0];
      if (reg_addr == ADDR_SLICER_LEVEL)
        slicer_level <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= '0;
    else begin
      case (reg_addr)
        ADDR_DFE_TAP: reg_rdata <= {24'd0, dfe_tap};
        ADDR_SLICER_LEVEL: reg_rdata <= {24'd0, slicer_level};
        default: reg_rdata <= '0;
      endcase
    end
  end

  // Products and thresholds are registered in two steps, so the decision
  // chain only compares and selects. The error stage uses a copy one step
  // later, so that a new setting reaches the decisions and the error of the
  // same block. Tables are indexed by gray code.
  logic signed [11:0] tap_single;
  logic signed [11:0] tap_triple;
  logic signed [11:0] level_single;
  logic signed [11:0] level_double;
  logic signed [11:0] level_triple;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_single <= '0;
      tap_triple <= '0;
      level_single <= '0;
      level_double <= '0;
      level_triple <= '0;
    end else begin
      tap_single <= 12'(dfe_tap);
      tap_triple <= 12'(dfe_tap) * 12'sd3;
      level_single <= 12'(slicer_level);
      level_double <= 12'(slicer_level) * 12'sd2;
      level_triple <= 12'(slicer_level) * 12'sd3;
    end
  end

  logic signed [11:0] feedback [4];
  logic signed [11:0] threshold_low [4];
  logic signed [11:0] threshold_high [4];
  logic signed [11:0] target [4];
  logic signed [11:0] feedback_error [4];
  logic signed [11:0] target_error [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        feedback[c] <= '0;
        threshold_low[c] <= '0;
        threshold_high[c] <= '0;
        target[c] <= '0;
        feedback_error[c] <= '0;
        target_error[c] <= '0;
      end
    end else begin
      feedback[CODE_M3] <= -tap_triple;
      feedback[CODE_M1] <= -tap_single;
      feedback[CODE_P1] <= tap_single;
      feedback[CODE_P3] <= tap_triple;
      threshold_low[CODE_M3] <= -tap_triple - level_double;
      threshold_low[CODE_M1] <= -tap_single - level_double;
      threshold_low[CODE_P1] <= tap_single - level_double;
      threshold_low[CODE_P3] <= tap_triple - level_double;
      threshold_high[CODE_M3] <= -tap_triple + level_double;
      threshold_high[CODE_M1] <= -tap_single + level_double;
      threshold_high[CODE_P1] <= tap_single + level_double;
      threshold_high[CODE_P3] <= tap_triple + level_double;
      target[CODE_M3] <= -level_triple;
      target[CODE_M1] <= -level_single;
      target[CODE_P1] <= level_single;
      target[CODE_P3] <= level_triple;
      for (int c = 0; c < 4; c++) begin
        feedback_error[c] <= feedback[c];
        target_error[c] <= target[c];
      end
    end
  end

  // pipeline fill, bit k is set from edge k on
  logic [5:0] fill;
  logic       first_block;

  always_ff @(posedge clk) begin
    if (rst)
      fill <= '0;
    else
      fill <= {fill[4:0], 1'b1};
  end

  assign first_block = fill[3] && !fill[4];

  // stage 4: speculative slicing and the select chain
  // sample q is y[4n-2+q], and candidate[q][c] is its decision after code c
  logic signed [11:0] sample [4];
  logic [1:0]         candidate [4][4];
  logic [1:0]         chain [4];
  logic [1:0]         decision_s4 [4];
  logic signed [11:0] adapt_sample_s4;
  logic               valid_s4;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sample[q] = 12'($signed(equalized[10*q +: 10]));
      for (int c = 0; c < 4; c++) begin
        if (sample[q] < threshold_low[c])
          candidate[q][c] = CODE_M3;
        else if (sample[q] < feedback[c])
          candidate[q][c] = CODE_M1;
        else if (sample[q] < threshold_high[c])
          candidate[q][c] = CODE_P1;
        else
          candidate[q][c] = CODE_P3;
      end
    end
  end

  // the decision before position 0 is code 00, forced in the first block
  always_comb begin
    chain[0] = candidate[0][decision_s4[3]];
    chain[1] = first_block ? CODE_M3 : candidate[1][chain[0]];
    chain[2] = candidate[2][chain[1]];
    chain[3] = candidate[3][chain[2]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++)
        decision_s4[q] <= CODE_M3;
      adapt_sample_s4 <= '0;
      valid_s4 <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++)
        decision_s4[q] <= chain[q];
      adapt_sample_s4 <= sample[2];
      valid_s4 <= equalized_valid;
    end
  end

  // stage 5: error of the adapting sample 4n
  logic signed [11:0] offset;
  logic signed [11:0] error_up;
  logic signed [11:0] error_down;
  logic [11:0]        error_abs;
  logic [7:0]         magnitude;
  logic               err_negative_s5;
  logic               update_raw_s5;

  assign offset = feedback_error[decision_s4[1]] + target_error[decision_s4[2]];
  assign error_up = adapt_sample_s4 - offset;
  assign error_down = offset - adapt_sample_s4;
  assign error_abs = error_up[11] ? error_down : error_up;
  assign magnitude = (error_abs[11:8] != 4'd0) ? 8'd255 : error_abs[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      err_negative_s5 <= 1'b0;
      error_magnitude <= '0;
      error_valid <= 1'b0;
      update_raw_s5 <= 1'b0;
    end else begin
      err_negative_s5 <= error_up[11];
      error_magnitude <= magnitude;
      error_valid <= valid_s4;
      update_raw_s5 <= valid_s4 && adapt_enable;
    end
  end

  // stage 6: update enable through the kept gate
  // input b is tied high here, and the respin moves it to the threshold
  // compare of error_magnitude
  logic update_gated;

  rxdsp_eco_gate u_update_gate (
    .a (update_raw_s5),
    .b (1'b1),
    .y (update_gated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      err_negative <= 1'b0;
      update_enable <= 1'b0;
    end else begin
      err_negative <= err_negative_s5;
      update_enable <= update_gated;
    end
  end

  // decisions in natural blocks 4n..4n+3 for the decoder
  logic [1:0] decision_hold [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_hold[0] <= '0;
      decision_hold[1] <= '0;
      decision <= '0;
      decision_valid <= 1'b0;
    end else begin
      decision_hold[0] <= decision_s4[2];
      decision_hold[1] <= decision_s4[3];
      decision <= {decision_s4[1], decision_s4[0], decision_hold[1], decision_hold[0]};
      decision_valid <= fill[5];
    end
  end

endmodule
