module rxdsp_dec_chien
  import rxdsp_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [17:0][9:0] lambda,
  input  logic [16:0][9:0] omega,
  input  logic [5:0]       degree,
  input  logic             over_limit,
  output logic [16:0][8:0] error_position,
  output logic [16:0][9:0] error_value,
  output logic [4:0]       error_count,
  output logic [5:0]       error_degree,
  output logic             raw_correctable
);

  // position p holds the coefficient of x^(359-p) and is searched at
  // alpha^-(359-p), so the roots come out in transmission order
  logic       running;
  logic [8:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= '0;
    end else if (start) begin
      running <= 1'b1;
      position <= '0;
    end else if (running) begin
      position <= position + 9'd1;
      if (position == 9'd367)
        running <= 1'b0;
    end
  end

  logic gated_clk;

  rxdsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | running),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // evaluation terms
  logic [17:0][9:0] lambda_term;
  logic [16:0][9:0] omega_term;
  logic             over_held;

  for (genvar k = 0; k < 18; k++) begin : g_lambda_term
    localparam gf_t FIRST = gf_alpha_pow(-359 * k);
    localparam gf_t STEP = gf_alpha_pow(k);

    always_ff @(posedge gated_clk) begin
      if (start)
        lambda_term[k] <= gf_mul(lambda[k], FIRST);
      else
        lambda_term[k] <= gf_mul(lambda_term[k], STEP);
    end
  end

  for (genvar k = 0; k < 17; k++) begin : g_omega_term
    localparam gf_t FIRST = gf_alpha_pow(-359 * k);
    localparam gf_t STEP = gf_alpha_pow(k);

    always_ff @(posedge gated_clk) begin
      if (start)
        omega_term[k] <= gf_mul(omega[k], FIRST);
      else
        omega_term[k] <= gf_mul(omega_term[k], STEP);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      error_degree <= degree;
      over_held <= over_limit;
    end
  end

  // lambda, x * lambda' and omega at the search point
  logic [9:0] lambda_total;
  logic [9:0] odd_total;
  logic [9:0] omega_total;

  always_comb begin
    lambda_total = '0;
    odd_total = '0;
    omega_total = '0;
    for (int k = 0; k < 18; k++)
      lambda_total ^= lambda_term[k];
    for (int k = 1; k < 18; k += 2)
      odd_total ^= lambda_term[k];
    for (int k = 0; k < 17; k++)
      omega_total ^= omega_term[k];
  end

  logic       sum_valid;
  logic [8:0] sum_position;
  logic [9:0] lambda_sum;
  logic [9:0] odd_sum;
  logic [9:0] omega_sum;

  // The valid and root bits sit behind the gate, which holds them while no
  // search runs: start clears them, so that no bit left from power-up or
  // from a search cut short by a reset counts as a root of the new search.
  always_ff @(posedge gated_clk) begin
    sum_valid <= !start && running && position < 9'd360;
    sum_position <= position;
    lambda_sum <= lambda_total;
    odd_sum <= odd_total;
    omega_sum <= omega_total;
  end

  // Forney: error value = omega / (x * lambda'), the inverse of the
  // denominator by the addition chain 1, 3, 15, 255, 511, 1022
  logic [5:1]       stage_root;
  logic [5:1][8:0]  stage_position;
  logic [4:1][9:0]  stage_omega;
  logic [4:1][9:0]  stage_base;
  logic [4:1][9:0]  stage_power;
  logic [9:0]       found_value;

  always_ff @(posedge gated_clk) begin
    if (start)
      stage_root <= '0;
    else begin
      stage_root[1] <= sum_valid && lambda_sum == 10'd0 && !over_held;
      for (int s = 2; s <= 5; s++)
        stage_root[s] <= stage_root[s-1];
    end
    stage_position[1] <= sum_position;
    stage_omega[1] <= omega_sum;
    stage_base[1] <= odd_sum;
    stage_power[1] <= gf_square_table(odd_sum, GF_SQUARE_TABLE);

    for (int s = 2; s <= 5; s++)
      stage_position[s] <= stage_position[s-1];
    for (int s = 2; s <= 4; s++) begin
      stage_omega[s] <= stage_omega[s-1];
      stage_base[s] <= stage_base[s-1];
    end

    stage_power[2] <= gf_square_table(stage_power[1], GF_POWER_4_TABLE);
    stage_power[3] <= gf_square_table(stage_power[2], GF_POWER_16_TABLE);
    stage_power[4] <= gf_mul_table(stage_power[3], stage_base[3], GF_SQUARE_TABLE);
    found_value <= gf_mul_table(stage_power[4], stage_omega[4], GF_SQUARE_TABLE);
  end

  // root list in transmission order
  always_ff @(posedge gated_clk) begin
    if (start) begin
      error_count <= '0;
    end else if (stage_root[5]) begin
      if (error_count < 5'd17) begin
        error_position[error_count] <= stage_position[5];
        error_value[error_count] <= found_value;
      end
      if (error_count != 5'd31)
        error_count <= error_count + 5'd1;
    end
  end

  assign raw_correctable = !over_held && {1'b0, error_count} == error_degree;

endmodule
