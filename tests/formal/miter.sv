// Miters of the mutant proofs: the unit from the design's RTL and the same
// unit from a mutated copy (module names prefixed mutant_), with the same
// inputs, from a start of zeros. Every output of the unit must be equal in
// every cycle, and each file access must come with the same pins. With
// FUNCTION_MODE defined, scan_en stays low, as the function mode's case
// analysis holds it.

module formal_history_miter (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [7:0] tx_sym,
  input  logic       parity_invert,
  input  logic [4:0] read_addr_next [8]
);

  logic [3:0]  access [2][8];
  logic        write_enable [2][8];
  logic [4:0]  write_addr [2][8];
  logic [45:0] write_data [2][8];
  logic [4:0]  read_addr [2][8];
  logic [199:0] symbol_line [2];
  logic [2:0]  slot [2];
  logic [5:0]  word [2];
  logic [3:0]  history_write [2];
  logic [3:0]  history_odd [2];
  logic [19:0] history_addr [2];
  logic [183:0] history_data [2];
  logic        windows_ready [2];
  logic        read_ready [2];

  formal_history_unit u_design (
    .clk (clk), .rst (rst), .scan_en (scan_en), .tx_sym (tx_sym),
    .parity_invert (parity_invert), .read_addr_next (read_addr_next),
    .access (access[0]), .write_enable (write_enable[0]), .write_addr (write_addr[0]),
    .write_data (write_data[0]), .read_addr (read_addr[0]),
    .symbol_line (symbol_line[0]), .slot (slot[0]), .word (word[0]),
    .history_write (history_write[0]), .history_odd (history_odd[0]),
    .history_addr (history_addr[0]), .history_data (history_data[0]),
    .windows_ready (windows_ready[0]), .read_ready (read_ready[0])
  );

  mutant_formal_history_unit u_mutant (
    .clk (clk), .rst (rst), .scan_en (scan_en), .tx_sym (tx_sym),
    .parity_invert (parity_invert), .read_addr_next (read_addr_next),
    .access (access[1]), .write_enable (write_enable[1]), .write_addr (write_addr[1]),
    .write_data (write_data[1]), .read_addr (read_addr[1]),
    .symbol_line (symbol_line[1]), .slot (slot[1]), .word (word[1]),
    .history_write (history_write[1]), .history_odd (history_odd[1]),
    .history_addr (history_addr[1]), .history_data (history_data[1]),
    .windows_ready (windows_ready[1]), .read_ready (read_ready[1])
  );

  always_comb begin
`ifdef FUNCTION_MODE
    assume (!scan_en);
`endif
    // the history's outputs that the rest of the echo canceller reads
    assert (symbol_line[0] == symbol_line[1]);
    assert (slot[0] == slot[1]);
    assert (word[0] == word[1]);
    assert (history_write[0] == history_write[1]);
    assert (history_odd[0] == history_odd[1]);
    assert (history_addr[0] == history_addr[1]);
    assert (history_data[0] == history_data[1]);
    assert (windows_ready[0] == windows_ready[1]);
    assert (read_ready[0] == read_ready[1]);
    // the files' accesses and their pins
    for (int f = 0; f < 8; f++) begin
      assert (access[0][f] == access[1][f]);
      if (access[0][f][0])
        assert (write_addr[0][f] == write_addr[1][f] && write_data[0][f] == write_data[1][f]);
      if (access[0][f][1])
        assert (read_addr[0][f] == read_addr[1][f]);
    end
  end

endmodule

module formal_buffer_miter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [3:0] access [2];

  formal_buffer_unit u_design (
    .clk (clk), .scan_en (scan_en), .read_enable (read_enable), .read_address (read_address),
    .write_enable (write_enable), .write_address (write_address), .write_data (write_data),
    .access (access[0])
  );

  mutant_formal_buffer_unit u_mutant (
    .clk (clk), .scan_en (scan_en), .read_enable (read_enable), .read_address (read_address),
    .write_enable (write_enable), .write_address (write_address), .write_data (write_data),
    .access (access[1])
  );

  // the buffer's address and data pins are the unit's inputs, the same in both
  always_comb begin
`ifdef FUNCTION_MODE
    assume (!scan_en);
`endif
    assert (access[0] == access[1]);
  end

endmodule
