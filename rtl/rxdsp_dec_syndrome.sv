module rxdsp_dec_syndrome
  import rxdsp_gf_pkg::*;
(
  input  logic             clk,
  input  logic [9:0]       symbol,
  input  logic             symbol_valid,
  input  logic             symbol_first,
  output logic [33:0][9:0] syndrome
);

  // Horner step per symbol, x^359 first
  for (genvar j = 0; j < 34; j++) begin : g_root
    localparam gf_t ROOT = gf_alpha_pow(j);

    always_ff @(posedge clk) begin
      if (symbol_valid)
        syndrome[j] <= (symbol_first ? 10'd0 : gf_mul(syndrome[j], ROOT)) ^ symbol;
    end
  end

endmodule
