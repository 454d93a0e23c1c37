// simulation models of the kit cells that the rtl instantiates, for the
// project's own simulator runs (the sign-off tool brings its own)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
