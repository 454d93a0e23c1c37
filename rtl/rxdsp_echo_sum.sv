module rxdsp_echo_sum #(
  parameter int SLICES = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [SLICES*4*17-1:0] slice_sum,
  input  logic [12*4*16-1:0]     window_sum,
  input  logic [31:0]            adc_sample,
  input  logic                   adc_valid,
  output logic [39:0]            residual,
  output logic                   residual_valid
);

  localparam int WIDTH = 22;
  localparam int COUNT = SLICES + 12;

  logic [4*WIDTH-1:0] root [4];
  logic [WIDTH-1:0]   estimate [4];

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic [COUNT*WIDTH-1:0] operands;
    logic [WIDTH-1:0]       difference;
    logic [WIDTH-5:0]       scaled;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign operands[s*WIDTH +: WIDTH] = WIDTH'(signed'(slice_sum[(4*s+p)*17 +: 17]));
    end

    for (genvar w = 0; w < 12; w++) begin : g_window
      assign operands[(SLICES+w)*WIDTH +: WIDTH] = WIDTH'(signed'(window_sum[(4*w+p)*16 +: 16]));
    end

    // stage 11, root compression
    rxdsp_carry_save #(
      .COUNT       (COUNT),
      .WIDTH       (WIDTH),
      .SIGNIFICANT (17),
      .NARROW      (12),
      .OUTPUTS     (4)
    ) u_compress (
      .clk      (clk),
      .rst      (rst),
      .operands (operands),
      .result   (root[p])
    );

    // stage 12, canceller sum register
    always_ff @(posedge clk) begin
      if (rst)
        estimate[p] <= '0;
      else
        estimate[p] <= root[p][0 +: WIDTH] + root[p][WIDTH +: WIDTH] + root[p][2*WIDTH +: WIDTH] + root[p][3*WIDTH +: WIDTH];
    end

    // stage 1, residual
    assign difference = (WIDTH'(signed'(adc_sample[8*p +: 8])) << 4) - estimate[p];
    assign scaled = difference[WIDTH-1:4];

    always_ff @(posedge clk) begin
      if (rst)
        residual[10*p +: 10] <= '0;
      else if (scaled[WIDTH-5] && !(&scaled[WIDTH-5:9]))
        residual[10*p +: 10] <= 10'h200;
      else if (!scaled[WIDTH-5] && (|scaled[WIDTH-5:9]))
        residual[10*p +: 10] <= 10'h1ff;
      else
        residual[10*p +: 10] <= scaled[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      residual_valid <= 1'b0;
    else
      residual_valid <= adc_valid;
  end

endmodule
