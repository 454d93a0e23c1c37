// kept two-input and for the metal-only respin: one input is tied in A0 and
// the respin moves that input to a spare-cell output, so the cell must
// survive synthesis and placement unchanged
module rxdsp_eco_gate (
  input  logic a,
  input  logic b,
  output logic y
);

  (* keep, dont_touch = "true" *)
  AND2x2_ASAP7_75t_L u_and (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
