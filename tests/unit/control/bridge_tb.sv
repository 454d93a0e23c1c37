`timescale 1ps / 1fs

module bridge_tb;

  logic clk_dsp = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_mode = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  // the two clocks never share an edge: cfg_clk is offset by 0.3 ps
  always #355.5 clk_dsp = !clk_dsp;

  initial begin
    #0.3;
    forever #5000 cfg_clk = !cfg_clk;
  end

  logic        cfg_reset;
  logic        dsp_reset;
  logic        dsp_release;
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_data;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_write;
  logic [31:0] regs_rdata;
  logic [31:0] ffe_rdata;
  logic [31:0] dfe_rdata;
  logic [39:0] equalized;
  logic        equalized_valid;
  logic [7:0]  error_magnitude;
  logic        error_valid;
  logic        err_negative;
  logic        update_enable;
  logic [7:0]  decision;
  logic        decision_valid;
  logic        history_parity_invert;
  logic        buffer_parity_invert;

  rxdsp_reset u_reset (
    .cfg_clk     (cfg_clk),
    .clk_dsp     (clk_dsp),
    .rst_cfg_n   (rst_cfg_n),
    .rst_dsp_n   (rst_dsp_n),
    .scan_mode   (scan_mode),
    .cfg_reset   (cfg_reset),
    .dsp_reset   (dsp_reset),
    .dsp_release (dsp_release)
  );

  rxdsp_cfg_bridge_cfg u_bridge_cfg (
    .clk         (cfg_clk),
    .rst         (cfg_reset),
    .dsp_release (dsp_release),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .request     (request),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack_level   (ack_level),
    .read_data   (read_data)
  );

  rxdsp_cfg_bridge_dsp u_bridge_dsp (
    .clk        (clk_dsp),
    .rst        (dsp_reset),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .read_data  (read_data),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_write  (reg_write),
    .reg_rdata  (regs_rdata | ffe_rdata | dfe_rdata)
  );

  rxdsp_regs u_regs (
    .clk                   (clk_dsp),
    .rst                   (dsp_reset),
    .windows_ready         (1'b1),
    .window_parity_error   (12'd0),
    .buffer_parity_error   (4'd0),
    .history_parity_invert (history_parity_invert),
    .buffer_parity_invert  (buffer_parity_invert),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_write             (reg_write),
    .reg_rdata             (regs_rdata)
  );

  rxdsp_ffe u_ffe (
    .clk             (clk_dsp),
    .rst             (dsp_reset),
    .residual        (40'd0),
    .residual_valid  (1'b0),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (ffe_rdata)
  );

  rxdsp_dfe u_dfe (
    .clk             (clk_dsp),
    .rst             (dsp_reset),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .adapt_enable    (1'b0),
    .error_magnitude (error_magnitude),
    .error_valid     (error_valid),
    .err_negative    (err_negative),
    .update_enable   (update_enable),
    .decision        (decision),
    .decision_valid  (decision_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (dfe_rdata)
  );

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FFE = 12'h300;
  localparam logic [11:0] ADDR_DFE_TAP = 12'h308;
  localparam logic [11:0] ADDR_SLICER_LEVEL = 12'h309;
  localparam logic [11:0] ADDR_PARITY_INJECT = 12'h421;

  int errors = 0;
  int acks = 0;
  int accesses = 0;

  task automatic fail(input string text);
    errors++;
    $display("%t: %s", $time, text);
  endtask

  // internal bus strobes, counted per address, with the clk_dsp edge index
  // since the last reset (edge 0 is the first with the reset released)
  int dsp_edge = -1;
  int strobes [logic [11:0]];
  int last_strobe_edge;

  always @(posedge clk_dsp) begin
    if (dsp_reset)
      dsp_edge = -1;
    else
      dsp_edge = dsp_edge + 1;
    if (reg_write === 1'b1) begin
      if (strobes.exists(reg_addr))
        strobes[reg_addr]++;
      else
        strobes[reg_addr] = 1;
      last_strobe_edge = dsp_edge;
    end
  end

  // port rules seen at every cfg_clk edge
  logic ack_before;

  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1) begin
      acks++;
      if (ack_before === 1'b1)
        fail("cfg_ack high for two cycles");
    end else if (cfg_ack !== 1'b0 && rst_cfg_n && !cfg_reset)
      fail("cfg_ack unknown");
    if (cfg_ack === 1'b0 && cfg_rdata !== 32'd0 && !cfg_reset)
      fail($sformatf("cfg_rdata %h outside an acknowledge", cfg_rdata));
    ack_before = cfg_ack;
  end

  // no acknowledge while the clk_dsp domain is in reset or the release is low
  always @(posedge cfg_clk) begin
    automatic logic release_at_edge = dsp_release;
    automatic logic cfg_reset_at_edge = cfg_reset;
    #1;
    if (cfg_ack === 1'b1 && (dsp_reset !== 1'b0 || release_at_edge !== 1'b1))
      fail("acknowledge while the clk_dsp domain is in reset");
    if (cfg_ack === 1'b1 && cfg_reset_at_edge === 1'b1)
      fail("acknowledge during the cfg_clk reset");
  end

  // internal bus: an access holds its address for four cycles, and the
  // acknowledge level rises at the end of the fourth
  int bus_cycle = -1;
  logic [11:0] bus_addr;

  always @(posedge clk_dsp) begin
    automatic bit starting = u_bridge_dsp.busy === 1'b0 && ack_level === 1'b0
                             && u_bridge_dsp.request_seen === 1'b1 && dsp_reset === 1'b0;
    #1;
    if (dsp_reset === 1'b1)
      bus_cycle = -1;
    else if (starting) begin
      bus_cycle = 0;
      bus_addr = reg_addr;
    end else if (bus_cycle >= 0) begin
      bus_cycle++;
      if (reg_addr !== bus_addr)
        fail("reg_addr changed during an access");
      if (reg_write !== 1'b0)
        fail("reg_write high after the first cycle of an access");
      if (bus_cycle < 4 && ack_level !== 1'b0)
        fail("acknowledge level high before the fourth access cycle ended");
      if (bus_cycle == 4) begin
        if (ack_level !== 1'b1)
          fail("acknowledge level low after the fourth access cycle");
        bus_cycle = -1;
      end
    end
  end

  // the request level rises only with the release level high
  always @(posedge cfg_clk) begin
    automatic logic request_at_edge = request;
    automatic logic release_at_edge = dsp_release;
    #1;
    if (request === 1'b1 && request_at_edge === 1'b0 && release_at_edge !== 1'b1)
      fail("request taken while the release level is low");
  end

  // host
  int latency;

  task automatic drive(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
    #1000;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  task automatic wait_ack(output logic [31:0] rdata);
    latency = 0;
    do begin
      @(posedge cfg_clk);
      latency++;
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    accesses++;
  endtask

  task automatic idle_port();
    #1000;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    @(posedge cfg_clk);
    drive(1'b1, addr, wdata);
    wait_ack(rdata);
    if (rdata !== 32'd0)
      fail($sformatf("write to %h acknowledged with data %h", addr, rdata));
    idle_port();
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    @(posedge cfg_clk);
    drive(1'b0, addr, '0);
    wait_ack(rdata);
    idle_port();
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string where);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, addr, rdata, expected));
  endtask

  task automatic settle();
    repeat (12) @(posedge cfg_clk);
  endtask

  // clk_dsp reset pulse of a given length in cfg_clk cycles
  task automatic pulse_dsp_reset(input int cycles);
    rst_dsp_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #2345;
    rst_dsp_n = 1'b1;
  endtask

  task automatic test_back_to_back();
    logic [31:0] values [10];
    logic [11:0] addrs [10];
    logic [31:0] rdata;
    int ack_edges [20];
    int edge_count;
    for (int j = 0; j < 8; j++) begin
      addrs[j] = ADDR_FFE + 12'(j);
      values[j] = 32'($urandom_range(255));
    end
    addrs[8] = ADDR_DFE_TAP;
    values[8] = 32'($urandom_range(255));
    addrs[9] = ADDR_PARITY_INJECT;
    values[9] = 32'($urandom_range(3));
    strobes.delete();

    // a lone access: cfg_ack is seen at the sixth edge after cfg_req rises
    @(posedge cfg_clk);
    drive(1'b0, ADDR_ID, '0);
    wait_ack(rdata);
    if (latency != 6)
      fail($sformatf("lone access seen acknowledged after %0d edges, expected 6", latency));
    if (rdata !== 32'h5258_4430)
      fail($sformatf("ID reads %h", rdata));

    // writes then reads with cfg_req held high throughout
    edge_count = 0;
    for (int k = 0; k < 20; k++) begin
      drive(k < 10, addrs[k%10], values[k%10]);
      wait_ack(rdata);
      edge_count += latency;
      ack_edges[k] = edge_count;
      if (k >= 10 && rdata !== values[k%10])
        fail($sformatf("back-to-back read of %h gives %h, expected %h", addrs[k%10], rdata, values[k%10]));
      if (k < 10 && rdata !== 32'd0)
        fail("back-to-back write acknowledged with data");
      if (k > 0 && ack_edges[k] - ack_edges[k-1] != 7)
        fail($sformatf("acknowledges %0d cycles apart, expected 7", ack_edges[k] - ack_edges[k-1]));
    end
    idle_port();
    for (int k = 0; k < 10; k++)
      if (strobes[addrs[k]] != 1)
        fail($sformatf("write to %h strobed %0d times", addrs[k], strobes[addrs[k]]));
    if (strobes.size() != 10)
      fail($sformatf("%0d addresses strobed, expected 10", strobes.size()));
  endtask

  // rst_dsp_n falls at a swept time from 30 ns before to 50 ns after the
  // host raises a write of DFE_TAP
  task automatic test_dsp_reset_during_write(input int step);
    logic [31:0] rdata;
    logic [31:0] value;
    realtime start;
    realtime reset_rise;
    realtime ack_time;
    bit taken;
    value = 32'(1 + $urandom_range(254));
    settle();
    strobes.delete();
    @(posedge cfg_clk);
    start = $realtime;
    taken = 1'b0;
    reset_rise = 0;
    fork
      begin
        repeat (3) @(posedge cfg_clk);
        drive(1'b1, ADDR_DFE_TAP, value);
        wait_ack(rdata);
        ack_time = $realtime;
        idle_port();
      end
      begin
        #(step * 1700.0);
        pulse_dsp_reset(4 + step % 3);
      end
      begin
        @(posedge dsp_reset);
        reset_rise = $realtime;
        taken = request;
        strobes.delete();
      end
    join
    settle();
    if (reset_rise == 0)
      fail($sformatf("step %0d: the clk_dsp reset never rose", step));
    else if (ack_time - 10000.0 < reset_rise) begin
      // acknowledge loaded before the reset rose: performed before the
      // reset, which wiped it
      if (strobes.exists(ADDR_DFE_TAP))
        fail($sformatf("step %0d: acknowledged write strobed again after the reset", step));
      expect_reg(ADDR_DFE_TAP, 32'd0, $sformatf("step %0d, acknowledged before the reset", step));
    end else begin
      // performed once after the reset and only then acknowledged
      if (!strobes.exists(ADDR_DFE_TAP) || strobes[ADDR_DFE_TAP] != 1)
        fail($sformatf("step %0d: write strobed %0d times after the reset", step, strobes.exists(ADDR_DFE_TAP) ? strobes[ADDR_DFE_TAP] : 0));
      if (taken && last_strobe_edge != 1)
        fail($sformatf("step %0d: held request strobed at clk_dsp edge %0d after the reset, expected 1", step, last_strobe_edge - 1));
      expect_reg(ADDR_DFE_TAP, value, $sformatf("step %0d, acknowledged after the reset", step));
    end
    dsp_outcomes[(ack_time - 10000.0 < reset_rise) ? 0 : (taken ? 1 : 2)]++;
  endtask

  int dsp_outcomes [3];
  int cfg_outcomes [3];

  // rst_cfg_n falls at a swept time from 30 ns before to 50 ns after the
  // host raises a write of FFE_COEF[3], then a read is raised in the first
  // cycle after the reset ends
  task automatic test_cfg_reset_during_write(input int step);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    int count;
    int acks_start;
    int completed;
    bit host_done;
    settle();
    read_reg(ADDR_FFE + 12'd3, old_value);
    value = old_value ^ 32'h0000_00a5;
    strobes.delete();
    acks_start = acks;
    host_done = 1'b0;
    @(posedge cfg_clk);
    fork
      begin
        repeat (3) @(posedge cfg_clk);
        drive(1'b1, ADDR_FFE + 12'd3, value);
        wait_ack(rdata);
        host_done = 1'b1;
      end
      begin
        #(step * 1300.0 + 500.0);
        rst_cfg_n = 1'b0;
        wait (cfg_reset === 1'b1);
      end
    join_any
    disable fork;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #1000;
    rst_cfg_n = 1'b1;
    wait (cfg_reset === 1'b0);
    #1;
    completed = acks - acks_start;
    accesses += completed - int'(host_done);
    drive(1'b0, ADDR_FFE + 12'd3, '0);
    wait_ack(rdata);
    idle_port();
    count = strobes.exists(ADDR_FFE + 12'd3) ? strobes[ADDR_FFE + 12'd3] : 0;
    if (completed > 1 || count > 1 || (completed == 1 && count != 1))
      fail($sformatf("step %0d: write acknowledged %0d times and strobed %0d times", step, completed, count));
    if (rdata !== (count == 1 ? value : old_value))
      fail($sformatf("step %0d: read after the cfg_clk reset gives %h, expected %h", step, rdata, count == 1 ? value : old_value));
    expect_reg(ADDR_ID, 32'h5258_4430, $sformatf("step %0d, after the cfg_clk reset", step));
    cfg_outcomes[completed ? 2 : count]++;
  endtask

  // a request raised during a clk_dsp reset waits, then sees reset values
  task automatic test_request_during_dsp_reset();
    logic [31:0] rdata;
    settle();
    write_reg(ADDR_SLICER_LEVEL, 32'd17);
    @(posedge cfg_clk);
    rst_dsp_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    drive(1'b0, ADDR_SLICER_LEVEL, '0);
    repeat (4) @(posedge cfg_clk);
    #1234;
    rst_dsp_n = 1'b1;
    wait_ack(rdata);
    if (rdata !== 32'd64)
      fail($sformatf("read raised during the clk_dsp reset gives %h, expected 64", rdata));
    // a request raised in the cycle after the release level rises
    idle_port();
    @(posedge cfg_clk);
    rst_dsp_n = 1'b0;
    repeat (5) @(posedge cfg_clk);
    rst_dsp_n = 1'b1;
    @(posedge dsp_release);
    drive(1'b1, ADDR_SLICER_LEVEL, 32'd99);
    wait_ack(rdata);
    idle_port();
    expect_reg(ADDR_SLICER_LEVEL, 32'd99, "write raised as the clk_dsp reset ends");
  endtask

  // reset release timing of the clk_dsp domain
  task automatic test_release_timing();
    int edges_high;
    realtime t_edge;
    int dsp_edges;
    settle();
    @(posedge cfg_clk);
    #3000;
    rst_dsp_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #1;
    if (dsp_release !== 1'b0)
      fail("release level still high at the third cfg_clk edge after rst_dsp_n fell");
    repeat (3) @(posedge cfg_clk);
    #3000;
    rst_dsp_n = 1'b1;
    repeat (5) @(posedge cfg_clk);
    t_edge = $realtime;
    #1;
    if (dsp_release !== 1'b1)
      fail("release level low at the fifth edge that samples rst_dsp_n high");
    dsp_edges = 0;
    while (dsp_reset !== 1'b0) begin
      @(posedge clk_dsp);
      #1;
      dsp_edges++;
    end
    if (dsp_edges != 2)
      fail($sformatf("clk_dsp reset released by edge %0d after T, expected 2", dsp_edges));
  endtask

  initial begin
    bit break_check;
    break_check = $test$plusargs("break_check");
    $timeformat(-9, 3, " ns", 12);

    // power-up with both resets low
    repeat (6) @(posedge cfg_clk);
    #2000;
    rst_cfg_n = 1'b1;
    rst_dsp_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    expect_reg(ADDR_ID, break_check ? 32'h5258_4431 : 32'h5258_4430, "after power-up");
    expect_reg(ADDR_FFE + 12'd2, 32'd64, "after power-up");
    expect_reg(ADDR_SLICER_LEVEL, 32'd64, "after power-up");

    $display("%t: back-to-back", $time);
    test_back_to_back();
    $display("%t: release timing", $time);
    test_release_timing();
    $display("%t: clk_dsp reset sweep", $time);
    for (int step = 0; step < 48; step++)
      test_dsp_reset_during_write(step);
    $display("%t: cfg_clk reset sweep", $time);
    for (int step = 0; step < 60; step++)
      test_cfg_reset_during_write(step);
    test_request_during_dsp_reset();

    settle();
    $display("clk_dsp reset outcomes: %0d acknowledged before, %0d held through, %0d raised during",
             dsp_outcomes[0], dsp_outcomes[1], dsp_outcomes[2]);
    $display("cfg_clk reset outcomes: %0d writes lost, %0d performed unacknowledged, %0d acknowledged first",
             cfg_outcomes[0], cfg_outcomes[1], cfg_outcomes[2]);
    if (dsp_outcomes[0] == 0 || dsp_outcomes[1] == 0 || dsp_outcomes[2] == 0 || cfg_outcomes[0] == 0 || cfg_outcomes[1] == 0 || cfg_outcomes[2] == 0)
      fail("the reset sweeps missed an outcome");
    if (acks != accesses)
      fail($sformatf("%0d acknowledges for %0d accesses", acks, accesses));
    if (errors != 0)
      $error("FAIL bridge: %0d errors in %0d accesses", errors, accesses);
    else
      $display("PASS bridge: %0d accesses", accesses);
    $finish;
  end

  initial begin
    #20ms;
    $error("FAIL bridge: time-out");
    $finish;
  end

endmodule
