module rxdsp_mse_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  error_magnitude,
  input  logic        error_valid,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata
);

  localparam logic [11:0] ADDR_MON_CTRL = 12'h340;
  localparam logic [11:0] ADDR_MON_SUM = 12'h341;
  localparam logic [11:0] ADDR_MON_COUNT = 12'h342;

  // The error of cycle n reaches this unit at edge n+6. The cycle index
  // therefore starts six below zero, so that windows begin at edge 0.
  localparam int INDEX_BITS = 23;
  localparam logic [INDEX_BITS-1:0] INDEX_START = -23'sd6;

  logic [3:0]            window;
  logic [INDEX_BITS-1:0] cycle_index;
  logic [INDEX_BITS-1:0] window_mask;
  logic                  window_end;
  logic [30:0]           sum;
  logic [23:0]           count;
  logic [30:0]           sum_next;
  logic [23:0]           count_next;
  logic [30:0]           mon_sum;
  logic [23:0]           mon_count;

  assign window_mask = ~({INDEX_BITS{1'b1}} << (5'd8 + 5'(window)));
  assign window_end = (cycle_index & window_mask) == window_mask;
  assign sum_next = sum + (error_valid ? 31'(error_magnitude) : 31'd0);
  assign count_next = count + 24'(error_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      cycle_index <= INDEX_START;
      sum <= '0;
      count <= '0;
      mon_sum <= '0;
      mon_count <= '0;
    end else begin
      if (reg_write && reg_addr == ADDR_MON_CTRL)
        window <= reg_wdata[3:0];
      cycle_index <= cycle_index + 1'b1;
      if (window_end) begin
        sum <= '0;
        count <= '0;
        mon_sum <= sum_next;
        mon_count <= count_next;
      end else begin
        sum <= sum_next;
        count <= count_next;
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= '0;
    else begin
      case (reg_addr)
        ADDR_MON_CTRL: reg_rdata <= {28'd0, window};
        ADDR_MON_SUM: reg_rdata <= {1'b0, mon_sum};
        ADDR_MON_COUNT: reg_rdata <= {8'd0, mon_count};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
