module rxdsp_tx_history #(
  parameter int GROUPS = 25
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [7:0]          tx_sym,
  input  logic                parity_invert,
  output logic [8*GROUPS-1:0] symbol_line,
  output logic [2:0]          slot,
  output logic [5:0]          word,
  output logic [3:0]          history_write,
  output logic [3:0]          history_odd,
  output logic [3:0]          history_write_next,
  output logic [3:0]          history_odd_next,
  output logic [4*5-1:0]      history_addr,
  output logic [4*46-1:0]     history_data,
  output logic                windows_ready,
  output logic                read_ready
);

  // transmit port register and dense delay line, edge t-g in group g
  always_ff @(posedge clk) begin
    if (rst)
      symbol_line <= '0;
    else
      symbol_line <= {symbol_line[8*GROUPS-9:0], tx_sym};
  end

  // slot t mod 5 and word floor(t/5) mod 64 of the symbols in group 0
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd4;
      word <= 6'd63;
    end else if (slot == 3'd4) begin
      slot <= 3'd0;
      word <= word + 6'd1;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // history word with edge 5m in bits 7:0, symbol parity in 44:40 and address parity in 45
  logic [39:0] symbols;
  logic [4:0]  symbol_parity;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      symbols[8*c +: 8] = symbol_line[8*(4-c) +: 8];
      symbol_parity[c] = ^symbol_line[8*(4-c) +: 8];
    end
  end

  // the slot count runs during reset, and that frame is no word
  logic started;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b0;
    else
      started <= 1'b1;
  end

  // write bus, one register for every three window tiles
  logic        stage_write [4];
  logic        stage_odd [4];
  logic [4:0]  stage_addr [4];
  logic [45:0] stage_data [4];
  logic        stage_write_next [4];
  logic        stage_odd_next [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 4; g++)
        stage_write[g] <= 1'b0;
    end else begin
      stage_write[0] <= started && slot == 3'd4;
      for (int g = 1; g < 4; g++)
        stage_write[g] <= stage_write[g-1];
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 3'd4) begin
      stage_odd[0] <= word[0];
      stage_addr[0] <= word[5:1];
      stage_data[0] <= {^word[5:1] ^ parity_invert, symbol_parity, symbols};
    end
    for (int g = 1; g < 4; g++) begin
      stage_odd[g] <= stage_odd[g-1];
      stage_addr[g] <= stage_addr[g-1];
      stage_data[g] <= stage_data[g-1];
    end
  end

  // the values that the write and parity registers of each stage take at
  // the coming edge, from which each register file forms its write clock
  // enable one cycle ahead of the write
  always_comb begin
    stage_write_next[0] = !rst && started && slot == 3'd4;
    stage_odd_next[0] = slot == 3'd4 ? word[0] : stage_odd[0];
    for (int g = 1; g < 4; g++) begin
      stage_write_next[g] = !rst && stage_write[g-1];
      stage_odd_next[g] = stage_odd[g-1];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_bus
    assign history_write[g] = stage_write[g];
    assign history_odd[g] = stage_odd[g];
    assign history_write_next[g] = stage_write_next[g];
    assign history_odd_next[g] = stage_odd_next[g];
    assign history_addr[5*g +: 5] = stage_addr[g];
    assign history_data[46*g +: 46] = stage_data[g];
  end

  // every address of every macro holds a written word once word 63 is in the last tiles
  always_ff @(posedge clk) begin
    if (rst)
      windows_ready <= 1'b0;
    else if (stage_write[3] && stage_odd[3] && stage_addr[3] == 5'd31)
      windows_ready <= 1'b1;
  end

  // readiness as seen by the window stage that checks the read data
  logic [2:0] ready_delay;

  always_ff @(posedge clk) begin
    if (rst)
      ready_delay <= '0;
    else
      ready_delay <= {ready_delay[1:0], windows_ready};
  end

  assign read_ready = ready_delay[2];

endmodule
