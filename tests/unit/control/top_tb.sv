`timescale 1ps / 1fs

module top_tb;

  logic        clk_dsp = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic [7:0]  tx_sym = '0;
  logic [9:0]  pcs_data;
  logic        pcs_valid;
  logic        pcs_cw_start;
  logic        pcs_uncorrectable;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [15:0] scan_out;

  rxdsp u_dut (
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
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  always #355.5 clk_dsp = !clk_dsp;

  initial begin
    #0.3;
    forever #5000 cfg_clk = !cfg_clk;
  end

  // random line samples and transmit symbols keep the data path busy
  always @(posedge clk_dsp) begin
    #100;
    adc_data <= $urandom;
    adc_valid <= $urandom_range(7) != 0;
    tx_sym <= 8'($urandom);
  end

  int errors = 0;

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge cfg_clk);
    #1000;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do
      @(posedge cfg_clk);
    while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    #1000;
    cfg_req = 1'b0;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      errors++;
      $display("register %h reads %h, expected %h", addr, rdata, expected);
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  initial begin
    bit break_check;
    break_check = $test$plusargs("break_check");
    repeat (6) @(posedge cfg_clk);
    rst_cfg_n = 1'b1;
    rst_dsp_n = 1'b1;
    repeat (8) @(posedge cfg_clk);

    // reset values of every unit's range
    expect_reg(12'h000, break_check ? 32'h0 : 32'h5258_4430);
    expect_reg(12'h010, 32'h0000_0050);
    expect_reg(12'h011, 32'h0000_0fff);
    expect_reg(12'h100, 32'h0);
    expect_reg(12'h302, 32'd64);
    expect_reg(12'h300, 32'd0);
    expect_reg(12'h308, 32'd0);
    expect_reg(12'h309, 32'd64);
    expect_reg(12'h340, 32'd0);
    expect_reg(12'h400, 32'd0);
    expect_reg(12'h420, 32'd0);
    expect_reg(12'h421, 32'd0);

    // unmapped addresses read zero and ignore writes
    for (int k = 0; k < 8; k++) begin
      logic [11:0] addr;
      addr = 12'h0f0 + 12'(k * 12'h1d1);
      if (addr inside {[12'h000:12'h001], [12'h010:12'h011], [12'h040:12'h04b], [12'h100:12'h2ff],
                       [12'h300:12'h309], [12'h340:12'h342], [12'h400:12'h403], [12'h420:12'h421]})
        continue;
      write_reg(addr, 32'hffff_ffff);
      expect_reg(addr, 32'd0);
    end

    // a register of each of the control units
    write_reg(12'h305, 32'h0000_00c3);
    write_reg(12'h308, 32'h0000_0081);
    write_reg(12'h340, 32'h0000_0002);
    write_reg(12'h421, 32'h0000_0003);
    expect_reg(12'h305, 32'h0000_00c3);
    expect_reg(12'h308, 32'h0000_0081);
    expect_reg(12'h340, 32'h0000_0002);
    expect_reg(12'h421, 32'h0000_0003);

    if (scan_out !== 16'd0) begin
      errors++;
      $display("scan_out %h", scan_out);
    end
    if (errors != 0)
      $error("FAIL top: %0d errors", errors);
    else
      $display("PASS top: register map");
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL top: time-out");
    $finish;
  end

endmodule
