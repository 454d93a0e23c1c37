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
  logic [25:0] held;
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
  //
  // Nothing is taken while decisions are dropped, so a run of short drops
  // fills the store. With slips two or more cycles apart the worst run holds
  // three decisions at the boundary and gains three in each of two short
  // drops, so 13 decisions arrive in the cycle after it.
  logic [3:0]  available;
  logic [25:0] merged;

  always_comb begin
    available = held_count + (block_valid ? 4'd4 : 4'd0);
    merged = held | ({18'b0, block_valid ? block : 8'b0} << {held_count, 1'b0});
  end

  // a pending slip drops decisions at the codeword boundary, at most four a
  // cycle; decision_valid stays high once the blocks start, so a block is
  // always there to drop from
  //
  // The compares of pending and symbol_index are kept as registered flags
  // beside the counts, so the drop and take decisions start from registers.
  logic       at_first;
  logic       at_last;
  logic       pending_zero;
  logic       pending_small;
  logic       dropping;
  logic [2:0] drop_count;
  logic       taking;

  always_comb begin
    dropping = at_first && !pending_zero && block_valid;
    drop_count = pending_small ? pending[2:0] : 3'd4;
    taking = !dropping && (block_valid ? held_count != 4'd0 : held_count >= 4'd5);
  end

  // the count is kept modulo 1800, and a drop leaves it below 1799
  logic [10:0] pending_next;
  logic        pending_zero_next;
  logic        pending_small_next;

  always_comb begin
    if (dropping) begin
      pending_next = pending_small ? {10'd0, slip} : pending - (slip ? 11'd3 : 11'd4);
      pending_zero_next = !slip && (pending_small || pending == 11'd4);
      pending_small_next = pending_small || pending < (slip ? 11'd7 : 11'd8);
    end else if (slip) begin
      pending_next = (pending == 11'd1799) ? 11'd0 : pending + 11'd1;
      pending_zero_next = pending == 11'd1799;
      pending_small_next = pending < 11'd3 || pending == 11'd1799;
    end else begin
      pending_next = pending;
      pending_zero_next = pending_zero;
      pending_small_next = pending_small;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      held_count <= '0;
      pending <= '0;
      pending_zero <= 1'b1;
      pending_small <= 1'b1;
      symbol_index <= '0;
      at_first <= 1'b1;
      at_last <= 1'b0;
    end else begin
      pending <= pending_next;
      pending_zero <= pending_zero_next;
      pending_small <= pending_small_next;
      if (dropping) begin
        held <= merged >> {drop_count, 1'b0};
        held_count <= available - {1'b0, drop_count};
      end else if (taking) begin
        held <= merged >> 10;
        held_count <= available - 4'd5;
        symbol_index <= at_last ? 9'd0 : symbol_index + 9'd1;
        at_first <= at_last;
        at_last <= symbol_index == 9'd358;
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
      symbol_first <= taking && at_first;
      symbol_last <= taking && at_last;
      symbol <= {merged[1:0], merged[3:2], merged[5:4], merged[7:6], merged[9:8]};
    end
  end

endmodule
