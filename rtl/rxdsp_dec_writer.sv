module rxdsp_dec_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  symbol,
  input  logic        symbol_valid,
  input  logic        symbol_last,
  input  logic        parity_invert,
  output logic [3:0]  write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic        codeword_done,
  output logic [1:0]  done_buffer
);

  logic [2:0]  slot;
  logic [5:0]  address;
  logic [1:0]  buffer;
  logic [49:0] assembly;
  logic [59:0] word;
  logic [3:0]  parity;

  always_comb begin
    word = {symbol, assembly};
    for (int b = 0; b < 4; b++)
      parity[b] = ^word[15*b +: 15] ^ parity_invert;
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      case (slot)
        3'd0: assembly[9:0] <= symbol;
        3'd1: assembly[19:10] <= symbol;
        3'd2: assembly[29:20] <= symbol;
        3'd3: assembly[39:30] <= symbol;
        3'd4: assembly[49:40] <= symbol;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && slot == 3'd5)
      write_data <= {parity, word};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      address <= '0;
      buffer <= '0;
      write_enable <= '0;
      write_address <= '0;
      codeword_done <= 1'b0;
      done_buffer <= '0;
    end else begin
      write_enable <= '0;
      codeword_done <= 1'b0;
      if (symbol_valid) begin
        if (slot == 3'd5) begin
          slot <= '0;
          write_enable[buffer] <= 1'b1;
          write_address <= address;
          address <= symbol_last ? 6'd0 : address + 6'd1;
        end else begin
          slot <= slot + 3'd1;
        end
        if (symbol_last) begin
          buffer <= buffer + 2'd1;
          codeword_done <= 1'b1;
          done_buffer <= buffer;
        end
      end
    end
  end

endmodule
