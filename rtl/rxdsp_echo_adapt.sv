module rxdsp_echo_adapt #(
  parameter int DENSE_TAPS = 24,
  parameter int GROUPS     = 25
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [8*GROUPS-1:0]   symbol_line,
  input  logic                  err_negative,
  input  logic                  update_enable,
  output logic [2:0]            cycle_count,
  output logic                  error_negative,
  output logic [7:0]            dense_update,
  output logic [3:0]            window_update,
  output logic [DENSE_TAPS-1:0] dense_positive
);

  // the update of cycle n is computed after edge n+7, when the newest
  // symbol on the line is s[4n+31], so dense tap k needs offset 47+k
  localparam int SIGN_LEAD = 47;
  localparam int FIRST = 4 * GROUPS;
  localparam int LAST = SIGN_LEAD + DENSE_TAPS - 1;

  // t mod 8 after edge t
  always_ff @(posedge clk) begin
    if (rst)
      cycle_count <= 3'd7;
    else
      cycle_count <= cycle_count + 3'd1;
  end

  // stage 7 broadcast, loaded at edge n+7 while the count still holds n+6
  logic [2:0] token;

  assign token = cycle_count + 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_negative <= 1'b0;
      dense_update <= '0;
      window_update <= '0;
    end else begin
      error_negative <= err_negative;
      dense_update <= update_enable ? 8'(1) << token : 8'd0;
      window_update <= update_enable ? 4'(1) << token[1:0] : 4'd0;
    end
  end

  // signs by offset, from the line and then from sign registers beyond it
  logic [LAST:0]     signs;
  logic [LAST:FIRST] extra_signs;

  for (genvar o = 0; o <= LAST; o++) begin : g_sign
    if (o < FIRST) begin : g_line
      assign signs[o] = symbol_line[8*(o/4) + 2*(3 - o%4) + 1];
    end else begin : g_extra
      assign signs[o] = extra_signs[o];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      extra_signs <= '0;
    else
      for (int o = FIRST; o <= LAST; o++)
        extra_signs[o] <= signs[o-4];
  end

  assign dense_positive = signs[LAST:SIGN_LEAD];

endmodule
