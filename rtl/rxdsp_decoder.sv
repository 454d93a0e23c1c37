module rxdsp_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  decision,
  input  logic        decision_valid,
  output logic [9:0]  pcs_data,
  output logic        pcs_valid,
  output logic        pcs_cw_start,
  output logic        pcs_uncorrectable,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata,
  input  logic        buffer_parity_invert,
  output logic [3:0]  buffer_parity_error
);

  // register writes, decoded and registered before they act
  (* keep *) logic dec_ctrl_write;
  logic            slip;
  logic [3:1]      counter_clear;

  assign dec_ctrl_write = reg_write && reg_addr == 12'h400;

  always_ff @(posedge clk) begin
    if (rst) begin
      slip <= 1'b0;
      counter_clear <= '0;
    end else begin
      slip <= dec_ctrl_write && reg_wdata[0];
      for (int k = 1; k < 4; k++)
        counter_clear[k] <= reg_write && reg_addr == 12'h400 + 12'(k);
    end
  end

  // symbols
  logic [9:0] symbol;
  logic       symbol_valid;
  logic       symbol_first;
  logic       symbol_last;

  rxdsp_dec_gearbox u_gearbox (
    .clk            (clk),
    .rst            (rst),
    .decision       (decision),
    .decision_valid (decision_valid),
    .slip           (slip),
    .symbol         (symbol),
    .symbol_valid   (symbol_valid),
    .symbol_first   (symbol_first),
    .symbol_last    (symbol_last)
  );

  logic [33:0][9:0] syndrome;

  rxdsp_dec_syndrome u_syndrome (
    .clk          (clk),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_first (symbol_first),
    .syndrome     (syndrome)
  );

  // codeword buffers
  logic [3:0]       write_enable;
  logic [5:0]       write_address;
  logic [63:0]      write_data;
  logic             codeword_done;
  logic [1:0]       done_buffer;
  logic [3:0]       read_enable;
  logic [5:0]       read_address;
  logic [3:0][63:0] read_data;

  rxdsp_dec_writer u_writer (
    .clk           (clk),
    .rst           (rst),
    .symbol        (symbol),
    .symbol_valid  (symbol_valid),
    .symbol_last   (symbol_last),
    .parity_invert (buffer_parity_invert),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .codeword_done (codeword_done),
    .done_buffer   (done_buffer)
  );

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    rxdsp_rf64x64 u_buffer (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // every stage lasts 450 cycles from its start, so the latency is fixed
  // and a slip only lengthens the gap between codewords
  logic       key_busy;
  logic [8:0] key_cycle;
  logic [1:0] key_buffer;
  logic       search_busy;
  logic [8:0] search_cycle;
  logic [1:0] search_buffer;
  logic       search_start;
  logic       readout_start;

  assign search_start = key_busy && key_cycle == 9'd449;
  assign readout_start = search_busy && search_cycle == 9'd449;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_busy <= 1'b0;
      key_cycle <= '0;
      key_buffer <= '0;
      search_busy <= 1'b0;
      search_cycle <= '0;
      search_buffer <= '0;
    end else begin
      if (codeword_done) begin
        key_busy <= 1'b1;
        key_cycle <= '0;
        key_buffer <= done_buffer;
      end else if (key_busy) begin
        key_cycle <= key_cycle + 9'd1;
        if (search_start)
          key_busy <= 1'b0;
      end
      if (search_start) begin
        search_busy <= 1'b1;
        search_cycle <= '0;
        search_buffer <= key_buffer;
      end else if (search_busy) begin
        search_cycle <= search_cycle + 9'd1;
        if (readout_start)
          search_busy <= 1'b0;
      end
    end
  end

  // key equation
  logic [17:0][9:0] lambda;
  logic [16:0][9:0] omega;
  logic [5:0]       locator_degree;
  logic             over_limit;

  rxdsp_dec_berlekamp u_berlekamp (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (codeword_done),
    .syndrome   (syndrome),
    .lambda     (lambda),
    .omega      (omega),
    .degree     (locator_degree),
    .over_limit (over_limit)
  );

  // Chien search and Forney
  logic [16:0][8:0] error_position;
  logic [16:0][9:0] error_value;
  logic [4:0]       error_count;
  logic [5:0]       error_degree;
  logic             raw_correctable;

  rxdsp_dec_chien u_chien (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (search_start),
    .lambda          (lambda),
    .omega           (omega),
    .degree          (locator_degree),
    .over_limit      (over_limit),
    .error_position  (error_position),
    .error_value     (error_value),
    .error_count     (error_count),
    .error_degree    (error_degree),
    .raw_correctable (raw_correctable)
  );

  // read-out and correction
  logic       codeword_event;
  logic       correctable;
  logic [5:0] output_degree;

  rxdsp_dec_readout u_readout (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (readout_start),
    .start_buffer      (search_buffer),
    .error_position    (error_position),
    .error_value       (error_value),
    .error_count       (error_count),
    .error_degree      (error_degree),
    .raw_correctable   (raw_correctable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_cw_start      (pcs_cw_start),
    .pcs_uncorrectable (pcs_uncorrectable),
    .parity_error      (buffer_parity_error),
    .codeword_event    (codeword_event),
    .correctable       (correctable),
    .degree            (output_degree)
  );

  // counters: the saturated next value is registered every cycle, so the
  // count itself only loads it; counts are hundreds of cycles apart, and a
  // clear reloads the next value as well
  logic [2:0][31:0] counter;
  logic [2:0][31:0] counter_next;
  logic [2:0][5:0]  counter_step;
  logic [2:0]       counter_event;

  assign counter_step[0] = 6'd1;
  assign counter_step[1] = output_degree;
  assign counter_step[2] = 6'd1;
  assign counter_event[0] = codeword_event;
  assign counter_event[1] = codeword_event && correctable;
  assign counter_event[2] = codeword_event && !correctable;

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[k]} + {27'd0, counter_step[k]};

    always_ff @(posedge clk) begin
      if (rst || counter_clear[k+1]) begin
        counter[k] <= '0;
        counter_next[k] <= {26'd0, counter_step[k]};
      end else begin
        if (counter_event[k])
          counter[k] <= counter_next[k];
        counter_next[k] <= sum[32] ? '1 : sum[31:0];
      end
    end
  end

  // register reads, select then data
  logic [3:0] read_select;
  logic       limit_readback;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        read_select[k] <= reg_addr == 12'h400 + 12'(k);
    end
  end

  rxdsp_eco_gate u_limit_readback (
    .a (read_select[0]),
    .b (1'b0),
    .y (limit_readback)
  );

  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= '0;
    else
      reg_rdata <= (read_select[1] ? counter[0] : 32'd0)
                 | (read_select[2] ? counter[1] : 32'd0)
                 | (read_select[3] ? counter[2] : 32'd0)
                 | {27'd0, limit_readback, 4'd0};
  end

endmodule
