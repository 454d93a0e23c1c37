module rxdsp_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        windows_ready,
  input  logic [11:0] window_parity_error,
  input  logic [3:0]  buffer_parity_error,
  output logic        history_parity_invert,
  output logic        buffer_parity_invert,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_PARITY_STATUS = 12'h420;
  localparam logic [11:0] ADDR_PARITY_INJECT = 12'h421;
  localparam logic [31:0] ID_VALUE = 32'h5258_4430;

  logic [15:0] parity_status;
  logic [15:0] parity_clear;

  assign parity_clear = (reg_write && reg_addr == ADDR_PARITY_STATUS) ? reg_wdata[15:0] : '0;

  // a new error in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_status <= '0;
      history_parity_invert <= 1'b0;
      buffer_parity_invert <= 1'b0;
    end else begin
      parity_status <= (parity_status & ~parity_clear) | {buffer_parity_error, window_parity_error};
      if (reg_write && reg_addr == ADDR_PARITY_INJECT) begin
        history_parity_invert <= reg_wdata[0];
        buffer_parity_invert <= reg_wdata[1];
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= '0;
    else begin
      case (reg_addr)
        ADDR_ID: reg_rdata <= ID_VALUE;
        ADDR_STATUS: reg_rdata <= {31'd0, windows_ready};
        ADDR_PARITY_STATUS: reg_rdata <= {16'd0, parity_status};
        ADDR_PARITY_INJECT: reg_rdata <= {30'd0, buffer_parity_invert, history_parity_invert};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
