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
  localparam int GROUPS = 9;
  localparam int GROUP_SIZE = 2;

  logic       running;
  logic [5:0] step;
  logic [1:0] phase;
  logic       last_step;
  logic       omega_steps;

  assign last_step = step == 6'd50;
  assign omega_steps = step >= 6'd34;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      phase <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      phase <= '0;
    end else if (running) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        step <= step + 6'd1;
        if (last_step)
          running <= 1'b0;
      end
    end
  end

  // Each group of two coefficients has its own copy of the phase decode, so
  // no select drives more than about 20 multiplexers. The copies are equal
  // registers and must stay apart in synthesis.
  logic [3:0] phase_next;
  logic       update_next;

  always_comb begin
    phase_next = '0;
    if (start)
      phase_next[0] = 1'b1;
    else
      phase_next[phase + 2'd1] = 1'b1;
    update_next = !start && phase == 2'd2 && !omega_steps;
  end

  (* keep *) logic [GROUPS-1:0][3:0] group_phase;
  (* keep *) logic [GROUPS-1:0]      group_update;
  (* keep *) logic [GROUPS-1:0]      group_grow;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_phase <= '0;
      group_update <= '0;
    end else if (start || running) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_phase[g] <= phase_next;
        group_update[g] <= update_next;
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

  // The multipliers take both operands straight from registers. The operands
  // of the next phase are loaded one edge ahead: lambda and the new tap for
  // the products, lambda and gamma for gamma * lambda, x * B and the
  // discrepancy for the update.
  logic [33:0][9:0] ring;
  logic [17:0][9:0] tap;
  logic [17:0][9:0] previous;
  logic [17:0][9:0] product;
  logic [17:0][9:0] operand_a;
  logic [17:0][9:0] operand_b;
  logic [17:0][9:0] multiplier_y;
  logic [9:0]       gamma;
  logic [9:0]       delta;
  logic [9:0]       product_sum;
  logic             grow_next;

  always_comb begin
    for (int j = 0; j < 18; j++)
      multiplier_y[j] = gf_mul(operand_a[j], operand_b[j]);
    product_sum = '0;
    for (int j = 0; j < 18; j++)
      product_sum ^= product[j];
    grow_next = product_sum != 10'd0 && {degree, 1'b0} <= {1'b0, step};
  end

  logic [5:0] new_degree;

  assign new_degree = step + 6'd1 - degree;

  // the grow decision is registered per group from the discrepancy phase
  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < GROUPS; g++)
      if (phase == 2'd2)
        group_grow[g] <= grow_next;
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      ring <= syndrome;
    end else if (phase == 2'd0) begin
      for (int k = 0; k < 33; k++)
        ring[k] <= ring[k+1];
      ring[33] <= ring[0];
    end
  end

  logic [17:0][9:0] tap_next;
  logic [17:0][9:0] shifted;

  assign shifted = {previous[16:0], 10'd0};

  always_comb begin
    tap_next[0] = ring[0];
    for (int j = 1; j < 18; j++)
      tap_next[j] = (step == 6'd34) ? 10'd0 : tap[j-1];
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      tap <= '0;
      lambda <= 180'd1;
      previous <= 180'd1;
    end else begin
      for (int j = 0; j < 18; j++) begin
        if (group_phase[j/GROUP_SIZE][0]) begin
          tap[j] <= tap_next[j];
          operand_a[j] <= lambda[j];
          operand_b[j] <= tap_next[j];
        end
        if (group_phase[j/GROUP_SIZE][1]) begin
          product[j] <= multiplier_y[j];
          operand_b[j] <= gamma;
        end
        if (group_phase[j/GROUP_SIZE][2]) begin
          product[j] <= multiplier_y[j];
          operand_a[j] <= shifted[j];
          operand_b[j] <= product_sum;
        end
        if (group_update[j/GROUP_SIZE]) begin
          lambda[j] <= product[j] ^ multiplier_y[j];
          if (group_grow[j/GROUP_SIZE])
            previous[j] <= lambda[j];
          else
            previous[j] <= shifted[j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      gamma <= 10'd1;
      degree <= '0;
      over_limit <= 1'b0;
    end else begin
      if (phase == 2'd2) begin
        delta <= product_sum;
        if (omega_steps) begin
          omega[16] <= product_sum;
          for (int k = 0; k < 16; k++)
            omega[k] <= omega[k+1];
        end
      end
      if (phase == 2'd3 && !omega_steps && group_grow[0]) begin
        degree <= new_degree;
        gamma <= delta;
        if (new_degree > 6'd17)
          over_limit <= 1'b1;
      end
    end
  end

endmodule
