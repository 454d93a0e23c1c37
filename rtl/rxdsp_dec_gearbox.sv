module rxdsp_dec_gearbox (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] decision,
  input  logic       decision_valid,
  input  logic       slip,
  output logic [9:0] symbol,
  output logic       symbol_valid,
  output logic       symbol_first,
  output logic       symbol_last
);

  logic [7:0]  block;
  logic        block_valid;
  logic [23:0] held;
  logic [3:0]  held_count;
  logic [10:0] pending;
  logic [8:0]  symbol_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block <= '0;
    end else begin
      block_valid <= decision_valid;
      block <= decision;
    end
  end

  // merge the new block behind the held decisions, oldest at bits 1:0
  logic [3:0]  available;
  logic [23:0] merged;

  always_comb begin
    available = held_count + (block_valid ? 4'd4 : 4'd0);
    merged = held | ({16'b0, block_valid ? block : 8'b0} << {held_count, 1'b0});
  end

  // a pending slip drops decisions at the codeword boundary, at most four a
  // cycle; decision_valid stays high once the blocks start, so a block is
  // always there to drop from
  logic       at_boundary;
  logic       dropping;
  logic [2:0] drop_count;
  logic       taking;

  always_comb begin
    at_boundary = symbol_index == 9'd0;
    dropping = at_boundary && pending != 11'd0 && block_valid;
    drop_count = (pending < 11'd4) ? pending[2:0] : 3'd4;
    taking = !dropping && available >= 4'd5;
  end

  // the count is kept modulo 1800, and a drop leaves it below 1799
  logic [10:0] pending_next;

  always_comb begin
    if (dropping)
      pending_next = pending + {10'd0, slip} - {8'd0, drop_count};
    else if (slip)
      pending_next = (pending == 11'd1799) ? 11'd0 : pending + 11'd1;
    else
      pending_next = pending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      held_count <= '0;
      pending <= '0;
      symbol_index <= '0;
    end else begin
      pending <= pending_next;
      if (dropping) begin
        held <= merged >> {drop_count, 1'b0};
        held_count <= available - {1'b0, drop_count};
      end else if (taking) begin
        held <= merged >> 10;
        held_count <= available - 4'd5;
        symbol_index <= (symbol_index == 9'd359) ? 9'd0 : symbol_index + 9'd1;
      end else begin
        held <= merged;
        held_count <= available;
      end
    end
  end

  // earliest decision of the symbol in bits 9:8
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_last <= 1'b0;
      symbol <= '0;
    end else begin
      symbol_valid <= taking;
      symbol_first <= taking && symbol_index == 9'd0;
      symbol_last <= taking && symbol_index == 9'd359;
      symbol <= {merged[1:0], merged[3:2], merged[5:4], merged[7:6], merged[9:8]};
    end
  end

endmodule
