module rxdsp_ffe (
  input  logic        clk,
  input  logic        rst,
  input  logic [39:0] residual,
  input  logic        residual_valid,
  output logic [39:0] equalized,
  output logic        equalized_valid,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata
);

  localparam logic [11:0] ADDR_FFE_COEF = 12'h300;

  // coefficients
  logic signed [7:0] coef [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 8; j++)
        coef[j] <= (j == 2) ? 8'sd64 : 8'sd0;
    end else if (reg_write && reg_addr[11:3] == ADDR_FFE_COEF[11:3]) begin
      coef[reg_addr[2:0]] <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= '0;
    else if (reg_addr[11:3] == ADDR_FFE_COEF[11:3])
      reg_rdata <= {24'd0, coef[reg_addr[2:0]]};
    else
      reg_rdata <= '0;
  end

  // residual history, r[4n-8] to r[4n+3]
  logic [39:0]       residual_d1;
  logic [39:0]       residual_d2;
  logic signed [9:0] taps [12];

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_d1 <= '0;
      residual_d2 <= '0;
    end else begin
      residual_d1 <= residual;
      residual_d2 <= residual_d1;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      taps[p] = residual_d2[10*p +: 10];
      taps[4+p] = residual_d1[10*p +: 10];
      taps[8+p] = residual[10*p +: 10];
    end
  end

  // stage 2: products added in pairs
  // output q is y[4n-2+q], and tap j multiplies r[4n+q-j]
  logic signed [17:0] product [4][8];
  logic signed [18:0] pair [4][4];
  logic signed [18:0] pair_s2 [4][4];
  logic               valid_s2;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 8; j++)
        product[q][j] = coef[j] * taps[8+q-j];
      for (int m = 0; m < 4; m++)
        pair[q][m] = 19'(product[q][2*m]) + 19'(product[q][2*m+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
      for (int q = 0; q < 4; q++)
        for (int m = 0; m < 4; m++)
          pair_s2[q][m] <= '0;
    end else begin
      valid_s2 <= residual_valid;
      for (int q = 0; q < 4; q++)
        for (int m = 0; m < 4; m++)
          pair_s2[q][m] <= pair[q][m];
    end
  end

  // stage 3: sum, scale and saturate
  logic signed [20:0] total [4];
  logic signed [14:0] scaled [4];
  logic signed [9:0]  limited [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      total[q] = 21'(pair_s2[q][0]) + 21'(pair_s2[q][1]) + 21'(pair_s2[q][2]) + 21'(pair_s2[q][3]);
      scaled[q] = 15'(total[q] >>> 6);
      if (scaled[q] > 15'sd511)
        limited[q] = 10'sd511;
      else if (scaled[q] < -15'sd512)
        limited[q] = -10'sd512;
      else
        limited[q] = 10'(scaled[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      equalized <= '0;
      equalized_valid <= 1'b0;
    end else begin
      equalized_valid <= valid_s2;
      for (int q = 0; q < 4; q++)
        equalized[10*q +: 10] <= limited[q];
    end
  end

endmodule
