`timescale 1ns / 1ps

module tb_echo #(
  parameter int DENSE_TAPS = 24,
  parameter int CYCLES     = 3000
);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  tx_sym = '0;
  logic [31:0] adc_sample = '0;
  logic        adc_valid = 1'b0;
  logic        err_negative = 1'b0;
  logic        update_enable = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic        history_parity_invert = 1'b0;
  logic [39:0] residual;
  logic        residual_valid;
  logic        adapt_enable;
  logic [31:0] reg_rdata;
  logic [11:0] window_parity_error;
  logic        windows_ready;

  rxdsp_echo #(
    .DENSE_TAPS (DENSE_TAPS)
  ) dut (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .tx_sym                (tx_sym),
    .adc_sample            (adc_sample),
    .adc_valid             (adc_valid),
    .residual              (residual),
    .residual_valid        (residual_valid),
    .adapt_enable          (adapt_enable),
    .err_negative          (err_negative),
    .update_enable         (update_enable),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_write             (reg_write),
    .reg_rdata             (reg_rdata),
    .history_parity_invert (history_parity_invert),
    .window_parity_error   (window_parity_error),
    .windows_ready         (windows_ready)
  );

  always #0.5 clk = ~clk;

  logic [95:0] stimulus [CYCLES];
  logic [95:0] expected [CYCLES];
  string       stimulus_file;
  string       expected_file;
  int          errors = 0;
  int          checked_reads = 0;
  int          parity_pulses = 0;

  task automatic mismatch(string what, int at_edge, logic [63:0] got, logic [63:0] want);
    errors++;
    if (errors <= 20)
      $display("edge %0d: %s is %h, expected %h", at_edge, what, got, want);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file))
      $fatal(1, "need +stimulus= and +expected=");
    for (int e = 0; e < CYCLES; e++) begin
      stimulus[e] = 'x;
      expected[e] = 'x;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    if ($isunknown(stimulus[CYCLES-1]) || $isunknown(expected[CYCLES-1]))
      $fatal(1, "stimulus or expected file is short");

    // reset, then edge 0 is the first edge with rst low
    repeat (4) @(posedge clk);
    #0.2 rst = 1'b0;

    for (int e = 0; e < CYCLES; e++) begin
      // sampled at edge e
      tx_sym = stimulus[e][7:0];
      reg_write = stimulus[e][43];
      reg_addr = stimulus[e][55:44];
      reg_wdata = stimulus[e][87:56];
      history_parity_invert = stimulus[e][88];
      @(posedge clk);
      #0.2;
      // register outputs loaded at edge e
      adc_sample = stimulus[e][39:8];
      adc_valid = stimulus[e][40];
      err_negative = stimulus[e][41];
      update_enable = stimulus[e][42];
      if (residual !== expected[e][39:0])
        mismatch("residual", e, 64'(residual), 64'(expected[e][39:0]));
      if (residual_valid !== expected[e][40])
        mismatch("residual_valid", e, 64'(residual_valid), 64'(expected[e][40]));
      if (window_parity_error !== expected[e][52:41])
        mismatch("window_parity_error", e, 64'(window_parity_error), 64'(expected[e][52:41]));
      if (windows_ready !== expected[e][53])
        mismatch("windows_ready", e, 64'(windows_ready), 64'(expected[e][53]));
      if (expected[e][54]) begin
        checked_reads++;
        if (reg_rdata !== expected[e][87:56])
          mismatch("reg_rdata", e, 64'(reg_rdata), 64'(expected[e][87:56]));
      end
      if (window_parity_error != '0)
        parity_pulses++;
    end

    $display("%0d edges, %0d register reads, %0d parity pulses, %0d mismatches",
             CYCLES, checked_reads, parity_pulses, errors);
    if (errors != 0 || checked_reads == 0 || parity_pulses == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
