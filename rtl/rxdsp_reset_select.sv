// kept select of a reset between its pin and its synchronizer: with
// scan_mode low the pin's half of the cell is held at zero, so the raw
// reset pin reaches no functional flop through logic that synthesis might
// otherwise fold into one redundant gate
module rxdsp_reset_select (
  input  logic scan_mode,
  input  logic pin_reset,
  input  logic synced_reset,
  output logic reset
);

  logic functional;

  assign functional = !scan_mode;

  (* keep, dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_reset_select (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (synced_reset),
    .Y  (reset)
  );

endmodule
