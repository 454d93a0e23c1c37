`timescale 1ps / 1ps

module equalizer_tb;

  localparam int CYCLES = 6000;
  localparam int WINDOW = 0;
  localparam int WINDOW_CYCLES = 1 << (8 + WINDOW);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [39:0] residual = '0;
  logic        residual_valid = 1'b0;
  logic        adapt_enable = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_write = 1'b0;

  logic [39:0] equalized;
  logic        equalized_valid;
  logic [7:0]  error_magnitude;
  logic        error_valid;
  logic        err_negative;
  logic        update_enable;
  logic [7:0]  decision;
  logic        decision_valid;
  logic [31:0] ffe_rdata;
  logic [31:0] dfe_rdata;
  logic [31:0] monitor_rdata;

  rxdsp_ffe u_ffe (
    .clk             (clk),
    .rst             (rst),
    .residual        (residual),
    .residual_valid  (residual_valid),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (ffe_rdata)
  );

  rxdsp_dfe u_dfe (
    .clk             (clk),
    .rst             (rst),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .adapt_enable    (adapt_enable),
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

  rxdsp_mse_monitor u_monitor (
    .clk             (clk),
    .rst             (rst),
    .error_magnitude (error_magnitude),
    .error_valid     (error_valid),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (monitor_rdata)
  );

  always #355 clk = !clk;

  // stimulus and settings, indexed by edge
  int        r [0:4*CYCLES+3];
  bit        valid [0:CYCLES];
  bit        adapt [0:CYCLES];
  int        coef [0:CYCLES+8][8];
  int        tap [0:CYCLES+8];
  int        level [0:CYCLES+8];
  int        errors = 0;
  int        ties = 0;
  int        saturated = 0;
  int        checks = 0;
  bit        break_reference;

  function automatic int lev(input bit [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int floor_div64(input int v);
    return v >>> 6;
  endfunction

  function automatic int sat(input int v, input int bits);
    int hi = (1 << (bits - 1)) - 1;
    int lo = -(1 << (bits - 1));
    return v > hi ? hi : (v < lo ? lo : v);
  endfunction

  function automatic bit [1:0] slice(input int z, input int a);
    if (z < -2 * a)
      return 2'b00;
    if (z < 0)
      return 2'b01;
    if (z < 2 * a)
      return 2'b11;
    return 2'b10;
  endfunction

  // reference of the specification's formulas
  int       y [-2:4*CYCLES+1];
  bit [1:0] d [-1:4*CYCLES+1];
  int       e [0:CYCLES];
  int       emag [0:CYCLES];

  function automatic int res(input int i);
    return i < 0 ? 0 : r[i];
  endfunction

  task automatic build_reference();
    for (int n = 0; n < CYCLES; n++) begin
      for (int q = 0; q < 4; q++) begin
        int i = 4 * n - 2 + q;
        int total = 0;
        for (int j = 0; j < 8; j++)
          total += coef[n+1][j] * res(i + 2 - j);
        y[i] = sat(floor_div64(total), 10);
        if (y[i] == 511 || y[i] == -512)
          saturated++;
      end
    end
    d[-1] = 2'b00;
    for (int i = 0; i < 4 * CYCLES - 2; i++) begin
      int n = (i + 2) / 4;
      int z = y[i] - tap[n+1] * lev(d[i-1]);
      d[i] = slice(z, level[n+1]);
      if (z == -2 * level[n+1] || z == 0 || z == 2 * level[n+1])
        ties++;
    end
    for (int n = 0; n < CYCLES - 1; n++) begin
      int z = y[4*n] - tap[n+1] * lev(d[4*n-1]);
      e[n] = z - level[n+1] * lev(d[4*n]);
      emag[n] = e[n] < 0 ? -e[n] : e[n];
      if (emag[n] > 255)
        emag[n] = 255;
      if (break_reference)
        emag[n] = emag[n] ^ 1;
    end
  endtask

  // residual words shaped like a PAM4 line through a short channel, with
  // stretches of full-range values and of exact slicer thresholds
  function automatic int draw_residual(input int i, input int mode);
    int levels [4] = '{-192, -64, 64, 192};
    case (mode)
      0: return $urandom_range(1023) - 512;
      1: return levels[$urandom_range(3)] + $urandom_range(40) - 20;
      default: begin
        automatic int pick = $urandom_range(5);
        automatic int a2 = 2 * level[i/4];
        automatic int h = tap[i/4];
        automatic int choices [6] = '{-a2 + h, a2 - h, h, -h, 3 * h, a2 + 3 * h};
        return sat(choices[pick], 10);
      end
    endcase
  endfunction

  initial begin
    int mode;
    int first_tap;
    break_reference = $test$plusargs("break_reference");

    // settings history: writes happen at chosen edges
    for (int t = 0; t <= CYCLES + 8; t++) begin
      for (int j = 0; j < 8; j++)
        coef[t][j] = (j == 2) ? 64 : 0;
      tap[t] = 0;
      level[t] = 64;
    end
    // a tap from edge 1 on makes the forced decision before position 0 count
    first_tap = 40 + $urandom_range(40);
    for (int u = 1; u <= CYCLES + 8; u++)
      tap[u] = first_tap;
    for (int t = 20; t < CYCLES; t += 97 + $urandom_range(60)) begin
      automatic int which = $urandom_range(9);
      automatic int value = $urandom_range(255);
      for (int u = t; u <= CYCLES + 8; u++) begin
        if (which < 8)
          coef[u][which] = value >= 128 ? value - 256 : value;
        else if (which == 8)
          tap[u] = value >= 128 ? value - 256 : value;
        else
          level[u] = value;
      end
    end

    // the first stretch keeps the reset settings so that thresholds are hit
    mode = 2;
    for (int i = 0; i < 4 * CYCLES + 4; i++) begin
      if (i % 400 == 0 && i >= 400)
        mode = $urandom_range(2);
      r[i] = draw_residual(i, mode);
    end
    for (int n = 0; n <= CYCLES; n++) begin
      valid[n] = $urandom_range(9) != 0;
      adapt[n] = $urandom_range(19) != 0;
    end
    build_reference();
  end

  // drive and check, edge k is the k-th edge with the reset released
  int edge_index = -1;

  initial begin
    repeat (4) @(posedge clk);
    #100 rst = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      edge_index <= edge_index + 1;
    end
  end

  always @(posedge clk) begin
    #10;
    if (!rst) begin
      automatic int k = edge_index;

      // residual register holds word k-1 after edge k
      if (k >= 1 && k - 1 < CYCLES) begin
        for (int p = 0; p < 4; p++)
          residual[10*p +: 10] = 10'(r[4*(k-1)+p]);
        residual_valid = valid[k-1];
      end else begin
        residual = '0;
        residual_valid = 1'b0;
      end
      // adapt_enable after edge k serves cycle k-4
      adapt_enable = (k >= 4 && k - 4 < CYCLES) ? adapt[k-4] : 1'b0;

      // a setting changed at edge t is written by a strobe sampled at t
      reg_write = 1'b0;
      if (k + 1 <= CYCLES) begin
        for (int j = 0; j < 8; j++)
          if (coef[k+1][j] != coef[k][j]) begin
            reg_addr = 12'h300 + 12'(j);
            reg_wdata = 32'(coef[k+1][j]);
            reg_write = 1'b1;
          end
        if (tap[k+1] != tap[k]) begin
          reg_addr = 12'h308;
          reg_wdata = 32'(tap[k+1]);
          reg_write = 1'b1;
        end
        if (level[k+1] != level[k]) begin
          reg_addr = 12'h309;
          reg_wdata = 32'(level[k+1]);
          reg_write = 1'b1;
        end
      end
      if (!reg_write)
        reg_addr = 12'h341;
    end
  end

  // outputs as they stand after edge k
  always @(posedge clk) begin
    #20;
    if (!rst && edge_index >= 0 && edge_index < CYCLES - 8) begin
      automatic int k = edge_index;
      checks++;

      if (k >= 3) begin
        for (int q = 0; q < 4; q++)
          if ($signed(equalized[10*q +: 10]) != y[4*(k-3)-2+q] && 4*(k-3)-2+q >= 0) begin
            errors++;
            if (errors < 10)
              $display("edge %0d: y[%0d] is %0d, expected %0d", k, 4*(k-3)-2+q, $signed(equalized[10*q +: 10]), y[4*(k-3)-2+q]);
          end
      end

      if (k >= 5) begin
        automatic int n = k - 5;
        if (error_magnitude != 8'(emag[n]) || error_valid != valid[n]) begin
          errors++;
          if (errors < 10)
            $display("edge %0d: emag[%0d] is %0d valid %b, expected %0d valid %b", k, 4*n, error_magnitude, error_valid, emag[n], valid[n]);
        end
      end

      if (k >= 6) begin
        automatic int n = k - 6;
        automatic logic [7:0] expected = {d[4*n+3], d[4*n+2], d[4*n+1], d[4*n]};
        if (err_negative != (e[n] < 0) || update_enable != (valid[n] && adapt[n])) begin
          errors++;
          if (errors < 10)
            $display("edge %0d: cycle %0d sign %b enable %b, expected %b %b", k, n, err_negative, update_enable, e[n] < 0, valid[n] && adapt[n]);
        end
        if (decision != expected || !decision_valid) begin
          errors++;
          if (errors < 10)
            $display("edge %0d: decisions %h valid %b, expected %h", k, decision, decision_valid, expected);
        end
      end else if (decision_valid) begin
        errors++;
        $display("edge %0d: decision_valid before edge 6", k);
      end

      // monitor totals of window w are in place from edge (w+1)W+5
      if (k >= WINDOW_CYCLES + 5 && (k - 5) % WINDOW_CYCLES == 0) begin
        automatic int first = k - 5 - WINDOW_CYCLES;
        automatic longint sum = 0;
        automatic int count = 0;
        for (int n = first; n < first + WINDOW_CYCLES; n++)
          if (valid[n]) begin
            sum += emag[n];
            count++;
          end
        if (u_monitor.mon_sum != 31'(sum) || u_monitor.mon_count != 24'(count)) begin
          errors++;
          $display("edge %0d: monitor %0d/%0d, expected %0d/%0d", k, u_monitor.mon_sum, u_monitor.mon_count, sum, count);
        end
      end
    end
  end

  // MON_SUM as read through the bus matches the register a cycle later
  always @(posedge clk) begin
    if (!rst && edge_index > 2 && !reg_write && reg_addr == 12'h341 && $past(reg_addr) == 12'h341 && monitor_rdata != {1'b0, $past(u_monitor.mon_sum)}) begin
      errors++;
      $display("MON_SUM read %0d, register %0d", monitor_rdata, $past(u_monitor.mon_sum));
    end
  end

  initial begin
    wait (edge_index == CYCLES - 8);
    #1000;
    if (checks < CYCLES - 20)
      $error("only %0d cycles checked", checks);
    if (ties < 30 || saturated < 100)
      $error("stimulus too weak: %0d slicer ties, %0d saturated outputs", ties, saturated);
    if (errors != 0)
      $error("FAIL equalizer: %0d mismatches in %0d cycles", errors, checks);
    else
      $display("PASS equalizer: %0d cycles, %0d slicer ties, %0d saturated outputs", checks, ties, saturated);
    $finish;
  end

endmodule
