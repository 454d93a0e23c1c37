module rxdsp_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* keep *) logic meta;
  (* keep *) logic stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
