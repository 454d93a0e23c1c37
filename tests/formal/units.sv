// Units of the mutant proofs. Each holds the RTL modules around one kind of
// register-file access, connected as the design connects them, with every
// other signal a free input. The proof builds each unit twice, once from the
// design's RTL and once from a mutated copy, and compares the two.

// The transmit history with the write bus of the four window groups and one
// even and one odd file of each group, connected as rxdsp_echo connects a
// group's windows and rxdsp_echo_window connects its two files. prove.py
// checks that those connections still read so. The files' read addresses
// are free, registered as the window registers them.
module formal_history_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  tx_sym,
  input  logic        parity_invert,
  input  logic [4:0]  read_addr_next [8],
  output logic [3:0]  access [8],
  output logic        write_enable [8],
  output logic [4:0]  write_addr [8],
  output logic [45:0] write_data [8],
  output logic [4:0]  read_addr [8],
  // the history's other outputs, which the rest of the echo canceller reads
  output logic [199:0] symbol_line,
  output logic [2:0]  slot,
  output logic [5:0]  word,
  output logic [3:0]  history_write,
  output logic [3:0]  history_odd,
  output logic [19:0] history_addr,
  output logic [183:0] history_data,
  output logic        windows_ready,
  output logic        read_ready
);

  // read by the files alone
  logic [3:0]      history_write_next;
  logic [3:0]      history_odd_next;

  rxdsp_tx_history u_tx_history (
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

  // file 2g is the even file of group g, file 2g+1 the odd one
  for (genvar f = 0; f < 8; f++) begin : g_file
    localparam int G = f / 2;
    localparam bit ODD = f % 2;

    logic        enable;
    logic        enable_next;
    logic [45:0] read_data;

    always_ff @(posedge clk)
      read_addr[f] <= read_addr_next[f];

    if (ODD) begin : g_odd
      assign enable = history_write[G] & history_odd[G];
      assign enable_next = history_write_next[G] & history_odd_next[G];
    end else begin : g_even
      assign enable = history_write[G] & ~history_odd[G];
      assign enable_next = history_write_next[G] & ~history_odd_next[G];
    end

    rxdsp_rf32x46 u_file (
      .clk               (clk),
      .scan_en           (scan_en),
      .read_addr         (read_addr[f]),
      .read_addr_next    (read_addr_next[f]),
      .read_data         (read_data),
      .write_enable      (enable),
      .write_enable_next (enable_next),
      .write_addr        (history_addr[5*G +: 5]),
      .write_data        (history_data[46*G +: 46])
    );

    assign access[f] = read_data[3:0];
    assign write_enable[f] = enable;
    assign write_addr[f] = history_addr[5*G +: 5];
    assign write_data[f] = history_data[46*G +: 46];
  end

endmodule

// One codeword buffer with every input free.
module formal_buffer_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [3:0]  access
);

  logic [63:0] read_data;

  rxdsp_rf64x64 u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  assign access = read_data[3:0];

endmodule
