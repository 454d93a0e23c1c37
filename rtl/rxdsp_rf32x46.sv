// window history file behind a write clock gate and a read clock gate
// The write gate opens in the cycle of a write. The read gate opens only in
// the cycle that presents a new read address, so between reads the file's
// output register holds the last word read, which equals an ungated read of
// the same address while no write reaches it (Polaris-RXDSP specification,
// Register-file clocks). Each enable is a register here, beside its gate,
// formed one cycle ahead from the write enable and the read address that
// the next edge brings. In shift mode scan_en opens both gates.
module rxdsp_rf32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  read_addr,
  input  logic [4:0]  read_addr_next,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic        write_enable_next,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

  logic read_clock_enable;
  logic write_clock_enable;
  logic read_clk;
  logic write_clk;

  always_ff @(posedge clk) begin
    read_clock_enable <= read_addr_next != read_addr;
    write_clock_enable <= write_enable_next;
  end

  rxdsp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  rxdsp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (1'b1),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
