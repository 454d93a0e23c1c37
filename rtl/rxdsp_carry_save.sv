// vector-wise 3:2 carry-save tree and its output register, exact modulo
// 2^WIDTH, so the operands must be sign-extended to a width that holds the
// true sum, from at most SIGNIFICANT bits (one less for the last NARROW)
module rxdsp_carry_save #(
  parameter int COUNT       = 16,
  parameter int WIDTH       = 17,
  parameter int SIGNIFICANT = 17,
  parameter int NARROW      = 0,
  parameter int OUTPUTS     = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT*WIDTH-1:0]   operands,
  output logic [OUTPUTS*WIDTH-1:0] result
);

  function automatic int remaining(int level);
    int n;
    n = COUNT;
    for (int l = 0; l < level; l++)
      if (n > OUTPUTS)
        n = n - n / 3;
    return n;
  endfunction

  function automatic int depth();
    int n;
    int levels;
    n = COUNT;
    levels = 0;
    for (int l = 0; l < 64; l++) begin
      if (n > OUTPUTS) begin
        n = n - n / 3;
        levels++;
      end
    end
    return levels;
  endfunction

  // bits of an output row that are fixed by construction get no register:
  // low bits that are zero (a carry row gains one, a majority keeps the
  // middle count) and top bits that repeat the sign (a carry row loses one)
  function automatic int fixed_bits(int row, bit top);
    int zeros [256];
    int signs [256];
    int next_zeros [256];
    int next_signs [256];
    int n;
    int triples;
    int a;
    int b;
    int c;
    int least;
    int most;
    n = COUNT;
    for (int k = 0; k < COUNT; k++) begin
      zeros[k] = 0;
      signs[k] = WIDTH - SIGNIFICANT + (k < COUNT - NARROW ? 1 : 2);
    end
    for (int l = 0; l < 64; l++) begin
      if (n > OUTPUTS) begin
        triples = n / 3;
        for (int g = 0; g < triples; g++) begin
          a = zeros[3*g];
          b = zeros[3*g+1];
          c = zeros[3*g+2];
          least = a < b ? (a < c ? a : c) : (b < c ? b : c);
          most = a > b ? (a > c ? a : c) : (b > c ? b : c);
          next_zeros[2*g] = least;
          next_zeros[2*g+1] = a + b + c - least - most + 1;
          a = signs[3*g];
          b = signs[3*g+1];
          c = signs[3*g+2];
          least = a < b ? (a < c ? a : c) : (b < c ? b : c);
          next_signs[2*g] = least;
          next_signs[2*g+1] = least > 1 ? least - 1 : 1;
        end
        for (int r = 0; r < n - 3 * triples; r++) begin
          next_zeros[2*triples+r] = zeros[3*triples+r];
          next_signs[2*triples+r] = signs[3*triples+r];
        end
        n = n - triples;
        for (int k = 0; k < n; k++) begin
          zeros[k] = next_zeros[k];
          signs[k] = next_signs[k];
        end
      end
    end
    if (row >= n)
      return top ? 0 : WIDTH;
    else if (top)
      return signs[row] - 1;
    else
      return zeros[row] < WIDTH ? zeros[row] : WIDTH;
  endfunction

  localparam int LEVELS = depth();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int IN = remaining(l);

    logic [WIDTH-1:0] value [IN];

    if (l == 0) begin : g_input
      for (genvar i = 0; i < COUNT; i++) begin : g_operand
        assign value[i] = operands[i*WIDTH +: WIDTH];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = remaining(l - 1);
      localparam int TRIPLES = PREVIOUS / 3;

      for (genvar g = 0; g < TRIPLES; g++) begin : g_csa
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a = g_level[l-1].value[3*g];
        assign b = g_level[l-1].value[3*g+1];
        assign c = g_level[l-1].value[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign value[2*g] = a ^ b ^ c;
        assign value[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS - 3*TRIPLES; r++) begin : g_pass
        assign value[2*TRIPLES+r] = g_level[l-1].value[3*TRIPLES+r];
      end
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    localparam int ZEROS = fixed_bits(o, 1'b0);
    localparam int SIGNS = ZEROS < WIDTH ? fixed_bits(o, 1'b1) : 0;
    localparam int TOP = WIDTH - 1 - SIGNS;

    if (ZEROS >= WIDTH || TOP < ZEROS) begin : g_empty
      assign result[o*WIDTH +: WIDTH] = '0;
    end else begin : g_row
      logic [TOP-ZEROS:0] held;
      logic [TOP:0]       low;

      always_ff @(posedge clk) begin
        if (rst)
          held <= '0;
        else
          held <= g_level[LEVELS].value[o][TOP:ZEROS];
      end

      if (ZEROS == 0) begin : g_full
        assign low = held;
      end else begin : g_padded
        assign low = {held, {ZEROS{1'b0}}};
      end

      assign result[o*WIDTH +: WIDTH] = WIDTH'(signed'(low));
    end
  end

endmodule
