`timescale 1ns / 1ps

module tb_window;

  localparam int GROUPS = 6;
  localparam int D_MIN = 78;
  localparam int D_MAX = 1305;
  localparam int SPACING = (D_MAX - D_MIN) / 11;
  localparam int MAX_CYCLES = 20000;

  // one window on each stage of the write bus (windows 0, 5, 7 and 11)
  localparam int WINDOW [4] = '{0, 5, 7, 11};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // transmit history and adaptation control
  logic [7:0]          tx_sym = '0;
  logic                parity_invert = 1'b0;
  logic                err_negative = 1'b0;
  logic                update_enable = 1'b0;
  logic [8*GROUPS-1:0] symbol_line;
  logic [2:0]          slot;
  logic [5:0]          word;
  logic [3:0]          history_write;
  logic [3:0]          history_odd;
  logic [3:0]          history_write_next;
  logic [3:0]          history_odd_next;
  logic [4*5-1:0]      history_addr;
  logic [4*46-1:0]     history_data;
  logic                windows_ready;
  logic                read_ready;
  logic [2:0]          cycle_count;
  logic                error_negative;
  logic [7:0]          dense_update;
  logic [3:0]          window_update;
  logic [23:0]         dense_positive;

  rxdsp_tx_history #(
    .GROUPS (GROUPS)
  ) u_history (
    .clk                (clk),
    .rst                (rst),
    .tx_sym             (tx_sym),
    .parity_invert      (parity_invert),
    .symbol_line        (symbol_line),
    .slot               (slot),
    .word               (word),
    .history_write      (history_write),
    .history_odd        (history_odd),
    .history_write_next (history_write_next),
    .history_odd_next   (history_odd_next),
    .history_addr       (history_addr),
    .history_data       (history_data),
    .windows_ready      (windows_ready),
    .read_ready         (read_ready)
  );

  rxdsp_echo_adapt #(
    .DENSE_TAPS (24),
    .GROUPS     (GROUPS)
  ) u_adapt (
    .clk            (clk),
    .rst            (rst),
    .symbol_line    (symbol_line),
    .err_negative   (err_negative),
    .update_enable  (update_enable),
    .cycle_count    (cycle_count),
    .error_negative (error_negative),
    .dense_update   (dense_update),
    .window_update  (window_update),
    .dense_positive (dense_positive)
  );

  // window registers, loaded as the canceller loads them
  logic [10:0] delay [4];
  logic [3:0]  delay_loaded = '0;
  logic [3:0]  window_enable = '1;
  logic [2:0]  step_exponent = 3'd5;
  logic [3:0]  window_write = '0;
  logic [1:0]  bus_tap = '0;
  logic [17:0] bus_data = '0;

  // outputs and probes by pair
  logic [63:0] sum_gated [4];
  logic [63:0] sum_free [4];
  logic [17:0] read_gated [4];
  logic [17:0] read_free [4];
  logic [3:0]  parity_gated;
  logic [3:0]  parity_free;
  logic [4:0]  even_addr [4];
  logic [4:0]  odd_addr [4];
  logic [10:0] lag [4];
  logic [1:0]  read_clock [4];
  logic [1:0]  write_clock [4];
  logic [1:0]  write_port [4];
  logic [3:0]  free_clock [4];

  for (genvar g = 0; g < 4; g++) begin : g_pair
    rxdsp_echo_window dut (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .history_write      (history_write[g]),
      .history_odd        (history_odd[g]),
      .history_write_next (history_write_next[g]),
      .history_odd_next   (history_odd_next[g]),
      .history_addr       (history_addr[5*g +: 5]),
      .history_data       (history_data[46*g +: 46]),
      .slot               (slot),
      .word               (word),
      .read_ready         (read_ready),
      .delay              (delay[g]),
      .delay_loaded       (delay_loaded[g]),
      .enable             (window_enable[g]),
      .cycle_count        (cycle_count),
      .tap_update         (window_update),
      .error_negative     (error_negative),
      .step_exponent      (step_exponent),
      .write              (window_write[g]),
      .write_tap          (bus_tap),
      .write_data         (bus_data),
      .read_tap           (bus_tap),
      .read_data          (read_gated[g]),
      .partial_sum        (sum_gated[g]),
      .parity_error       (parity_gated[g])
    );

    rxdsp_echo_window reference (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .history_write      (history_write[g]),
      .history_odd        (history_odd[g]),
      .history_write_next (history_write_next[g]),
      .history_odd_next   (history_odd_next[g]),
      .history_addr       (history_addr[5*g +: 5]),
      .history_data       (history_data[46*g +: 46]),
      .slot               (slot),
      .word               (word),
      .read_ready         (read_ready),
      .delay              (delay[g]),
      .delay_loaded       (delay_loaded[g]),
      .enable             (window_enable[g]),
      .cycle_count        (cycle_count),
      .tap_update         (window_update),
      .error_negative     (error_negative),
      .step_exponent      (step_exponent),
      .write              (window_write[g]),
      .write_tap          (bus_tap),
      .write_data         (bus_data),
      .read_tap           (bus_tap),
      .read_data          (read_free[g]),
      .partial_sum        (sum_free[g]),
      .parity_error       (parity_free[g])
    );

    // The reference macros take clk itself on both ports, as the files were
    // built before the gates, so the reference is the ungated design whatever
    // the gate logic does. Raising the reference's scan_en instead would also
    // open the accumulator gates and let every tap move on every edge.
    initial begin
      force reference.u_even.u_macro.rclk = clk;
      force reference.u_even.u_macro.wclk = clk;
      force reference.u_odd.u_macro.rclk = clk;
      force reference.u_odd.u_macro.wclk = clk;
    end

    assign even_addr[g] = dut.u_even.u_macro.raddr_in;
    assign odd_addr[g] = dut.u_odd.u_macro.raddr_in;
    assign lag[g] = {dut.lag_words_held, dut.lag_symbols};
    assign read_clock[g] = {dut.u_odd.u_macro.rclk, dut.u_even.u_macro.rclk};
    assign write_clock[g] = {dut.u_odd.u_macro.wclk, dut.u_even.u_macro.wclk};
    assign write_port[g] = {dut.u_odd.u_macro.wen_in, dut.u_even.u_macro.wen_in};
    assign free_clock[g] = {reference.u_odd.u_macro.rclk, reference.u_odd.u_macro.wclk,
                            reference.u_even.u_macro.rclk, reference.u_even.u_macro.wclk};
  end

  // random traffic
  always @(posedge clk) begin
    tx_sym <= 8'($urandom);
    err_negative <= 1'($urandom);
    update_enable <= $urandom_range(7) != 0;
    parity_invert <= $urandom_range(79) == 0;
    bus_tap <= 2'($urandom);
    bus_data <= 18'($urandom);
    for (int g = 0; g < 4; g++)
      window_write[g] <= !rst && $urandom_range(15) == 0;
    if (rst) begin
      window_enable <= '1;
      step_exponent <= 3'd5;
    end else begin
      for (int g = 0; g < 4; g++)
        if (window_enable[g] ? $urandom_range(999) == 0 : $urandom_range(49) == 0)
          window_enable[g] <= ~window_enable[g];
      if ($urandom_range(499) == 0)
        step_exponent <= 3'($urandom);
    end
  end

  // scenario
  int seed = 1;
  int beyond = 0;
  int damage = -1;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The scenario drives its inputs at the falling edge, to keep clear of
  // the order in which processes resume at the rising edge.
  task automatic load_delays(input int values [4]);
    @(negedge clk);
    for (int g = 0; g < 4; g++) begin
      delay[g] = 11'(values[g]);
      delay_loaded[g] = 1'b1;
    end
    @(negedge clk);
    delay_loaded = '0;
  endtask

  // a slot of 0 to 4 holds the reset back until the history is in that slot
  task automatic reset_windows(input int cycles, input int slot_wanted = -1);
    do
      @(negedge clk);
    while (slot_wanted >= 0 && slot != 3'(slot_wanted));
    rst = 1'b1;
    for (int g = 0; g < 4; g++)
      delay[g] = 11'(D_MIN + WINDOW[g] * SPACING);
    delay_loaded = '0;
    run(cycles);
    @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("beyond=%d", beyond));
    void'($value$plusargs("damage=%d", damage));
    void'($urandom(seed));

    reset_windows(8);
    run(1100);

    if (beyond != 0) begin
      // a delay past the last one whose held read words are never rewritten
      load_delays('{beyond, beyond, beyond, beyond});
      run(800);
      finish_run();
    end

    // both ends of the range
    load_delays('{D_MAX, D_MAX, D_MAX, D_MAX});
    run(1000);
    load_delays('{D_MIN, D_MIN, D_MIN, D_MIN});
    run(900);

    // steps of one and a few symbols, which tend to keep the read address
    load_delays('{700, 700, 700, 700});
    run(400);
    load_delays('{701, 702, 701, 704});
    run(400);
    load_delays('{697, 690, 700, 699});
    run(400);
    load_delays('{D_MAX, D_MAX - 1, D_MIN + 1, D_MIN});
    run(400);
    load_delays('{D_MAX - 3, D_MAX, D_MIN, D_MIN + 2});
    run(400);

    // Jumps of 40 * 2^k symbols move each read address by 2^k, which flips
    // one address bit when no carry runs. The read gate must still open.
    for (int k = 0; k < 5; k++) begin
      repeat (5) begin
        load_delays('{600, 620, 640, 660});
        run($urandom_range(70, 25));
        load_delays('{600 + 40 * 2**k, 620 + 40 * 2**k, 640 + 40 * 2**k, 660 + 40 * 2**k});
        run($urandom_range(70, 25));
      end
    end

    // one window at a time
    repeat (16) begin
      int values [4];
      for (int g = 0; g < 4; g++)
        values[g] = delay[g];
      values[$urandom_range(3)] = $urandom_range(D_MAX, D_MIN);
      load_delays(values);
      run($urandom_range(200, 60));
    end

    // shift mode opens every file clock
    @(negedge clk);
    scan_en = 1'b1;
    run(24);
    @(negedge clk);
    scan_en = 1'b0;

    // Resets in traffic, one in each slot. Slot 4 is the cycle before a
    // write, whose gate enable the reset must cancel.
    for (int phase = 0; phase < 5; phase++) begin
      reset_windows(3, phase);
      run(40);
    end

    // a change before the windows are ready, both ends after
    run(110);
    load_delays('{1000, 300, 1100, 400});
    run(700);
    load_delays('{D_MAX, D_MIN, D_MAX, D_MIN});
    run(900);
    finish_run();
  end

  initial begin
    #(MAX_CYCLES * 1.0);
    $display("FAIL: time-out after %0d cycles", cycle);
    $fatal(1);
  end

  // comparison with the free-running reference
  int mismatches = 0;
  int compared = 0;
  int active = 0;
  int parity_pulses = 0;
  int reads = 0;

  task automatic mismatch(input string what, input int pair, input logic [63:0] got, input logic [63:0] want);
    mismatches++;
    if (mismatches <= 20)
      $display("cycle %0d window %0d: %s is %h, free-running %h", cycle, WINDOW[pair], what, got, want);
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      compared++;
      for (int g = 0; g < 4; g++) begin
        logic [63:0] want;
        want = sum_free[g];
        if (cycle == damage && g == 0)
          want[0] = ~want[0];
        if (sum_gated[g] !== want)
          mismatch("partial_sum", g, sum_gated[g], want);
        if (read_gated[g] !== read_free[g])
          mismatch("read_data", g, 64'(read_gated[g]), 64'(read_free[g]));
        if (parity_gated[g] !== parity_free[g])
          mismatch("parity_error", g, 64'(parity_gated[g]), 64'(parity_free[g]));
      end
      active += sum_gated[0] != '0 || sum_gated[1] != '0 || sum_gated[2] != '0 || sum_gated[3] != '0;
      parity_pulses += parity_gated != '0;
      reads += read_gated[0] != '0 || read_gated[1] != '0 || read_gated[2] != '0 || read_gated[3] != '0;
    end
  end

  // file clocks: a read clock pulse only after the address moved and a write
  // clock pulse only for a write, both in every cycle of shift mode
  logic [4:0] even_before [4];
  logic [4:0] even_earlier [4];
  logic [4:0] odd_before [4];
  logic [4:0] odd_earlier [4];
  logic [1:0] write_before [4];
  int         clock_errors = 0;
  int         held = 0;
  int         read_pulses = 0;
  int         write_pulses = 0;

  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      even_before[g] <= even_addr[g];
      even_earlier[g] <= even_before[g];
      odd_before[g] <= odd_addr[g];
      odd_earlier[g] <= odd_before[g];
      write_before[g] <= write_port[g];
    end
  end

  always @(posedge clk) begin
    #0.25;
    if (cycle > 4) begin
      for (int g = 0; g < 4; g++) begin
        logic [1:0] read_open;
        logic [1:0] write_open;
        read_open = {odd_before[g] != odd_earlier[g], even_before[g] != even_earlier[g]};
        write_open = write_before[g];
        if (scan_en) begin
          read_open = 2'b11;
          write_open = 2'b11;
        end
        if (read_clock[g] !== read_open || write_clock[g] !== write_open || free_clock[g] !== 4'b1111) begin
          clock_errors++;
          if (clock_errors <= 20)
            $display("cycle %0d window %0d: file clocks read %b write %b, expected read %b write %b, reference %b",
                     cycle, WINDOW[g], read_clock[g], write_clock[g], read_open, write_open, free_clock[g]);
        end
        held += 2 - $countones(read_clock[g]);
        read_pulses += $countones(read_clock[g]);
        write_pulses += $countones(write_clock[g]);
      end
    end
  end

  // delay changes, and those that keep both held read addresses
  logic [10:0] lag_before [4];
  logic [3:0]  pending = '0;
  logic [4:0]  even_at_change [4];
  logic [4:0]  odd_at_change [4];
  int          changes = 0;
  int          kept = 0;
  int          wraps [4] = '{0, 0, 0, 0};
  logic [19:0] one_bit_moves = '0;

  // one-bit address moves by file, bit and new value
  function automatic void note_move(input int file, input logic [4:0] old_address, input logic [4:0] new_address);
    for (int k = 0; k < 5; k++)
      if ((old_address ^ new_address) == 5'(1 << k))
        one_bit_moves[10 * file + 2 * k + int'(new_address[k])] = 1'b1;
  endfunction

  always @(posedge clk) begin
    #0.2;
    for (int g = 0; g < 4; g++) begin
      if (pending[g]) begin
        pending[g] = 1'b0;
        kept += read_ready && even_addr[g] == even_at_change[g] && odd_addr[g] == odd_at_change[g];
      end
      if (!rst && lag[g] != lag_before[g]) begin
        changes += read_ready;
        pending[g] = 1'b1;
        even_at_change[g] = even_addr[g];
        odd_at_change[g] = odd_addr[g];
      end
      if (!rst && read_ready && even_before[g] == 5'd31 && even_addr[g] == 5'd0)
        wraps[g]++;
      if (!rst && read_ready) begin
        note_move(0, even_before[g], even_addr[g]);
        note_move(1, odd_before[g], odd_addr[g]);
      end
      lag_before[g] = lag[g];
    end
  end

  task automatic finish_run();
    int   fewest_wraps;
    logic failed;
    fewest_wraps = wraps[0];
    for (int g = 1; g < 4; g++)
      if (wraps[g] < fewest_wraps)
        fewest_wraps = wraps[g];
    $display("%0d cycles compared, %0d with a partial sum, %0d with register read data, %0d parity pulses",
             compared, active, reads, parity_pulses);
    $display("%0d delay changes while ready, %0d kept both read addresses, at least %0d wraps of each read address",
             changes, kept, fewest_wraps);
    $display("%0d of 20 one-bit read address moves (file, bit, new value), map %b", $countones(one_bit_moves), one_bit_moves);
    $display("file clocks: %0d read pulses, %0d held reads, %0d write pulses, %0d errors",
             read_pulses, held, write_pulses, clock_errors);
    $display("%0d mismatches", mismatches);
    failed = 1'b0;
    if (mismatches != 0) begin
      $display("FAIL: gated and free-running windows differ");
      failed = 1'b1;
    end
    if (clock_errors != 0) begin
      $display("FAIL: file clocks out of step with reads and writes");
      failed = 1'b1;
    end
    if (beyond == 0 && (active < 1000 || reads < 1000 || parity_pulses == 0 || kept == 0 || fewest_wraps < 8
                        || one_bit_moves != '1)) begin
      $display("FAIL: coverage short");
      failed = 1'b1;
    end
    if (failed)
      $fatal(1);
    $display("PASS: gated windows match free-running ones");
    $finish;
  endtask

endmodule
