`timescale 1ns/1fs

module reset_x_tb #(
  parameter int DENSE_TAPS = 24
);

  localparam logic [11:0] ADDR_MON_COUNT = 12'h342;
  localparam logic [11:0] ADDR_DEC_CTRL = 12'h400;
  localparam int REPORTED = 10;

  logic        clk_dsp = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [31:0] adc_data = 'x;
  logic        adc_valid = 1'bx;
  logic [7:0]  tx_sym = 'x;
  logic [9:0]  pcs_data;
  logic        pcs_valid;
  logic        pcs_cw_start;
  logic        pcs_uncorrectable;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'bx;
  logic [11:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [15:0] scan_out;

  rxdsp #(.DENSE_TAPS(DENSE_TAPS)) dut (
    .clk_dsp           (clk_dsp),
    .cfg_clk           (cfg_clk),
    .rst_dsp_n         (rst_dsp_n),
    .rst_cfg_n         (rst_cfg_n),
    .adc_data          (adc_data),
    .adc_valid         (adc_valid),
    .tx_sym            (tx_sym),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_cw_start      (pcs_cw_start),
    .pcs_uncorrectable (pcs_uncorrectable),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_ack           (cfg_ack),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // the cfg_clk edges sit 250 fs off the clk_dsp grid, so the two never coincide
  always #0.3555 clk_dsp = ~clk_dsp;

  initial begin
    #0.00025;
    forever #5 cfg_clk = ~cfg_clk;
  end

  int  reset_cycles = 4;
  int  check_cycles = 3000;
  bit  checking = 1'b0;
  int  failures = 0;
  int  dsp_edges = 0;
  int  valid_cycles = 0;
  int  acks = 0;

  function automatic void fail(string message);
    if (failures < REPORTED)
      $display("fail: %s at %0.3f ns", message, $realtime);
    failures++;
  endfunction

  // edge 0 of the specification: the third clk_dsp edge after the fifth
  // cfg_clk edge that samples rst_dsp_n high
  int  high_count = 0;
  int  release_edges = -1;

  always @(posedge cfg_clk) begin
    if (rst_dsp_n !== 1'b1)
      high_count = 0;
    else if (high_count < 5 && ++high_count == 5)
      release_edges = 0;
  end

  always @(posedge clk_dsp) begin
    if (release_edges >= 0 && release_edges < 3 && ++release_edges == 3)
      checking = 1'b1;
    if (checking)
      dsp_edges++;
  end

  // clk_dsp outputs
  always @(negedge clk_dsp) begin
    if (checking) begin
      if ($isunknown(pcs_valid))
        fail($sformatf("pcs_valid is %b", pcs_valid));
      if ($isunknown(pcs_cw_start))
        fail($sformatf("pcs_cw_start is %b", pcs_cw_start));
      if ($isunknown(pcs_uncorrectable))
        fail($sformatf("pcs_uncorrectable is %b", pcs_uncorrectable));
      if (pcs_valid === 1'b0 && $isunknown(pcs_data))
        fail($sformatf("pcs_data is %b with pcs_valid low", pcs_data));
      if (pcs_valid === 1'b1)
        valid_cycles++;
    end
  end

  // cfg_clk outputs
  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_ack === 1'b0 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %h with cfg_ack low", cfg_rdata));
      if (cfg_ack === 1'b1)
        acks++;
    end
  end

  // stimulus: known only from the release on
  logic [31:0] state = 32'h1234_5678;

  always @(negedge clk_dsp) begin
    if (release_edges >= 0) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      adc_data <= state;
      adc_valid <= state[3:0] != 4'h0;
      tx_sym <= state[15:8];
    end
  end

  task automatic read(input logic [11:0] address);
    @(negedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= address;
    cfg_wdata <= '0;
    repeat (40) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1)
        break;
    end
    cfg_req <= 1'b0;
    cfg_addr <= '0;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // both resets from time 0, held for the documented minimum
    if (reset_cycles == 0) begin
      rst_dsp_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
    repeat (reset_cycles) @(negedge cfg_clk);
    rst_dsp_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= '0;
    cfg_wdata <= '0;

    repeat (20) begin
      if (checking)
        break;
      @(negedge cfg_clk);
    end
    if (!checking) begin
      $display("RESET X CHECK FAILED");
      $error("edge 0 never came after the reset");
      $finish;
    end

    read(ADDR_DEC_CTRL);
    read(ADDR_MON_COUNT);
    wait (dsp_edges >= check_cycles);

    $display("%0d clk_dsp cycles checked, %0d with pcs_valid high, %0d acknowledges",
             dsp_edges, valid_cycles, acks);
    if (acks != 2)
      fail($sformatf("%0d acknowledges for 2 reads", acks));
    if (failures != 0) begin
      $display("RESET X CHECK FAILED");
      $error("%0d X or Z samples on the control outputs", failures);
    end else begin
      $display("RESET X CHECK PASSED");
    end
    $finish;
  end

endmodule
