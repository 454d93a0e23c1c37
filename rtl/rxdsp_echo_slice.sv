module rxdsp_echo_slice #(
  parameter int BASE = 0,
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2*TAPS+5:0]     next_symbols,
  input  logic [7:0]            tap_update,
  input  logic                  error_negative,
  input  logic [2:0]            step_exponent,
  input  logic [TAPS-1:0]       symbol_positive,
  input  logic                  write,
  input  logic [2:0]            write_tap,
  input  logic [17:0]           write_data,
  input  logic [2:0]            read_tap,
  output logic [17:0]           read_data,
  output logic [4*17-1:0]       partial_sum
);

  localparam int WIDTH = 17;
  localparam int COUNT = TAPS > 1 ? 2 * TAPS : 3;

  logic [17:0] accumulator [TAPS];

  // local copies for the accumulators, kept apart in synthesis, so the step
  // is decoded at stage 7 here rather than fanned out from one register and
  // the reset is held one edge longer, which clears nothing that is not
  // already zero
  (* keep *) logic       tap_reset;
  (* keep *) logic [7:0] step;

  always_ff @(posedge clk) begin
    tap_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else
      step <= 8'(1) << step_exponent;
  end

  // accumulators
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    rxdsp_echo_tap u_tap (
      .clk             (clk),
      .rst             (tap_reset),
      .scan_en         (scan_en),
      .update          (tap_update[(BASE + t) % 8]),
      .clear           (1'b0),
      .write           (write && write_tap == 3'(t)),
      .write_data      (write_data),
      .step            (step),
      .error_negative  (error_negative),
      .symbol_positive (symbol_positive[t]),
      .accumulator     (accumulator[t])
    );
  end

  // register read, first stage
  always_ff @(posedge clk) begin
    read_data <= '0;
    for (int t = 0; t < TAPS; t++)
      if (read_tap == 3'(t))
        read_data <= accumulator[t];
  end

  // each phase keeps its own copy of the symbols it multiplies, loaded
  // beside the transmit line, so the line's long wires end in registers
  (* keep *) logic [2*TAPS-1:0] phase_symbols [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst)
        phase_symbols[p] <= '0;
      else
        for (int t = 0; t < TAPS; t++)
          phase_symbols[p][2*t +: 2] <= next_symbols[2*(t - p + 3) +: 2];
    end
  end

  // products as two operands per tap, compressed per phase to three rows,
  // one full-adder level short of carry-save form, because the last level
  // fits in the next stage and not in this one
  logic [3*WIDTH-1:0] carry_save [4];
  logic [4:0]         correction_held [4];

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic [COUNT*WIDTH-1:0] operands;
    logic [4:0]             correction;

    always_comb begin
      correction = '0;
      for (int t = 0; t < TAPS; t++) begin
        logic [1:0]       code;
        logic [WIDTH-1:0] single;
        logic [WIDTH-1:0] twice;
        code = phase_symbols[p][2*t +: 2];
        single = WIDTH'(signed'(accumulator[t][17:6]));
        twice = {single[WIDTH-2:0], 1'b0};
        // a negative level takes the inverted operand, and the missing
        // ones of the two's complement are counted and added in the next
        // stage, which keeps the count off the compression path
        operands[(2*t)*WIDTH +: WIDTH] = code[1] ? single : ~single;
        if (code[0])
          operands[(2*t+1)*WIDTH +: WIDTH] = '0;
        else
          operands[(2*t+1)*WIDTH +: WIDTH] = code[1] ? twice : ~twice;
        correction = correction + {3'b000, ~code[1] & ~code[0], ~code[1] & code[0]};
      end
      if (TAPS == 1)
        operands[2*WIDTH +: WIDTH] = '0;
    end

    rxdsp_carry_save #(
      .COUNT       (COUNT),
      .WIDTH       (WIDTH),
      .SIGNIFICANT (13),
      .OUTPUTS     (3)
    ) u_compress (
      .clk      (clk),
      .rst      (rst),
      .operands (operands),
      .result   (carry_save[p])
    );

    always_ff @(posedge clk) begin
      if (rst)
        correction_held[p] <= '0;
      else
        correction_held[p] <= correction;
    end

    always_ff @(posedge clk) begin
      if (rst)
        partial_sum[p*WIDTH +: WIDTH] <= '0;
      else
        partial_sum[p*WIDTH +: WIDTH] <= carry_save[p][0 +: WIDTH] + carry_save[p][WIDTH +: WIDTH] + carry_save[p][2*WIDTH +: WIDTH]
                                         + WIDTH'(correction_held[p]);
    end
  end

endmodule
