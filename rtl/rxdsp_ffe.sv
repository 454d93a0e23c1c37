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

  // coefficients, with their radix-4 digits loaded at the same edge
  // the digits are decoded from the write data, so the products in stage 2
  // start from registers and need no decode of their own
  logic signed [7:0] coef [8];
  logic [3:0]        digit_one [8];
  logic [3:0]        digit_two [8];
  logic [3:0]        digit_negative [8];
  logic [3:0]        write_one;
  logic [3:0]        write_two;
  logic [3:0]        write_negative;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] group;
      group = {reg_wdata[2*k+1], reg_wdata[2*k], k == 0 ? 1'b0 : reg_wdata[2*k-1]};
      write_one[k] = group == 3'b001 || group == 3'b010 || group == 3'b101 || group == 3'b110;
      write_two[k] = group == 3'b011 || group == 3'b100;
      write_negative[k] = group == 3'b100 || group == 3'b101 || group == 3'b110;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 8; j++) begin
        coef[j] <= (j == 2) ? 8'sd64 : 8'sd0;
        digit_one[j] <= (j == 2) ? 4'b1000 : 4'b0000;
        digit_two[j] <= '0;
        digit_negative[j] <= '0;
      end
    end else if (reg_write && reg_addr[11:3] == ADDR_FFE_COEF[11:3]) begin
      coef[reg_addr[2:0]] <= reg_wdata[7:0];
      digit_one[reg_addr[2:0]] <= write_one;
      digit_two[reg_addr[2:0]] <= write_two;
      digit_negative[reg_addr[2:0]] <= write_negative;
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

  // stage 2: every product as four radix-4 partial products, all eight
  // products of an output compressed to four rows, no carry chain
  // output q is y[4n-2+q], and tap j multiplies r[4n+q-j]
  localparam int WIDTH = 21;
  localparam int ROWS = 40;

  logic [4*WIDTH-1:0] carry_save_rows [4];
  logic               valid_s2;

  always_ff @(posedge clk) begin
    if (rst)
      valid_s2 <= 1'b0;
    else
      valid_s2 <= residual_valid;
  end

  for (genvar q = 0; q < 4; q++) begin : g_output
    logic [ROWS*WIDTH-1:0] operands;

    always_comb begin
      operands = '0;
      for (int j = 0; j < 8; j++) begin
        logic [WIDTH-1:0] single;
        logic [WIDTH-1:0] twice;
        logic [WIDTH-1:0] chosen;
        logic [WIDTH-1:0] correction;
        single = WIDTH'(taps[8+q-j]);
        twice = single << 1;
        correction = '0;
        for (int k = 0; k < 4; k++) begin
          chosen = digit_one[j][k] ? single : (digit_two[j][k] ? twice : '0);
          if (digit_negative[j][k])
            chosen = ~chosen;
          operands[(4*j+k)*WIDTH +: WIDTH] = chosen << (2*k);
          correction[2*k] = digit_negative[j][k];
        end
        operands[(32+j)*WIDTH +: WIDTH] = correction;
      end
    end

    rxdsp_carry_save #(
      .COUNT       (ROWS),
      .WIDTH       (WIDTH),
      .SIGNIFICANT (WIDTH),
      .OUTPUTS     (4)
    ) u_compress (
      .clk      (clk),
      .rst      (rst),
      .operands (operands),
      .result   (carry_save_rows[q])
    );
  end

  // stage 3: sum, scale and saturate
  logic signed [20:0] total [4];
  logic signed [14:0] scaled [4];
  logic signed [9:0]  limited [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      total[q] = carry_save_rows[q][WIDTH-1:0] + carry_save_rows[q][2*WIDTH-1:WIDTH]
               + carry_save_rows[q][3*WIDTH-1:2*WIDTH] + carry_save_rows[q][4*WIDTH-1:3*WIDTH];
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
