module rxdsp_echo_window (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          history_write,
  input  logic          history_odd,
  input  logic          history_write_next,
  input  logic          history_odd_next,
  input  logic [4:0]    history_addr,
  input  logic [45:0]   history_data,
  input  logic [2:0]    slot,
  input  logic [5:0]    word,
  input  logic          read_ready,
  input  logic [10:0]   delay,
  input  logic          delay_loaded,
  input  logic          enable,
  input  logic [2:0]    cycle_count,
  input  logic [3:0]    tap_update,
  input  logic          error_negative,
  input  logic [2:0]    step_exponent,
  input  logic          write,
  input  logic [1:0]    write_tap,
  input  logic [17:0]   write_data,
  input  logic [1:0]    read_tap,
  output logic [17:0]   read_data,
  output logic [4*16-1:0] partial_sum,
  output logic          parity_error
);

  localparam int WIDTH = 16;
  localparam int COUNT = 8;
  localparam int SIGN_DELAY = 11;
  localparam int CLEAR_EDGES = 18;

  // delay to word and symbol offset, where 29 = 4*8 - 3 is taken off because
  // the read address register serves the samples eight edges after the counters
  logic [10:0] lag_offset;
  logic [4:0]  lag_offset_held;
  logic [5:0]  lag_words;
  logic [5:0]  lag_words_held;
  logic [4:0]  lag_symbols;

  always_ff @(posedge clk) begin
    lag_offset <= delay - 11'd29;
  end

  // floor(x/20) as floor(floor(x/4) * 205 / 1024), exact below 2048
  always_ff @(posedge clk) begin
    lag_words <= 6'((19'(lag_offset[10:2]) * 19'd205) >> 10);
    lag_offset_held <= lag_offset[4:0];
  end

  always_ff @(posedge clk) begin
    lag_words_held <= lag_words;
    lag_symbols <= lag_offset_held - 5'(lag_words * 6'd20);
  end

  // accumulators are held clear until the last update of the old delay
  logic [4:0] clear_count;
  logic       clear;

  always_ff @(posedge clk) begin
    if (rst)
      clear_count <= '0;
    else if (delay_loaded)
      clear_count <= 5'(CLEAR_EDGES - 1);
    else if (clear_count != '0)
      clear_count <= clear_count - 5'd1;
  end

  assign clear = delay_loaded | (clear_count != '0);

  // read address
  logic [4:0] lead;
  logic       borrow;
  logic [5:0] first_word;
  logic [5:0] second_word;
  logic [4:0] read_addr_even;
  logic [4:0] read_addr_odd;
  logic [4:0] offset_a;
  logic       low_odd_a;
  logic       enable_a;

  assign lead = {slot, 2'b00};
  assign borrow = lead < lag_symbols;
  assign first_word = word - lag_words_held - 6'(borrow);
  assign second_word = first_word + 6'd1;

  always_ff @(posedge clk) begin
    read_addr_even <= second_word[5:1];
    read_addr_odd <= first_word[5:1];
    low_odd_a <= first_word[0];
    offset_a <= borrow ? lead + 5'd20 - lag_symbols : lead - lag_symbols;
  end

  always_ff @(posedge clk) begin
    if (rst)
      enable_a <= 1'b0;
    else
      enable_a <= enable;
  end

  // history macros
  logic [45:0] read_even;
  logic [45:0] read_odd;

  // Each file's read clock runs only in the cycle that presents a new
  // read address, and its write clock only in the cycle of a write.
  rxdsp_rf32x46 u_even (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_addr         (read_addr_even),
    .read_addr_next    (second_word[5:1]),
    .read_data         (read_even),
    .write_enable      (history_write & ~history_odd),
    .write_enable_next (history_write_next & ~history_odd_next),
    .write_addr        (history_addr),
    .write_data        (history_data)
  );

  rxdsp_rf32x46 u_odd (
    .clk               (clk),
    .read_addr         (read_addr_odd),
    .scan_en           (scan_en),
    .read_addr_next    (first_word[5:1]),
    .read_data         (read_odd),
    .write_enable      (history_write & history_odd),
    .write_enable_next (history_write_next & history_odd_next),
    .write_addr        (history_addr),
    .write_data        (history_data)
  );

  // A file holds the word of its read address until the address changes.
  // No write may reach that address while the address stays and the window
  // checks or uses its read data, or the held word would differ from an
  // ungated read (Polaris-RXDSP specification, Register-file clocks).
  always_ff @(posedge clk) begin
    if (!rst && read_ready) begin
      assert (!(history_write && !history_odd && history_addr == read_addr_even
                && second_word[5:1] == read_addr_even))
        else $error("write to the held read address %0d of the even history file", read_addr_even);
      assert (!(history_write && history_odd && history_addr == read_addr_odd
                && first_word[5:1] == read_addr_odd))
        else $error("write to the held read address %0d of the odd history file", read_addr_odd);
    end
  end

  // control follows the macro read
  logic [4:0]  offset_b;
  logic        low_odd_b;
  logic        parity_even_b;
  logic        parity_odd_b;
  logic        enable_b;
  logic [19:0] start_even_c;
  logic [19:0] start_odd_c;
  logic        parity_even_c;
  logic        parity_odd_c;
  logic        enable_c;

  always_ff @(posedge clk) begin
    offset_b <= offset_a;
    low_odd_b <= low_odd_a;
    parity_even_b <= ^read_addr_even;
    parity_odd_b <= ^read_addr_odd;
    for (int k = 0; k < 20; k++) begin
      start_even_c[k] <= !low_odd_b && offset_b == 5'(k);
      start_odd_c[k] <= low_odd_b && offset_b == 5'(k);
    end
    parity_even_c <= parity_even_b;
    parity_odd_c <= parity_odd_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_b <= 1'b0;
      enable_c <= 1'b0;
    end else begin
      enable_b <= enable_a;
      enable_c <= enable_b;
    end
  end

  logic [45:0] data_even;
  logic [45:0] data_odd;

  always_ff @(posedge clk) begin
    data_even <= read_even;
    data_odd <= read_odd;
  end

  // parity
  logic fail_even;
  logic fail_odd;

  always_comb begin
    fail_even = data_even[45] != parity_even_c;
    fail_odd = data_odd[45] != parity_odd_c;
    for (int c = 0; c < 5; c++) begin
      fail_even = fail_even | (^data_even[8*c +: 8] != data_even[40+c]);
      fail_odd = fail_odd | (^data_odd[8*c +: 8] != data_odd[40+c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      parity_error <= 1'b0;
    else
      parity_error <= read_ready & (fail_even | fail_odd);
  end

  // symbol i of the seven is at offset+i of the pair that starts in the
  // macro holding the older word, with the selects decoded a cycle early to
  // keep this an and-or of one level, and each tap keeps its own copy of
  // the four symbols it needs, which cuts the load to one tap's operands
  logic [13:0]           selected;
  (* keep *) logic [7:0] tap_symbols [4];
  logic                  active;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 7; i++) begin
      for (int k = 0; k < 20; k++) begin
        if (k >= i) begin
          if (start_even_c[k-i])
            selected[2*i +: 2] = selected[2*i +: 2] | data_even[2*k +: 2];
          if (start_odd_c[k-i])
            selected[2*i +: 2] = selected[2*i +: 2] | data_odd[2*k +: 2];
        end else begin
          if (start_odd_c[k+20-i])
            selected[2*i +: 2] = selected[2*i +: 2] | data_even[2*k +: 2];
          if (start_even_c[k+20-i])
            selected[2*i +: 2] = selected[2*i +: 2] | data_odd[2*k +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 4; j++)
        tap_symbols[j] <= '0;
      active <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++)
        tap_symbols[j] <= selected[2*(3-j) +: 8];
      active <= read_ready & enable_c;
    end
  end

  // local copies for the accumulators, kept apart in synthesis, so the step
  // is decoded at stage 7 here rather than fanned out from one register and
  // the reset is held one edge longer, which clears nothing that is not
  // already zero
  (* keep *) logic       tap_reset;
  (* keep *) logic [7:0] step;

  always_ff @(posedge clk) begin
    tap_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else
      step <= 8'(1) << step_exponent;
  end

  // accumulators
  logic [17:0] accumulator [4];
  logic [SIGN_DELAY-1:0] sign_line;
  logic [SIGN_DELAY-1:0] allowed_line;

  for (genvar j = 0; j < 4; j++) begin : g_tap
    rxdsp_echo_tap u_tap (
      .clk             (clk),
      .rst             (tap_reset),
      .scan_en         (scan_en),
      .update          (tap_update[j] & allowed_line[SIGN_DELAY-1]),
      .clear           (clear),
      .write           (write && write_tap == 2'(j)),
      .write_data      (write_data),
      .step            (step),
      .error_negative  (error_negative),
      .symbol_positive (sign_line[SIGN_DELAY-1]),
      .accumulator     (accumulator[j])
    );
  end

  always_ff @(posedge clk) begin
    read_data <= accumulator[read_tap];
  end

  // sign of the tap that adapts on this sample, carried to the update
  always_ff @(posedge clk) begin
    if (rst) begin
      sign_line <= '0;
      allowed_line <= '0;
    end else begin
      sign_line <= {sign_line[SIGN_DELAY-2:0], tap_symbols[cycle_count[1:0]][1]};
      allowed_line <= {allowed_line[SIGN_DELAY-2:0], active};
    end
  end

  // products and carry-save sum
  logic [2*WIDTH-1:0] carry_save [4];
  logic [3:0]         correction_held [4];

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic [COUNT*WIDTH-1:0] operands;
    logic [3:0]             correction;

    always_comb begin
      correction = '0;
      for (int j = 0; j < 4; j++) begin
        logic [1:0]       code;
        logic [WIDTH-1:0] single;
        logic [WIDTH-1:0] twice;
        code = tap_symbols[j][2*p +: 2];
        single = WIDTH'(signed'(accumulator[j][17:6]));
        twice = {single[WIDTH-2:0], 1'b0};
        operands[(2*j)*WIDTH +: WIDTH] = code[1] ? single : ~single;
        if (code[0])
          operands[(2*j+1)*WIDTH +: WIDTH] = '0;
        else
          operands[(2*j+1)*WIDTH +: WIDTH] = code[1] ? twice : ~twice;
        correction = correction + {2'b00, ~code[1] & ~code[0], ~code[1] & code[0]};
      end
    end

    rxdsp_carry_save #(
      .COUNT       (COUNT),
      .WIDTH       (WIDTH),
      .SIGNIFICANT (13),
      .OUTPUTS     (2)
    ) u_compress (
      .clk      (clk),
      .rst      (rst),
      .operands (operands),
      .result   (carry_save[p])
    );

    always_ff @(posedge clk) begin
      if (rst)
        correction_held[p] <= '0;
      else
        correction_held[p] <= correction;
    end

    // a window that is not ready or not enabled adds zero here
    always_ff @(posedge clk) begin
      if (rst || !allowed_line[0])
        partial_sum[p*WIDTH +: WIDTH] <= '0;
      else
        partial_sum[p*WIDTH +: WIDTH] <= carry_save[p][0 +: WIDTH] + carry_save[p][WIDTH +: WIDTH] + WIDTH'(correction_held[p]);
    end
  end

endmodule
