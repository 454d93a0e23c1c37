module rxdsp_echo_tap (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        update,
  input  logic        clear,
  input  logic        write,
  input  logic [17:0] write_data,
  input  logic [7:0]  step,
  input  logic        error_negative,
  input  logic        symbol_positive,
  output logic [17:0] accumulator
);

  logic        gated_clk;
  logic [17:0] raised;
  logic [17:0] lowered;

  // reset and clear need the clock too
  rxdsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | clear | write | update),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // both directions in parallel, and the error sign only selects. The step
  // is one-hot and at most 2^7, so the low byte is a toggle of the run of
  // ones (or zeros) above the step bit, written out as and-or terms that
  // synthesis would otherwise build as a ripple adder, and the upper ten
  // bits only count up or down by one, picked by the carry of that run
  logic [7:0] up_toggle;
  logic [7:0] down_toggle;
  logic       up_carry;
  logic       down_borrow;
  logic [9:0] high_up;
  logic [9:0] high_down;

  always_comb begin
    up_toggle = '0;
    down_toggle = '0;
    up_carry = 1'b0;
    down_borrow = 1'b0;
    for (int j = 0; j < 8; j++) begin
      logic ones;
      logic zeros;
      ones = step[j];
      zeros = step[j];
      for (int i = j; i < 8; i++) begin
        up_toggle[i] = up_toggle[i] | ones;
        down_toggle[i] = down_toggle[i] | zeros;
        ones = ones & accumulator[i];
        zeros = zeros & ~accumulator[i];
      end
      up_carry = up_carry | ones;
      down_borrow = down_borrow | zeros;
    end
    high_up = accumulator[17:8] + 10'd1;
    high_down = accumulator[17:8] - 10'd1;
    if (!up_carry)
      raised = {accumulator[17:8], accumulator[7:0] ^ up_toggle};
    else if (accumulator[17:8] == 10'h1ff)
      raised = 18'h1ffff;
    else
      raised = {high_up, accumulator[7:0] ^ up_toggle};
    if (!down_borrow)
      lowered = {accumulator[17:8], accumulator[7:0] ^ down_toggle};
    else if (accumulator[17:8] == 10'h200)
      lowered = 18'h20000;
    else
      lowered = {high_down, accumulator[7:0] ^ down_toggle};
  end

  always_ff @(posedge gated_clk) begin
    if (rst || clear)
      accumulator <= '0;
    else if (write)
      accumulator <= write_data;
    else if (error_negative != symbol_positive)
      accumulator <= raised;
    else
      accumulator <= lowered;
  end

endmodule
