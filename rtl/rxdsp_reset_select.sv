// kept select of a reset between its pin and its synchronizer: with
// scan_mode low the pin's gate is held at zero, so the raw reset pin reaches
// no functional flop through logic that synthesis might otherwise fold into
// one redundant gate
module rxdsp_reset_select (
  input  logic scan_mode,
  input  logic pin_reset,
  input  logic synced_reset,
  output logic reset
);

  logic functional;
  logic from_pin;
  logic from_sync;

  assign functional = !scan_mode;

  (* keep, dont_touch = "true" *)
  AND2x2_ASAP7_75t_L u_reset_select_pin (
    .A (scan_mode),
    .B (pin_reset),
    .Y (from_pin)
  );

  (* keep, dont_touch = "true" *)
  AND2x2_ASAP7_75t_L u_reset_select_sync (
    .A (functional),
    .B (synced_reset),
    .Y (from_sync)
  );

  (* keep, dont_touch = "true" *)
  OR2x2_ASAP7_75t_L u_reset_select_or (
    .A (from_pin),
    .B (from_sync),
    .Y (reset)
  );

endmodule
