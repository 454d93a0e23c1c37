`timescale 1ns / 1ps

module tb_buffer_gates;

  localparam int CYCLES = 4000;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        read_enable = 1'b0;
  logic [5:0]  read_address = '0;
  logic        write_enable = 1'b0;
  logic [5:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_gated;
  logic [63:0] read_free;

  always #0.5 clk = ~clk;

  rxdsp_rf64x64 dut (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_gated),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // the macro on free-running clocks, as the buffer was built before the gates
  fakeregfile_64x64 reference (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_free),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  int seed = 1;
  int cycle = 0;
  int mismatches = 0;
  int clock_errors = 0;
  int reads = 0;
  int same_address = 0;

  // reads and writes at random, often to the address being read
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_enable <= $urandom_range(2) == 0;
    read_address <= $urandom_range(3) == 0 ? write_address : 6'($urandom);
    write_enable <= $urandom_range(1) == 0;
    write_address <= $urandom_range(3) == 0 ? read_address : 6'($urandom);
    write_data <= {$urandom, $urandom};
    scan_en <= cycle >= 2000 && cycle < 2040;
  end

  logic read_before = 1'b0;
  logic write_before = 1'b0;
  logic scan_before = 1'b0;

  always @(posedge clk) begin
    read_before <= read_enable;
    write_before <= write_enable;
    scan_before <= scan_en;
  end

  always @(posedge clk) begin
    #0.25;
    if (cycle > 2 && (dut.u_macro.rclk !== (read_before | scan_before)
                      || dut.u_macro.wclk !== (write_before | scan_before))) begin
      clock_errors++;
      if (clock_errors <= 10)
        $display("cycle %0d: buffer clocks read %b write %b, enables read %b write %b scan %b",
                 cycle, dut.u_macro.rclk, dut.u_macro.wclk, read_before, write_before, scan_before);
    end
  end

  always @(negedge clk) begin
    if (cycle > 2) begin
      reads += read_enable;
      same_address += read_enable && write_enable && read_address == write_address;
      if (read_gated !== read_free) begin
        mismatches++;
        if (mismatches <= 10)
          $display("cycle %0d: buffer read data %h, free-running %h", cycle, read_gated, read_free);
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (CYCLES) @(posedge clk);
    $display("buffer: %0d cycles, %0d reads, %0d with a write to the same address, %0d mismatches, %0d clock errors",
             CYCLES, reads, same_address, mismatches, clock_errors);
    if (mismatches != 0 || clock_errors != 0 || same_address == 0)
      $fatal(1, "FAIL: gated codeword buffer");
    $display("PASS: gated codeword buffer matches the free-running one");
    $finish;
  end

endmodule
