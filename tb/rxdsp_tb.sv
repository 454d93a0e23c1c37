`timescale 1ns/1fs

module rxdsp_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int PCS_DEPTH = 1 << 14;
  localparam int SCRIPT_DEPTH = 1 << 11;
  localparam int META_WORDS = 16;
  localparam logic [31:0] MAGIC = 32'h52584443;
  localparam int SYMBOLS = 326;
  localparam int CODEWORD_CYCLES = 450;
  localparam int ACK_TIMEOUT = 40;

  // meta words, as model/generate_cases.py writes them
  localparam int META_MAGIC = 0;
  localparam int META_T0 = 1;
  localparam int META_STIM_CYCLES = 2;
  localparam int META_LIMIT_EDGES = 3;
  localparam int META_DENSE_TAPS = 4;
  localparam int META_DELAY_MIN = 5;
  localparam int META_DELAY_MAX = 6;
  localparam int META_A_FIRST = 7;
  localparam int META_A_COUNT = 8;
  localparam int META_B_FIRST = 9;
  localparam int META_B_COUNT = 10;
  localparam int META_SCRIPT_LENGTH = 11;
  localparam int META_FLAGS = 12;
  localparam int META_ONSET = 13;
  localparam int META_THRESHOLD = 14;
  localparam int META_PRESET = 15;

  localparam int FLAG_PAYLOAD = 1;
  localparam int FLAG_CYCLES = 2;
  localparam int FLAG_CONVERGE = 4;
  localparam int FLAG_SENT = 8;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT_EDGE = 8'h05;
  localparam logic [7:0] OP_WAIT_CW = 8'h06;
  localparam logic [7:0] OP_SNAP = 8'h07;
  localparam logic [7:0] OP_READ_DELTA = 8'h08;
  localparam logic [7:0] OP_READ_NEAR = 8'h09;
  localparam logic [7:0] OP_RESET_CFG = 8'h0A;
  localparam logic [7:0] OP_RESET_DSP_WRITE = 8'h0B;
  localparam logic [7:0] OP_RESET_DSP = 8'h0C;
  localparam logic [7:0] OP_TRAFFIC = 8'h0D;
  localparam logic [7:0] OP_MONITOR = 8'h0E;
  localparam logic [7:0] OP_MARK = 8'h0F;
  localparam logic [7:0] OP_READ_HELD = 8'h10;
  localparam logic [7:0] OP_WRITE_HELD = 8'h11;
  localparam logic [7:0] OP_WRITE_AT = 8'h12;
  localparam logic [7:0] OP_LINE = 8'h13;

  localparam logic [11:0] ADDR_MON_SUM = 12'h341;
  localparam logic [11:0] ADDR_MON_COUNT = 12'h342;
  localparam logic [11:0] ADDR_DEC_CTRL = 12'h400;
  localparam logic [11:0] ADDR_ECHO_CTRL = 12'h010;

  // fields that A1 adds to registers of A0
  localparam logic [31:0] ERR_THRESHOLD_FIELD = 32'h0000_0f00;
  localparam logic [31:0] LIMIT15_FIELD = 32'h0000_0010;

  logic        clk_dsp = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic [7:0]  tx_sym = '0;
  logic [9:0]  pcs_data;
  logic        pcs_valid;
  logic        pcs_cw_start;
  logic        pcs_uncorrectable;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rxdsp dut (
    .clk_dsp           (clk_dsp),
    .cfg_clk           (cfg_clk),
    .rst_dsp_n         (rst_dsp_n),
    .rst_cfg_n         (rst_cfg_n),
    .adc_data          (adc_data),
    .adc_valid         (adc_valid),
    .tx_sym            (tx_sym),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_cw_start      (pcs_cw_start),
    .pcs_uncorrectable (pcs_uncorrectable),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_ack           (cfg_ack),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  string test_name = "";
  real   period_ns = 0.711;
  int    errors = 0;
  bit    loaded = 1'b0;

  logic [31:0] meta [META_WORDS];
  logic [43:0] stim [STIM_DEPTH];
  logic [11:0] expected [PCS_DEPTH];
  logic [83:0] script [SCRIPT_DEPTH];

  int t0 = 0;
  int stim_cycles = 0;
  int a_first = 0;
  int a_count = 0;
  int b_first = 0;
  int b_count = 0;

  int  high_count = 0;
  bit  tracking = 1'b0;
  int  edge_now = -100;
  int  total_edges = 0;
  real release_time = 0.0;

  function automatic void fail(string message);
    errors++;
    $error("%s: %s (at %0.3f ns, edge %0d)", test_name, message, $realtime, edge_now);
  endfunction

  // clocks: the cfg_clk edges sit 250 fs off the clk_dsp grid, so the two never coincide
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0) begin
      $error("period_ns %f is out of range", period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    #0.00025;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // edge numbering of the specification
  always @(posedge cfg_clk) begin
    if (!rst_dsp_n) begin
      high_count = 0;
    end else if (high_count < 5) begin
      high_count = high_count + 1;
      if (high_count == 5) begin
        tracking = 1'b1;
        edge_now = -3;
        release_time = $realtime;
      end
    end
  end

  always @(posedge clk_dsp) begin
    total_edges = total_edges + 1;
    if (tracking)
      edge_now = edge_now + 1;
  end

  // judging: 0 before the first reset, 3 while a reset takes hold, 2 while pcs must stay quiet, 1 in a segment
  int  judge = 0;
  real quiet_from = 0.0;

  function automatic void enter_reset();
    tracking = 1'b0;
    edge_now = -100;
    judge = (judge == 0) ? 0 : 3;
    quiet_from = $realtime + 40.0;
  endfunction

  // traffic: 1 replays the case, 2 loops it, 3 replays it behind a constant valid word that also runs through resets,
  // 4 replays the line from edge 0 of every segment
  int traffic_mode = 0;
  int free_index = 0;

  // line: its words in the stimulus, its first expected codeword, and the codewords compared in this segment
  int line_offset = 0;
  int line_cycles = 0;
  int line_block = 0;
  int line_count = 0;

  always @(negedge clk_dsp) begin
    logic [43:0] word;
    int upcoming;
    word = '0;
    upcoming = edge_now + 1;
    if (loaded) begin
      if (traffic_mode == 1 && tracking && upcoming >= t0 && upcoming < t0 + stim_cycles) begin
        word = stim[upcoming - t0];
      end else if (traffic_mode == 2 && stim_cycles > 0) begin
        word = stim[free_index % stim_cycles];
        word[40] = 1'b1;
        free_index = free_index + 1;
      end else if (traffic_mode == 3) begin
        if (tracking && upcoming >= t0 && upcoming < t0 + stim_cycles)
          word = stim[upcoming - t0];
        else if (!tracking || upcoming < t0)
          word = {4'h1, 8'h00, meta[META_PRESET]};
      end else if (traffic_mode == 4 && tracking && upcoming >= 0 && upcoming < line_cycles) begin
        word = stim[line_offset + upcoming];
      end
    end
    adc_data <= word[31:0];
    tx_sym <= word[39:32];
    adc_valid <= word[40];
  end

  // sent symbols: a symbol that leaves with pcs_uncorrectable low must be the one sent, whatever the
  // expected trace says
  bit          sent_known = 1'b0;
  logic [11:0] sent [PCS_DEPTH];
  int          sent_checked = 0;
  int          sent_misses = 0;

  function automatic void check_sent(int block, int index, int symbol);
    logic [11:0] word;
    if (!sent_known)
      return;
    word = sent[block * SYMBOLS + symbol];
    if (word[11:10] != 2'b00) begin
      fail($sformatf("codeword %0d symbol %0d: no sent symbol in the case", index, symbol));
    end else if (!pcs_uncorrectable) begin
      sent_checked = sent_checked + 1;
      if (pcs_data != word[9:0]) begin
        sent_misses = sent_misses + 1;
        fail($sformatf("codeword %0d symbol %0d: 0x%03h with pcs_uncorrectable low, sent 0x%03h", index, symbol,
                       pcs_data, word[9:0]));
      end
    end
  endfunction

  // pcs checker
  int  cw_index = -1;
  int  symbol_index = 0;
  int  start_edge = 0;
  int  compared = 0;
  int  mismatches = 0;
  int  payload_symbols = 0;
  int  payload_start = -1;
  int  payload_cycles = 0;
  int  slip_edge = -100000;
  bit  in_codeword = 1'b0;
  bit  comparing = 1'b0;

  function automatic int expected_block(int index);
    if (traffic_mode == 4)
      return index < line_count ? line_block + index : -1;
    if (index >= a_first && index < a_first + a_count)
      return index - a_first;
    if (index >= b_first && index < b_first + b_count)
      return a_count + index - b_first;
    return -1;
  endfunction

  always @(negedge clk_dsp) begin
    if (judge == 3 && $realtime >= quiet_from)
      judge = 2;
    if (judge == 2 && tracking && edge_now >= 0) begin
      judge = 1;
      cw_index = -1;
      symbol_index = 0;
      compared = 0;
      in_codeword = 1'b0;
      mismatches = 0;
    end
    if (judge == 2) begin
      if (pcs_valid || pcs_cw_start || pcs_uncorrectable || pcs_data != '0)
        fail($sformatf("pcs outputs not quiet in reset: valid %0b start %0b uncorrectable %0b data 0x%03h",
                       pcs_valid, pcs_cw_start, pcs_uncorrectable, pcs_data));
    end else if (judge == 1) begin
      if (!pcs_valid) begin
        if (pcs_cw_start || pcs_uncorrectable || pcs_data != '0)
          fail($sformatf("pcs outputs not zero while pcs_valid is low: start %0b uncorrectable %0b data 0x%03h",
                         pcs_cw_start, pcs_uncorrectable, pcs_data));
        if (in_codeword && symbol_index != SYMBOLS)
          fail($sformatf("codeword %0d ended after %0d symbols", cw_index, symbol_index));
        in_codeword = 1'b0;
      end else begin
        if (pcs_cw_start) begin
          if (in_codeword)
            fail($sformatf("codeword %0d started after %0d symbols of codeword %0d", cw_index + 1,
                           symbol_index, cw_index));
          if (cw_index >= 0) begin
            if (edge_now - slip_edge < 4 * CODEWORD_CYCLES) begin
              if (edge_now - start_edge < CODEWORD_CYCLES || edge_now - start_edge > CODEWORD_CYCLES + 2)
                fail($sformatf("codeword %0d started %0d cycles after the one before, expected 450 to 452 after a slip",
                               cw_index + 1, edge_now - start_edge));
            end else if (edge_now - start_edge != CODEWORD_CYCLES) begin
              fail($sformatf("codeword %0d started %0d cycles after the one before, expected 450",
                             cw_index + 1, edge_now - start_edge));
            end
          end
          cw_index = cw_index + 1;
          comparing = traffic_mode == 1 || traffic_mode == 4;
          symbol_index = 0;
          start_edge = edge_now;
          in_codeword = 1'b1;
          if (segment_payload_window(cw_index) == 1)
            payload_start = edge_now;
          if (segment_payload_window(cw_index) == 2 && payload_start >= 0)
            payload_cycles = edge_now - payload_start;
        end else if (!in_codeword || symbol_index >= SYMBOLS) begin
          fail($sformatf("pcs_valid high outside a codeword (codeword %0d, symbol %0d)", cw_index, symbol_index));
        end
        if (in_codeword) begin
          int block;
          block = comparing ? expected_block(cw_index) : -1;
          if (payload_start >= 0 && payload_cycles == 0)
            payload_symbols = payload_symbols + 1;
          if (block >= 0 && symbol_index < SYMBOLS) begin
            logic [11:0] want;
            want = expected[block * SYMBOLS + symbol_index];
            if ({pcs_uncorrectable, pcs_data} != want[10:0]) begin
              mismatches = mismatches + 1;
              fail($sformatf("codeword %0d symbol %0d: expected data 0x%03h uncorrectable %0b, seen 0x%03h %0b",
                             cw_index, symbol_index, want[9:0], want[10], pcs_data, pcs_uncorrectable));
            end
            check_sent(block, cw_index, symbol_index);
            if (symbol_index == SYMBOLS - 1)
              compared = compared + 1;
          end
          symbol_index = symbol_index + 1;
        end
      end
    end
  end

  // a segment of the line ends with a clk_dsp reset
  function automatic void check_line_end();
    if (judge == 1 && traffic_mode == 4 && compared < line_count)
      fail($sformatf("only %0d of %0d codewords of the line compared before the clk_dsp reset", compared,
                     line_count));
  endfunction

  // 1 at the first codeword of the payload span, 2 at its end
  function automatic int segment_payload_window(int index);
    if (index == a_first)
      return 1;
    if (index == a_first + a_count - 1)
      return 2;
    return 0;
  endfunction

  // register port checker
  int  cfg_outstanding = 0;
  bit  previous_ack = 1'b0;
  int  cfg_low_edges = 0;

  int  cfg_high_edges = 0;

  always @(posedge cfg_clk)
    cfg_low_edges = rst_cfg_n ? 0 : cfg_low_edges + 1;

  always @(posedge cfg_clk)
    cfg_high_edges = !rst_cfg_n ? 0 : cfg_high_edges < 100 ? cfg_high_edges + 1 : cfg_high_edges;

  // the bridge may load cfg_ack at the second edge that samples rst_cfg_n low, not later
  always @(negedge cfg_clk) begin
    if (judge != 0 && rst_cfg_n && cfg_low_edges == 0) begin
      if (cfg_ack && previous_ack)
        fail("cfg_ack high for more than one cycle");
      if (cfg_ack && cfg_outstanding == 0)
        fail("cfg_ack without a request");
      if (!cfg_ack && cfg_rdata != '0)
        fail($sformatf("cfg_rdata 0x%08h while cfg_ack is low", cfg_rdata));
    end
    if (cfg_low_edges >= 3 && cfg_ack)
      fail($sformatf("cfg_ack high after %0d cfg_clk edges of the cfg_clk reset", cfg_low_edges));
    previous_ack = cfg_ack;
  end

  // register port host
  int last_write_edge = 0;
  int ack_edge = 0;
  bit hold_request = 1'b0;
  real chain_time = -1.0;
  logic [31:0] slots [8];

  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? data : 32'h0;
    cfg_outstanding = 1;
    if (write)
      last_write_edge = edge_now;
  endtask

  task automatic drop();
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    cfg_addr <= '0;
    cfg_wdata <= '0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    if ($realtime != chain_time)
      @(negedge cfg_clk);
    raise(write, address, data);
    waited = 0;
    rdata = '0;
    forever begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (cfg_ack) begin
        rdata = cfg_rdata;
        break;
      end
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the %s of 0x%03h", write ? "write" : "read", address));
        break;
      end
    end
    ack_edge = edge_now;
    @(negedge cfg_clk);
    cfg_outstanding = 0;

    // a held request stays on the port until the last edge that the protocol allows, and an access
    // that follows at once raises its own request there with cfg_req still high
    if (hold_request) begin
      hold_request = 1'b0;
      @(negedge cfg_clk);
      chain_time = $realtime;
    end
    drop();
    if (write && address == ADDR_DEC_CTRL && data[0])
      slip_edge = edge_now;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_segment();
    int waited;
    waited = 0;
    while (!(tracking && edge_now >= 0)) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > 40) begin
        fail("edge 0 never came after the reset");
        break;
      end
    end
  endtask

  task automatic dsp_reset(input int cycles);
    @(negedge cfg_clk);
    rst_dsp_n <= 1'b0;
    check_line_end();
    enter_reset();
    repeat (cycles) @(negedge cfg_clk);
    rst_dsp_n <= 1'b1;
    wait_segment();
  endtask

  // reset operations

  task automatic cfg_reset_during_write(input logic [11:0] address, input logic [31:0] data, input int phase);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acked;
    reg_read(address, old_value);
    @(negedge cfg_clk);
    raise(1'b1, address, data);
    acked = 1'b0;
    repeat (phase) begin
      @(negedge cfg_clk);
      if (cfg_ack) begin
        acked = 1'b1;
        drop();
      end
    end
    rst_cfg_n <= 1'b0;
    drop();
    repeat (4) begin
      @(negedge cfg_clk);
      if (cfg_ack)
        acked = 1'b1;
    end
    cfg_outstanding = 0;
    rst_cfg_n <= 1'b1;
    reg_read(address, new_value);
    if (acked ? new_value != data : (new_value != old_value && new_value != data))
      fail($sformatf("0x%03h reads 0x%08h after a cfg_clk reset at phase %0d of its write of 0x%08h (before 0x%08h)",
                     address, new_value, phase, data, old_value));
  endtask

  // A short cfg_clk reset over a write, with a read on the port from the cycle before R, the second edge
  // that samples rst_cfg_n high. The read must be taken at R+2 or later, so its cfg_ack is loaded at R+5
  // at the earliest and seen at the seventh high edge. Short pulses end R while the abandoned write's
  // acknowledge level is still high in one of the two domains.
  task automatic cfg_reset_then_read(input logic [11:0] address, input logic [31:0] data, input int phase,
                                     input int low_edges, input logic [11:0] read_address);
    logic [31:0] old_value;
    logic [31:0] other_value;
    logic [31:0] seen;
    logic [31:0] after;
    bit write_acked;
    int acks;
    int ack_high_edges;
    int waited;
    reg_read(address, old_value);
    other_value = old_value;
    if (read_address != address)
      reg_read(read_address, other_value);

    // the write, and the reset from the edge that phase counts
    @(negedge cfg_clk);
    raise(1'b1, address, data);
    write_acked = 1'b0;
    repeat (phase) begin
      @(negedge cfg_clk);
      if (cfg_ack) begin
        write_acked = 1'b1;
        drop();
      end
    end
    // the write stays on the port up to the first edge that samples the reset, so that phase 0 is taken too
    rst_cfg_n <= 1'b0;
    repeat (low_edges) begin
      @(negedge cfg_clk);
      drop();
      if (cfg_ack)
        write_acked = 1'b1;
    end
    rst_cfg_n <= 1'b1;

    // the read, raised after the first high edge
    @(negedge cfg_clk);
    if (cfg_ack)
      write_acked = 1'b1;
    raise(1'b0, read_address, 32'h0);
    acks = 0;
    ack_high_edges = 0;
    seen = '0;
    waited = 0;
    while (waited < ACK_TIMEOUT && !(acks > 0 && cfg_high_edges > ack_high_edges + 10)) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (cfg_ack) begin
        acks = acks + 1;
        if (acks == 1) begin
          seen = cfg_rdata;
          ack_high_edges = cfg_high_edges;
        end
      end
      if (acks > 0 && cfg_high_edges == ack_high_edges + 1) begin
        cfg_outstanding = 0;
        drop();
      end
    end
    cfg_outstanding = 0;
    drop();

    if (acks != 1)
      fail($sformatf("%0d acknowledges for the read of 0x%03h after a cfg_clk reset of %0d edges at phase %0d",
                     acks, read_address, low_edges, phase));
    else if (ack_high_edges < 7)
      fail($sformatf("cfg_ack for the read of 0x%03h loaded at R+%0d after a cfg_clk reset of %0d edges at phase %0d",
                     read_address, ack_high_edges - 2, low_edges, phase));
    if (read_address == address
        ? (write_acked ? seen != data : seen != old_value && seen != data)
        : seen != other_value)
      fail($sformatf("0x%03h reads 0x%08h at once after a cfg_clk reset of %0d edges at phase %0d (%s0x%08h before)",
                     read_address, seen, low_edges, phase, write_acked ? "write acknowledged, " : "",
                     read_address == address ? old_value : other_value));
    if (read_address != address) begin
      reg_read(address, after);
      if (write_acked ? after != data : after != old_value && after != data)
        fail($sformatf("0x%03h reads 0x%08h after a cfg_clk reset of %0d edges at phase %0d (0x%08h before)",
                       address, after, low_edges, phase, old_value));
    end
  endtask

  task automatic dsp_reset_during_write(input logic [11:0] address, input logic [31:0] data,
                                        input int phase, input logic [31:0] reset_value);
    int step;
    int fall_step;
    int rise_step;
    int raise_step;
    int ack_step;
    int acks;
    logic [31:0] want;
    logic [31:0] seen;
    real read_raised;
    int waited;
    fall_step = (phase < 0) ? 0 : phase;
    raise_step = (phase < 0) ? -phase : 0;
    rise_step = fall_step + 5;
    ack_step = -1;
    acks = 0;
    step = 0;
    forever begin
      @(negedge cfg_clk);
      if (ack_step >= 0 && ack_step == step - 1)
        cfg_outstanding = 0;
      if (cfg_ack) begin
        acks = acks + 1;
        ack_step = step;
        drop();
      end
      if (step == raise_step)
        raise(1'b1, address, data);
      if (step == fall_step) begin
        rst_dsp_n <= 1'b0;
        check_line_end();
        enter_reset();
      end
      if (step == rise_step)
        rst_dsp_n <= 1'b1;
      step = step + 1;
      if (acks > 0 && step > rise_step + 1 && step > ack_step + 1)
        break;
      if (step > rise_step + 60) begin
        fail($sformatf("no cfg_ack for the write of 0x%03h held over a clk_dsp reset (phase %0d)", address, phase));
        drop();
        break;
      end
    end
    cfg_outstanding = 0;
    if (acks != 1)
      fail($sformatf("%0d acknowledges for one write over a clk_dsp reset (phase %0d)", acks, phase));
    want = (ack_step >= 0 && ack_step <= rise_step) ? reset_value : data;

    // an access in the first cycle after the reset ends, raised early when the port is free
    @(negedge cfg_clk);
    read_raised = $realtime;
    raise(1'b0, address, 32'h0);
    waited = 0;
    seen = '0;
    forever begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (cfg_ack) begin
        seen = cfg_rdata;
        break;
      end
      if (waited > ACK_TIMEOUT + 10) begin
        fail("no cfg_ack for the read raised at the end of a clk_dsp reset");
        break;
      end
    end
    if (!tracking || $realtime < release_time)
      fail("a read raised in the reset was acknowledged before the reset ended");
    @(negedge cfg_clk);
    cfg_outstanding = 0;
    drop();
    if (seen !== want)
      fail($sformatf("0x%03h reads 0x%08h after a clk_dsp reset at phase %0d of its write of 0x%08h, expected 0x%08h",
                     address, seen, phase, data, want));
    wait_segment();
  endtask

  // The model places this write at t = s+3, with s the first clk_dsp edge after cfg_clk edge c+1, so the
  // bench checks t and that the bridge took the request at c+1 (its acknowledge at c+4).
  task automatic write_landing(input int index, input logic [11:0] address, input logic [31:0] data,
                               input int wait_edge, input int landing);
    int seen;
    if (!tracking || edge_now >= wait_edge) begin
      fail($sformatf("entry %0d: script late, edge %0d is not before %0d", index, edge_now, wait_edge));
      return;
    end
    while (edge_now < wait_edge)
      @(negedge clk_dsp);
    seen = -1;
    fork
      reg_write(address, data);
      begin
        @(negedge cfg_clk);
        repeat (2) @(posedge cfg_clk);
        seen = edge_now + 4;
        repeat (3) @(posedge cfg_clk);
        @(negedge cfg_clk);
        if (!cfg_ack)
          fail($sformatf("entry %0d: write of 0x%03h not acknowledged at cfg_clk edge c+4", index, address));
      end
    join
    if (seen != landing)
      fail($sformatf("entry %0d: write of 0x%03h lands at edge %0d, the script expects %0d", index, address,
                     seen, landing));
  endtask

  // monitor and convergence
  int onset = -1;
  int converged_edge = -1;

  task automatic check_monitor(input int window, input logic [31:0] sum, input logic [31:0] count);
    logic [31:0] seen_sum;
    logic [31:0] seen_count;
    reg_read(ADDR_MON_SUM, seen_sum);
    reg_read(ADDR_MON_COUNT, seen_count);
    if (seen_sum != sum || seen_count != count)
      fail($sformatf("monitor window %0d: expected MON_SUM %0d MON_COUNT %0d, seen %0d %0d",
                     window, sum, count, seen_sum, seen_count));
    if (onset >= 0 && converged_edge < 0 && 256 * window >= onset && seen_count > 0
        && seen_sum <= meta[META_THRESHOLD] * seen_count)
      converged_edge = 256 * (window + 1);
  endtask

  // An A0 case on the A1 RTL keeps ERR_THRESHOLD at 0xF and LIMIT15 at 0, their reset values, so that
  // every trace must equal A0's. Only the read-back of ERR_THRESHOLD differs.
  bit hold_a1_fields = 1'b0;

  function automatic logic [31:0] held_write(input logic [11:0] address, input logic [31:0] data);
    if (hold_a1_fields && address == ADDR_ECHO_CTRL)
      return data | ERR_THRESHOLD_FIELD;
    if (hold_a1_fields && address == ADDR_DEC_CTRL)
      return data & ~LIMIT15_FIELD;
    return data;
  endfunction

  function automatic logic [31:0] held_read(input logic [11:0] address, input logic [31:0] data);
    if (hold_a1_fields && address == ADDR_ECHO_CTRL)
      return data | ERR_THRESHOLD_FIELD;
    return data;
  endfunction

  // script
  task automatic run_entry(input int index);
    logic [7:0]  op;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] aux;
    logic [31:0] data;
    logic [31:0] want;
    longint bound;
    longint distance;
    {op, address, value, aux} = script[index];
    case (op)
      OP_END: ;
      OP_WRITE: reg_write(address, held_write(address, value));
      OP_WRITE_AT: write_landing(index, address, held_write(address, value), int'(aux[15:0]), int'(aux[31:16]));
      OP_WRITE_HELD: begin
        hold_request = 1'b1;
        reg_write(address, held_write(address, value));
      end
      OP_READ, OP_READ_HELD: begin
        hold_request = op == OP_READ_HELD;
        reg_read(address, data);
        want = value | (held_read(address, value) & aux);
        if ((data & aux) != want)
          fail($sformatf("entry %0d: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                         index, address, data, want, aux));
      end
      OP_WAIT_EDGE: begin
        if (edge_now > int'(value))
          fail($sformatf("entry %0d: script late, edge %0d is past %0d", index, edge_now, value));
        while (edge_now < int'(value))
          @(negedge clk_dsp);
      end
      OP_WAIT_CW: begin
        if (cw_index > int'(value))
          fail($sformatf("entry %0d: script late, codeword %0d has started", index, cw_index));
        while (cw_index < int'(value) && total_edges < meta[META_LIMIT_EDGES])
          @(negedge clk_dsp);
      end
      OP_SNAP: begin
        reg_read(address, data);
        slots[aux[2:0]] = data;
      end
      OP_READ_DELTA: begin
        reg_read(address, data);
        if (data - slots[aux[2:0]] != value)
          fail($sformatf("entry %0d: 0x%03h moved by %0d, expected %0d", index, address,
                         $signed(data - slots[aux[2:0]]), $signed(value)));
      end
      OP_READ_NEAR: begin
        reg_read(address, data);
        bound = longint'(aux[15:0]) * ((ack_edge - last_write_edge) / aux[31:16] + 2);
        distance = longint'($signed(data)) - longint'($signed(value));
        if (distance < 0)
          distance = -distance;
        if (distance > bound)
          fail($sformatf("entry %0d: 0x%03h reads %0d, expected %0d within %0d", index, address,
                         $signed(data), $signed(value), bound));
      end
      OP_RESET_CFG:
        if (aux[16])
          cfg_reset_then_read(address, held_write(address, value), int'(aux[7:0]), int'(aux[15:8]),
                              aux[31:20]);
        else
          cfg_reset_during_write(address, held_write(address, value), int'(aux[7:0]));
      OP_RESET_DSP_WRITE:
        dsp_reset_during_write(address, held_write(address, value), int'($signed(aux[31:24])),
                               held_read(address, {8'h00, aux[23:0]}));
      OP_RESET_DSP: dsp_reset(int'(aux));
      OP_TRAFFIC: begin
        traffic_mode = int'(value);
        free_index = 0;
      end
      OP_MONITOR: check_monitor(int'(address), value, aux);
      OP_MARK: onset = int'(value);
      OP_LINE: begin
        traffic_mode = 4;
        line_offset = int'(value[15:0]);
        line_cycles = int'(value[31:16]);
        line_block = int'(aux[7:0]);
        line_count = int'(aux[15:8]);
      end
      default: fail($sformatf("entry %0d: unknown operation 0x%02h", index, op));
    endcase
  endtask

  // watchdog
  initial begin
    wait (loaded);
    #(real'(meta[META_LIMIT_EDGES]) * period_ns * 2.0 + 20000.0);
    fail("watchdog: simulated time ran out");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (loaded);
    forever begin
      @(negedge clk_dsp);
      if (total_edges > int'(meta[META_LIMIT_EDGES])) begin
        fail($sformatf("watchdog: %0d cycles without the end of the script", total_edges));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    string stem;
    int length;
    int first_entry;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    hold_a1_fields = $test$plusargs("hold_a1_fields");
    if (hold_a1_fields && test_name.substr(0, 2) == "a1_") begin
      fail("an A1 case runs with its own field values, not with +hold_a1_fields");
      $display("BENCH FAIL");
      $finish;
    end
    stem = {"tests/cases/", test_name};
    for (int i = 0; i < META_WORDS; i++)
      meta[i] = '0;
    $readmemh({stem, ".meta.hex"}, meta);
    $readmemh({stem, ".stim.hex"}, stim);
    $readmemh({stem, ".pcs.hex"}, expected);
    $readmemh({stem, ".script.hex"}, script);
    if ((meta[META_FLAGS] & FLAG_SENT) != 0) begin
      for (int i = 0; i < PCS_DEPTH; i++)
        sent[i] = 12'hfff;
      $readmemh({stem, ".sent.hex"}, sent);
      sent_known = 1'b1;
    end
    if (meta[META_MAGIC] != MAGIC) begin
      fail($sformatf("no case %s.meta.hex in tests/cases", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    t0 = int'(meta[META_T0]);
    stim_cycles = int'(meta[META_STIM_CYCLES]);
    a_first = int'(meta[META_A_FIRST]);
    a_count = int'(meta[META_A_COUNT]);
    b_first = int'(meta[META_B_FIRST]);
    b_count = int'(meta[META_B_COUNT]);
    length = int'(meta[META_SCRIPT_LENGTH]);
    onset = -1;
    for (int i = 0; i < 8; i++)
      slots[i] = '0;
    loaded = 1'b1;

    // a line from power-up runs from the first edge 0
    first_entry = 0;
    while (first_entry < length && script[first_entry][83:76] == OP_LINE) begin
      run_entry(first_entry);
      first_entry++;
    end

    // power-up: both resets low with cfg_clk running
    // The reset synchronizers start in any state, so the clk_dsp domain may run out of reset until cfg_clk
    // has sampled rst_dsp_n low three times. scan_mode is high until then, so that the reset pins act from
    // the first edge.
    repeat (4) @(negedge cfg_clk);
    scan_mode <= 1'b0;
    repeat (2) @(negedge cfg_clk);
    rst_cfg_n <= 1'b1;
    judge = 3;
    quiet_from = $realtime;
    repeat (2) @(negedge cfg_clk);
    rst_dsp_n <= 1'b1;
    wait_segment();

    for (int i = first_entry; i < length; i++)
      run_entry(i);

    while (compared < a_count + b_count && total_edges < int'(meta[META_LIMIT_EDGES]))
      @(negedge clk_dsp);
    if (compared < a_count + b_count)
      fail($sformatf("only %0d of %0d codewords compared", compared, a_count + b_count));

    if ((meta[META_FLAGS] & FLAG_PAYLOAD) != 0) begin
      if (payload_cycles <= 0)
        fail("no whole codeword periods to measure the payload");
      else
        $display("FIGURE payload_gbps %0.4f", payload_symbols * 10.0 / (payload_cycles * period_ns));
    end
    if ((meta[META_FLAGS] & FLAG_CYCLES) != 0)
      $display("FIGURE cycles %0d", total_edges);
    if ((meta[META_FLAGS] & FLAG_CONVERGE) != 0) begin
      if (converged_edge < 0)
        fail("the echo was never cancelled below the threshold");
      else
        $display("FIGURE echo_converge_cycles %0d", converged_edge - onset);
    end
    $display("%s: %0d cycles, %0d codewords compared, %0d mismatches", test_name, total_edges, compared,
             mismatches);
    if (sent_known)
      $display("%s: %0d symbols with pcs_uncorrectable low checked against those sent, %0d differ", test_name,
               sent_checked, sent_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
