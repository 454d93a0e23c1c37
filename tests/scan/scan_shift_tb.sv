`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 4096;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [9:0]  pcs_data;
  logic        pcs_valid;
  logic        pcs_cw_start;
  logic        pcs_uncorrectable;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  // shift mode: both clocks from one 10 ns clock
  rxdsp dut (
    .clk_dsp           (clock),
    .cfg_clk           (clock),
    .rst_dsp_n         (1'b1),
    .rst_cfg_n         (1'b1),
    .adc_data          (32'd0),
    .adc_valid         (1'b0),
    .tx_sym            (8'd0),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_cw_start      (pcs_cw_start),
    .pcs_uncorrectable (pcs_uncorrectable),
    .cfg_req           (1'b0),
    .cfg_we            (1'b0),
    .cfg_addr          (12'd0),
    .cfg_wdata         (32'd0),
    .cfg_rdata         (cfg_rdata),
    .cfg_ack           (cfg_ack),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #5 clock = ~clock;

  int   length [CHAINS];
  bit   inverts [CHAINS];
  bit   pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES + 1];
  int   cycles;

  // one 32-bit xorshift stream a chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      // SDFH has only QN: a chain of odd length inverts
      inverts[chain] = length[chain] % 2;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $error("chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e37_79b9 + 32'(chain) * 32'h85eb_ca6b;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[31];
      end
    end

    // bit n enters at rising edge n + 1; scan_out is read on the falling
    // edge after rising edge n, so bit n - length shows there
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_count] = scan_out[chain];
        if (edge_count < cycles)
          scan_in[chain] = pattern[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first_known = 0;
      automatic int mismatches = 0;
      automatic int first_mismatch = 0;

      for (int edge_count = 1; edge_count <= cycles && first_known == 0; edge_count++)
        if (!$isunknown(seen[chain][edge_count]))
          first_known = edge_count;

      for (int edge_count = length[chain]; edge_count <= cycles; edge_count++) begin
        automatic logic expected = pattern[chain][edge_count - length[chain]] ^ inverts[chain];
        if (seen[chain][edge_count] !== expected) begin
          if (mismatches == 0)
            first_mismatch = edge_count;
          mismatches++;
        end
      end

      if (first_known != length[chain] || mismatches != 0) begin
        failures++;
        $display("fail: chain %0d of %0d flops: first known output after %0d edges, %0d of %0d bits wrong from edge %0d",
                 chain, length[chain], first_known, mismatches, cycles - length[chain] + 1, first_mismatch);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out %s after %0d edges", chain, length[chain],
                 cycles - length[chain] + 1, inverts[chain] ? "inverted" : "as shifted in", length[chain]);
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAILED");
      $error("%0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASSED");
    end
    $finish;
  end

endmodule
