module rxdsp_dec_berlekamp
  import rxdsp_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [33:0][9:0] syndrome,
  output logic [17:0][9:0] lambda,
  output logic [16:0][9:0] omega,
  output logic [5:0]       degree,
  output logic             over_limit
);

  // steps 0 to 33 are the inversionless iterations, steps 34 to 50 form
  // omega = S * lambda mod x^34, four phases a step: feed, products,
  // discrepancy, update
  logic       running;
  logic [5:0] step;
  logic [1:0] phase;
  logic       product_phase;
  logic       update_phase;
  logic       last_step;
  logic       omega_steps;

  assign last_step = step == 6'd50;
  assign omega_steps = step >= 6'd34;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      phase <= '0;
      product_phase <= 1'b0;
      update_phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      phase <= '0;
      product_phase <= 1'b0;
      update_phase <= 1'b0;
    end else if (running) begin
      phase <= phase + 2'd1;
      product_phase <= phase == 2'd0;
      update_phase <= phase == 2'd2;
      if (phase == 2'd3) begin
        step <= step + 6'd1;
        if (last_step)
          running <= 1'b0;
      end
    end
  end

  logic gated_clk;

  rxdsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | running),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  logic [33:0][9:0] ring;
  logic [17:0][9:0] tap;
  logic [17:0][9:0] previous;
  logic [17:0][9:0] product;
  logic [9:0]       gamma;
  logic [9:0]       scalar;
  logic             delta_nonzero;

  // one general multiplier per coefficient, shared by the three phases;
  // the second operand is the tap or a scalar register that holds gamma for
  // the discrepancy phase and the discrepancy for the update
  logic [17:0][9:0] multiplier_a;
  logic [17:0][9:0] multiplier_b;
  logic [17:0][9:0] multiplier_y;
  logic [9:0]       product_sum;

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      if (update_phase)
        multiplier_a[j] = (j == 0) ? 10'd0 : previous[j-1];
      else
        multiplier_a[j] = lambda[j];
      multiplier_b[j] = product_phase ? tap[j] : scalar;
      multiplier_y[j] = gf_mul(multiplier_a[j], multiplier_b[j]);
    end
    product_sum = '0;
    for (int j = 0; j < 18; j++)
      product_sum ^= product[j];
  end

  logic       length_change;
  logic [5:0] new_degree;

  assign length_change = delta_nonzero && {degree, 1'b0} <= {1'b0, step};
  assign new_degree = step + 6'd1 - degree;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      ring <= syndrome;
      tap <= '0;
      lambda <= 180'd1;
      previous <= 180'd1;
      gamma <= 10'd1;
      degree <= '0;
      over_limit <= 1'b0;
    end else begin
      case (phase)
        2'd0: begin
          tap[0] <= ring[0];
          for (int j = 1; j < 18; j++)
            tap[j] <= (step == 6'd34) ? 10'd0 : tap[j-1];
          for (int k = 0; k < 33; k++)
            ring[k] <= ring[k+1];
          ring[33] <= ring[0];
        end
        2'd1: begin
          product <= multiplier_y;
          scalar <= gamma;
        end
        2'd2: begin
          scalar <= product_sum;
          delta_nonzero <= product_sum != 10'd0;
          product <= multiplier_y;
          if (omega_steps) begin
            omega[16] <= product_sum;
            for (int k = 0; k < 16; k++)
              omega[k] <= omega[k+1];
          end
        end
        default: begin
          if (!omega_steps) begin
            for (int j = 0; j < 18; j++)
              lambda[j] <= product[j] ^ multiplier_y[j];
            if (length_change) begin
              previous <= lambda;
              degree <= new_degree;
              gamma <= scalar;
              if (new_degree > 6'd17)
                over_limit <= 1'b1;
            end else begin
              previous <= {previous[16:0], 10'd0};
            end
          end
        end
      endcase
    end
  end

endmodule
