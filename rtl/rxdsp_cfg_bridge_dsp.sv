module rxdsp_cfg_bridge_dsp (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_write,
  input  logic [31:0] reg_rdata
);

  // request crossing
  logic request_seen;

  rxdsp_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // access sequencer
  logic       busy;
  logic [1:0] access_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      access_cycle <= '0;
      ack_level <= 1'b0;
      read_data <= '0;
      reg_addr <= '0;
      reg_wdata <= '0;
      reg_write <= 1'b0;
    end else if (busy) begin
      reg_write <= 1'b0;
      access_cycle <= access_cycle + 2'd1;
      if (access_cycle == 2'd3) begin
        busy <= 1'b0;
        ack_level <= 1'b1;
        read_data <= reg_rdata;
      end
    end else if (ack_level) begin
      if (!request_seen)
        ack_level <= 1'b0;
    end else if (request_seen) begin
      busy <= 1'b1;
      access_cycle <= '0;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
      reg_write <= held_write;
    end
  end

endmodule
