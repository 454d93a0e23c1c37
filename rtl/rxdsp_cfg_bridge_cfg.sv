module rxdsp_cfg_bridge_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        dsp_release,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  // port registers
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge clk) begin
    port_req <= cfg_req;
    port_we <= cfg_we;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // acknowledge crossing
  logic ack_seen;

  rxdsp_sync2 u_ack_sync (
    .clk (clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // The acknowledge must have been seen low at two edges in a row before a
  // request is taken. This covers a handshake cut short by a cfg_clk reset
  // and keeps a request that the host still holds after its acknowledge
  // from being taken twice.
  logic ack_quiet;
  logic idle;
  logic take;
  logic done;

  assign idle = !request && !ack_seen && ack_quiet;
  assign take = idle && port_req && dsp_release;
  assign done = request && ack_seen && dsp_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_quiet <= 1'b0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_quiet <= !ack_seen;
      if (take)
        request <= 1'b1;
      else if (done)
        request <= 1'b0;
      cfg_ack <= done;
      cfg_rdata <= (done && !held_write) ? read_data : '0;
    end
  end

  // held request, stable while the request level is high
  always_ff @(posedge clk) begin
    if (take) begin
      held_write <= port_we;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

endmodule
