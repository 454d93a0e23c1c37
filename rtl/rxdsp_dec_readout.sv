module rxdsp_dec_readout (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [1:0]       start_buffer,
  input  logic [16:0][8:0] error_position,
  input  logic [16:0][9:0] error_value,
  input  logic [4:0]       error_count,
  input  logic [5:0]       error_degree,
  input  logic             raw_correctable,
  output logic [3:0]       read_enable,
  output logic [5:0]       read_address,
  input  logic [3:0][63:0] read_data,
  output logic [9:0]       pcs_data,
  output logic             pcs_valid,
  output logic             pcs_cw_start,
  output logic             pcs_uncorrectable,
  output logic [3:0]       parity_error,
  output logic             codeword_event,
  output logic             correctable,
  output logic [5:0]       degree
);

  // one read every six cycles, 55 words hold the 326 message symbols
  logic       issuing;
  logic [2:0] slot;
  logic [5:0] word;
  logic [1:0] buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      slot <= '0;
      word <= '0;
      buffer <= '0;
      read_enable <= '0;
      read_address <= '0;
    end else begin
      read_enable <= '0;
      if (start) begin
        issuing <= 1'b1;
        slot <= '0;
        word <= '0;
        buffer <= start_buffer;
      end else if (issuing) begin
        if (slot == 3'd0) begin
          read_enable[buffer] <= 1'b1;
          read_address <= word;
          if (word == 6'd54)
            issuing <= 1'b0;
        end
        if (slot == 3'd5) begin
          slot <= '0;
          word <= word + 6'd1;
        end else begin
          slot <= slot + 3'd1;
        end
      end
    end
  end

  // read data go straight into one register per macro
  logic [3:0]       data_loading;
  logic [3:0]       data_held;
  logic [3:0][63:0] held_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_loading <= '0;
      data_held <= '0;
    end else begin
      data_loading <= read_enable;
      data_held <= data_loading;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic capture_clk;

    rxdsp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (data_loading[b]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk) begin
      captured <= read_data[b];
    end

    assign held_word[b] = captured;
  end

  // Each macro's word is checked on its own, ahead of the select. Only one
  // macro is read at a time, so this equals checking the selected word.
  logic [63:0] selected_word;
  logic [3:0]  word_fail;
  logic        word_ready;

  always_comb begin
    selected_word = '0;
    for (int b = 0; b < 4; b++)
      selected_word |= data_held[b] ? held_word[b] : 64'd0;
    for (int b = 0; b < 4; b++) begin
      word_fail[b] = 1'b0;
      for (int k = 0; k < 4; k++)
        word_fail[b] |= ^held_word[b][15*k +: 15] ^ held_word[b][60+k];
    end
    word_ready = |data_held;
  end

  always_ff @(posedge clk) begin
    if (rst)
      parity_error <= '0;
    else
      parity_error <= data_held & word_fail;
  end

  // codeword state from the Chien stage, loaded at start
  logic gated_clk;
  logic outputting;

  rxdsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | issuing | outputting),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  logic [16:0][8:0] list_position;
  logic [16:0][9:0] list_value;
  logic [16:0]      list_valid;
  logic             raw_held;
  logic             list_hit;
  logic [8:0]       out_index;

  rxdsp_eco_gate u_correctable_gate (
    .a (raw_held),
    .b (1'b1),
    .y (correctable)
  );

  // The list advances at each of its positions that goes out, whether or
  // not the codeword is correctable, and the value is applied only while it
  // is, so that a flag that changes within a codeword leaves no position
  // behind the output.
  logic list_match;

  assign list_match = list_valid[0] && list_position[0] == out_index;
  assign list_hit = correctable && list_match;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      list_position <= error_position;
      list_value <= error_value;
      for (int k = 0; k < 17; k++)
        list_valid[k] <= k < error_count;
      raw_held <= raw_correctable;
      degree <= error_degree;
    end else if (list_match && outputting) begin
      for (int k = 0; k < 16; k++) begin
        list_position[k] <= list_position[k+1];
        list_value[k] <= list_value[k+1];
        list_valid[k] <= list_valid[k+1];
      end
      list_valid[16] <= 1'b0;
    end
  end

  // six symbols per word, first symbol in bits 9:0
  logic [59:0] symbols;

  always_ff @(posedge clk) begin
    if (word_ready)
      symbols <= selected_word[59:0];
    else
      symbols <= {10'd0, symbols[59:10]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outputting <= 1'b0;
      out_index <= '0;
    end else if (word_ready && !outputting) begin
      outputting <= 1'b1;
      out_index <= '0;
    end else if (outputting) begin
      out_index <= out_index + 9'd1;
      if (out_index == 9'd325)
        outputting <= 1'b0;
    end
  end

  assign codeword_event = outputting && out_index == 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_data <= '0;
      pcs_valid <= 1'b0;
      pcs_cw_start <= 1'b0;
      pcs_uncorrectable <= 1'b0;
    end else begin
      pcs_data <= outputting ? symbols[9:0] ^ (list_hit ? list_value[0] : 10'd0) : 10'd0;
      pcs_valid <= outputting;
      pcs_cw_start <= codeword_event;
      pcs_uncorrectable <= outputting && !correctable;
    end
  end

endmodule
