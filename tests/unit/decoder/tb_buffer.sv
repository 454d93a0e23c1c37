`timescale 1ns / 1ps

module tb_buffer;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [5:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [5:0]  write_address = '0;
  logic [63:0] write_data = '0;

  int errors = 0;

  always #0.3555 clk = ~clk;

  rxdsp_rf64x64 dut (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  function automatic logic [63:0] pattern(input int address, input int round);
    return {32'(address * 2654435761 + round), 32'(~(address * 40503) ^ round)};
  endfunction

  task automatic write_word(input int address, input logic [63:0] data);
    @(negedge clk);
    write_enable <= 1'b1;
    write_address <= 6'(address);
    write_data <= data;
    @(negedge clk);
    write_enable <= 1'b0;
  endtask

  task automatic read_word(input int address);
    @(negedge clk);
    read_enable <= 1'b1;
    read_address <= 6'(address);
    @(negedge clk);
    read_enable <= 1'b0;
  endtask

  task automatic expect_data(input logic [63:0] want, input string what);
    if (read_data !== want) begin
      $display("%s: read data %016x, want %016x", what, read_data, want);
      errors++;
    end
  endtask

  initial begin
    for (int a = 0; a < 64; a++)
      write_word(a, pattern(a, 0));
    for (int a = 0; a < 64; a++) begin
      read_word(a);
      expect_data(pattern(a, 0), $sformatf("word %0d", a));
    end

    // The read-out issues a read every sixth cycle, and the shared address moves for the other
    // buffers in between. The word read last must stay on read_data until the next read.
    read_word(17);
    @(negedge clk);
    read_address <= 6'd40;
    repeat (3) @(negedge clk);
    expect_data(pattern(17, 0), "read data after the address moved without a read");
    write_word(17, pattern(17, 1));
    write_word(40, pattern(40, 1));
    repeat (3) @(negedge clk);
    expect_data(pattern(17, 0), "read data after its word was rewritten without a read");
    read_word(40);
    expect_data(pattern(40, 1), "word 40 rewritten");

    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #2000;
    $fatal(1, "time-out");
  end

endmodule
