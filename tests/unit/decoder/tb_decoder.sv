`timescale 1ns / 1ps

module tb_decoder;

  localparam int HEADER_WORDS = 48;
  localparam int SLIP_WORDS = 32;
  localparam int LEAD_BLOCKS = 8;
  localparam int MAX_WORDS = 65536;
  localparam int LATENCY = 908;
  localparam int SYMBOLS = 326;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  decision = '0;
  logic        decision_valid = 1'b0;
  logic [9:0]  pcs_data;
  logic        pcs_valid;
  logic        pcs_cw_start;
  logic        pcs_uncorrectable;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_rdata;
  logic        buffer_parity_invert = 1'b0;
  logic [3:0]  buffer_parity_error;

  always #0.3555 clk = ~clk;

  rxdsp_decoder dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .decision             (decision),
    .decision_valid       (decision_valid),
    .pcs_data             (pcs_data),
    .pcs_valid            (pcs_valid),
    .pcs_cw_start         (pcs_cw_start),
    .pcs_uncorrectable    (pcs_uncorrectable),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_write            (reg_write),
    .reg_rdata            (reg_rdata),
    .buffer_parity_invert (buffer_parity_invert),
    .buffer_parity_error  (buffer_parity_error)
  );

  logic [31:0] cases [MAX_WORDS];
  int cycles;
  int codewords;
  int slip_writes;
  int slip_block [SLIP_WORDS];
  int expect_codeword_count;
  int expect_corrected_count;
  int expect_uncorrectable_count;
  int parity_codeword;
  int parity_first;
  int parity_last;
  int first_last_block;
  bit counter_preset;
  logic [31:0] want_codeword_count;
  logic [31:0] want_corrected_count;
  logic [31:0] want_uncorrectable_count;

  // counter presets: DEC_CW_COUNT saturates, DEC_CORR_COUNT carries into bit 23 and
  // DEC_UNCORR_COUNT into bit 31
  localparam logic [31:0] CODEWORD_PRESET = 32'hffff_fff4;
  localparam logic [31:0] CORRECTED_PRESET = 32'h007f_fff8;
  localparam logic [31:0] UNCORRECTABLE_PRESET = 32'h7fff_ffff;

  function automatic logic [31:0] saturated_sum(input logic [31:0] preset, input int count);
    logic [32:0] sum;
    sum = {1'b0, preset} + 33'(count);
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  int errors = 0;
  int edge_index = 0;
  int block_index = -LEAD_BLOCKS;
  bit feeding = 1'b0;
  int symbol_count = 0;
  int codeword_seen = 0;
  int first_output_edge = -1;
  int block0_edge = -1;
  int parity_pulses [4] = '{0, 0, 0, 0};
  bit done = 1'b0;

  always @(posedge clk)
    edge_index <= edge_index + 1;

  // output check, on the falling edge after every load
  always @(negedge clk) begin
    if (!rst && !done) begin
      for (int b = 0; b < 4; b++)
        if (buffer_parity_error[b])
          parity_pulses[b]++;
      if (pcs_valid) begin
        automatic logic [10:0] want = cases[HEADER_WORDS + cycles + symbol_count][10:0];
        automatic bit start_want = symbol_count % SYMBOLS == 0;
        if (first_output_edge < 0)
          first_output_edge = edge_index;
        if (start_want) begin
          automatic int last_block = cases[HEADER_WORDS + cycles + codewords * SYMBOLS + symbol_count / SYMBOLS];
          if (edge_index != block0_edge + last_block + LATENCY) begin
            $display("codeword %0d starts at edge %0d, want %0d", symbol_count / SYMBOLS,
                     edge_index - block0_edge, last_block + LATENCY);
            errors++;
          end
        end
        if (pcs_data !== want[9:0] || pcs_uncorrectable !== want[10] || pcs_cw_start !== start_want) begin
          if (errors < 20)
            $display("mismatch: codeword %0d symbol %0d got data %03x uncorr %b start %b, want %03x %b %b",
                     symbol_count / SYMBOLS, symbol_count % SYMBOLS, pcs_data, pcs_uncorrectable,
                     pcs_cw_start, want[9:0], want[10], start_want);
          errors++;
        end
        symbol_count++;
        if (symbol_count % SYMBOLS == 0)
          codeword_seen++;
      end else if (pcs_data !== 10'd0 || pcs_cw_start !== 1'b0 || pcs_uncorrectable !== 1'b0) begin
        $display("outputs not zero while pcs_valid is low at edge %0d", edge_index);
        errors++;
      end
      if (!pcs_valid && symbol_count % SYMBOLS != 0) begin
        $display("gap: pcs_valid low inside codeword %0d at symbol %0d", symbol_count / SYMBOLS,
                 symbol_count % SYMBOLS);
        errors++;
        symbol_count += SYMBOLS - symbol_count % SYMBOLS;
      end
    end
  end

  // stimulus, driven on the falling edge before the loading edge; a slip
  // write for block b is sampled at the edge that loads block b, and blocks
  // below 0 are edges before the first valid block
  always @(negedge clk) begin
    if (!rst && feeding) begin
      automatic bit slip_now = 1'b0;
      if (block_index == 0)
        block0_edge = edge_index + 1;
      decision_valid <= block_index >= 0;
      decision <= block_index >= 0 && block_index < cycles ? cases[HEADER_WORDS + block_index][7:0] : 8'd0;
      buffer_parity_invert <= block_index >= parity_first && block_index <= parity_last;
      for (int k = 0; k < slip_writes; k++)
        if (slip_block[k] == block_index)
          slip_now = 1'b1;
      if (!done) begin
        reg_addr <= slip_now ? 12'h400 : 12'h000;
        reg_wdata <= slip_now ? 32'h1 : 32'h0;
        reg_write <= slip_now;
      end
      block_index <= block_index + 1;
    end
  end

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_addr <= address;
    reg_wdata <= data;
    reg_write <= 1'b1;
    @(negedge clk);
    reg_write <= 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_addr <= address;
    repeat (4) @(posedge clk);
    data = reg_rdata;
    @(negedge clk);
    reg_addr <= 12'h000;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    bus_read(address, value);
    if (value !== want) begin
      $display("register %s (%03x) reads %08x, want %08x", name, address, value, want);
      errors++;
    end
  endtask

  initial begin
    string path;
    int file;
    if (!$value$plusargs("cases=%s", path))
      $fatal(1, "no +cases=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "case file %s cannot be opened", path);
    $fclose(file);
    // a sentinel shows a short file, also in two-state simulators
    for (int i = 0; i < MAX_WORDS; i++)
      cases[i] = 32'hdead_beef;
    $readmemh(path, cases);
    cycles = cases[0];
    codewords = cases[1];
    slip_writes = cases[2];
    for (int k = 0; k < SLIP_WORDS; k++)
      slip_block[k] = $signed(cases[HEADER_WORDS - SLIP_WORDS + k]);
    expect_codeword_count = cases[3];
    expect_corrected_count = cases[4];
    expect_uncorrectable_count = cases[5];
    parity_codeword = cases[6];
    parity_first = cases[7];
    parity_last = cases[8];
    first_last_block = cases[9];
    counter_preset = $test$plusargs("counter_preset");
    want_codeword_count = expect_codeword_count;
    want_corrected_count = expect_corrected_count;
    want_uncorrectable_count = expect_uncorrectable_count;
    if (counter_preset) begin
      want_codeword_count = saturated_sum(CODEWORD_PRESET, expect_codeword_count);
      want_corrected_count = saturated_sum(CORRECTED_PRESET, expect_corrected_count);
      want_uncorrectable_count = saturated_sum(UNCORRECTABLE_PRESET, expect_uncorrectable_count);
    end
    if (cases[0] == 32'hdead_beef || cases[HEADER_WORDS + cycles + codewords * SYMBOLS + codewords - 1] == 32'hdead_beef)
      $fatal(1, "case file %s is short", path);

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // No register write reaches these counts in a short run, so they are forced over one rising edge,
    // which also loads the registered next values from them.
    if (counter_preset) begin
      force dut.counter = {UNCORRECTABLE_PRESET, CORRECTED_PRESET, CODEWORD_PRESET};
      @(negedge clk);
      release dut.counter;
      @(negedge clk);
    end
    feeding <= 1'b1;

    wait (codeword_seen == codewords || block_index > cycles);
    done = 1'b1;

    // counters, read before the padding codewords leave
    check_register(12'h401, want_codeword_count, "DEC_CW_COUNT");
    check_register(12'h402, want_corrected_count, "DEC_CORR_COUNT");
    check_register(12'h403, want_uncorrectable_count, "DEC_UNCORR_COUNT");
    check_register(12'h400, 32'h0, "DEC_CTRL");
    check_register(12'h404, 32'h0, "0x404");
    check_register(12'h41f, 32'h0, "0x41f");
    check_register(12'h000, 32'h0, "0x000");
    bus_write(12'h401, 32'hffff_ffff);
    check_register(12'h401, 32'h0, "DEC_CW_COUNT after clear");
    check_register(12'h402, want_corrected_count, "DEC_CORR_COUNT after clearing another");
    bus_write(12'h402, 32'h0);
    bus_write(12'h403, 32'h0);
    check_register(12'h402, 32'h0, "DEC_CORR_COUNT after clear");
    check_register(12'h403, 32'h0, "DEC_UNCORR_COUNT after clear");

    if (codeword_seen != codewords) begin
      $display("only %0d of %0d codewords came out", codeword_seen, codewords);
      errors++;
    end
    if (first_output_edge - block0_edge - first_last_block != LATENCY) begin
      $display("latency %0d cycles, want %0d", first_output_edge - block0_edge - first_last_block, LATENCY);
      errors++;
    end
    for (int b = 0; b < 4; b++) begin
      automatic int want = (b == parity_codeword % 4) ? 55 : 0;
      if (parity_pulses[b] != want) begin
        $display("buffer %0d: %0d parity error pulses, want %0d", b, parity_pulses[b], want);
        errors++;
      end
    end

    $display("%0d codewords, %0d symbols checked, latency %0d cycles, %0d errors",
             codeword_seen, symbol_count, first_output_edge - block0_edge - first_last_block, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "time-out");
  end

endmodule
