module rxdsp_adc_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,
  output logic [31:0] sample,
  output logic        sample_valid
);

  // The port registers load the pins with no gate in front. The zeroing
  // of invalid and pre-reset samples follows them, so stage 0 reads zero
  // until edge 0 as every other data path register does.
  logic [31:0] port_data;
  logic        port_valid;
  logic        live;

  always_ff @(posedge clk) begin
    port_data <= adc_data;
    port_valid <= adc_valid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  assign sample_valid = port_valid && live;
  assign sample = sample_valid ? port_data : '0;

endmodule
