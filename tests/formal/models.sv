// Cell and macro models for the mutant proofs, read by the proofs only.
//
// A proof step is one clk_dsp edge. The clock gate's latch is open while
// clk_dsp is low, so it passes the coming edge when ENA or SE is high in the
// cycle before that edge. Here GCLK carries that state as a level: high means
// that the gate passes the coming edge.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = ENA | SE;

endmodule

// A register file is written at an edge that its write clock passes with
// wen_in high, and reads at an edge that its read clock passes with ren_in
// high (the kit's model, tb/models). What it stores and returns follows from
// these accesses and the address, data and mask pins at them alone. The
// model therefore reports the two accesses on rdata_out bits 0 (write) and 1
// (read), and on bit 2 that the mask is all ones, as the wrappers tie it. The
// proof compares these bits in every cycle, and the address and data pins at
// each access. Two files that see the same accesses with the same pins hold
// the same words and return the same data.
//
// With GATE_LEVELS defined the model reports instead its clock and enable
// pins themselves: bit 0 the write clock, 1 the read clock, 2 ren_in. A
// mutant that differs there but not in the accesses reaches the file's pins
// and changes only when its clocks run.
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

`ifdef GATE_LEVELS
  assign rdata_out = {42'd0, 1'b0, ren_in, rclk, wclk};
`else
  assign rdata_out = {42'd0, 1'b0, &wmask_in, rclk & ren_in, wclk & wen_in};
`endif

endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

`ifdef GATE_LEVELS
  assign rdata_out = {60'd0, 1'b0, ren_in, rclk, wclk};
`else
  assign rdata_out = {60'd0, 1'b0, &wmask_in, rclk & ren_in, wclk & wen_in};
`endif

endmodule
