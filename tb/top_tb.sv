// =============================================================================
// top_tb.sv
// Self-checking testbench of the Sentosa-DFE top
// =============================================================================

module top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES        = 8;
  localparam int MAX_LINES    = 2048;
  localparam int MAX_EDGES    = 196608;
  localparam int DRAIN        = 20;
  localparam int NONE         = -1;
  localparam int PAUSE        = -2;
  localparam int MIN_CHECKS   = 500;
  localparam int AXI_WAIT     = 200;
  localparam int CAP_WORDS    = 128;
  localparam int SYMBOLS      = 24;
  localparam int HAZARD_EDGES = 50000;
  localparam int AXI_LEAD     = 4;

  // The final revision decodes in one more lane stage and has a PRECODE
  // register a lane
`ifdef REVISION_FINAL
  localparam bit    FINAL = 1'b1;
  localparam string CASES = "tests/cases/final/";
`else
  localparam bit    FINAL = 1'b0;
  localparam string CASES = "tests/cases/";
`endif
  localparam int LATENCY     = 10 + FINAL;
  localparam int STIM_BITS   = 152;
  localparam int EXPECT_BITS = 100;
  localparam int REPEATED     = -3;

  // Turns of the processes that run tests and parts of tests
  localparam int TURN_UPDATE_WINDOW = 10;
  localparam int TURN_REPEAT_PASS   = 11;
  localparam int TURN_RUN           = 20;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [1:0] NO_RESPONSE = 2'b01;

  // Register offsets
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] LANE_ENABLE   = 16'h0004;
  localparam logic [15:0] LANE_STATE    = 16'h0008;
  localparam logic [15:0] ENGINE_CTRL   = 16'h000C;
  localparam logic [15:0] ENGINE_STATUS = 16'h0010;
  localparam logic [15:0] FFE_COEF      = 16'h00;
  localparam logic [15:0] DFE_H1        = 16'h04;
  localparam logic [15:0] DFE_TAIL      = 16'h08;
  localparam logic [15:0] THRESH_LOW    = 16'h0C;
  localparam logic [15:0] THRESH_HIGH   = 16'h10;
  localparam logic [15:0] DLEV          = 16'h14;
  localparam logic [15:0] CDR_CTRL      = 16'h18;
  localparam logic [15:0] STAT_SEL      = 16'h1C;
  localparam logic [15:0] STAT_DATA     = 16'h20;
  localparam logic [15:0] CAP_CTRL      = 16'h24;
  localparam logic [15:0] PRECODE       = 16'h28;

  function automatic logic [15:0] lane_reg(input int lane, input logic [15:0] offset);
    return 16'h0100 + 16'h0040 * lane[15:0] + offset;
  endfunction

  function automatic logic [15:0] window(input int lane, input int word, input int seg);
    return 16'h8000 + 16'h1000 * lane[15:0] + 16'h0020 * word[15:0] + 16'h0004 * seg[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Clock, edge count and host AXI clock
  // ---------------------------------------------------------------------------

  real  period_ns        = 0.9033;
  logic core_clk         = 1'b0;
  int   edge_count       = 0;
  int   next_axi_edge    = 2;
  int   last_axi_edge    = -10;
  int   slips_requested  = 0;
  int   slips_done       = 0;
  int   phase_extra_edge = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // A slip moves the host AXI clock one core cycle later
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (edge_count == next_axi_edge) begin
      last_axi_edge <= edge_count;
      if (slips_requested != slips_done) begin
        next_axi_edge <= edge_count + 3;
        slips_done    <= slips_done + 1;
      end else begin
        next_axi_edge <= edge_count + 2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic          core_rst_n    = 1'b0;
  logic          axi_rst_n     = 1'b0;
  logic          axi_phase     = 1'b0;
  logic [7:0]    adc_valid     = '0;
  logic [1151:0] adc_data      = '0;
  logic [7:0]    dec_valid;
  logic [383:0]  dec_data;
  logic [55:0]   cdr_code;
  logic [15:0]   s_axi_awaddr  = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata   = '0;
  logic [3:0]    s_axi_wstrb   = '0;
  logic          s_axi_wvalid  = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready  = 1'b0;
  logic [15:0]   s_axi_araddr  = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready  = 1'b0;
  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;

  sentosa_dfe dut (
    .core_clk, .core_rst_n, .axi_rst_n, .axi_phase,
    .adc_valid, .adc_data, .dec_valid, .dec_data, .cdr_code,
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready,
    .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
    .scan_en, .scan_in, .scan_out
  );

  // axi_phase is high in the core cycle before each host AXI edge
  always @(negedge core_clk)
    axi_phase = (edge_count == next_axi_edge) || (edge_count == phase_extra_edge);

  // Reset pin pulses placed a set time ahead of a core edge
  int  pulse_from  = -1;
  int  pulse_to    = -1;
  bit  pulse_core  = 1'b1;
  real pulse_ahead = 0.0;

  always @(negedge core_clk)
    if (edge_count == pulse_from || edge_count == pulse_to) begin
      #(period_ns / 2.0 - pulse_ahead);
      if (pulse_core) core_rst_n = (edge_count == pulse_to);
      else            axi_rst_n  = (edge_count == pulse_to);
    end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // One bit wider than the lines and preset with that bit, to count the lines
  logic [STIM_BITS:0]   stim_load   [0:MAX_LINES-1];
  logic [EXPECT_BITS:0] expect_load [0:MAX_LINES-1];
  logic [32:0]  config_load [0:15];
  logic [96:0]  ops_mem     [0:2047];
  logic [32:0]  engine_mem  [0:8191];
  logic [72:0]  words_load  [0:MAX_LINES-1];
  logic [32:0]  status_load [0:7];

  logic [147:0] stim_mem   [LANES][MAX_LINES];
  logic [63:0]  expect_mem [LANES][MAX_LINES];
  logic [31:0]  config_mem [LANES][9];
  int           stim_lines   [LANES];
  int           expect_lines [LANES];
  int           ops_lines;
  logic [7:0]   ffe_taps = '0;
  int           engine_lines;

  // Decisions and error signs of every valid word, and where each word sits
  logic [71:0]  words_mem  [LANES][MAX_LINES];
  logic [31:0]  status_mem [LANES][7];
  int           word_count [LANES];
  int           word_line  [LANES][MAX_LINES];
  int           line_word  [LANES][MAX_LINES];
  int           word_edge  [LANES][MAX_LINES];

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string test    = "workload";
  string current = "workload";
  bit    trace = 1'b0;
  int errors = 0;
  int checks = 0;
  int now    = 0;
  int process_turn = NONE;
  int part_turn    = NONE;
  int part_lane    = NONE;

  // Lane streams
  bit  stream_on    [LANES];
  bit  junk_feed    [LANES];
  bit  repeat_feed  [LANES];
  bit  cut_mode     [LANES];
  bit  cut_found    [LANES];
  int  cut_edge     [LANES];
  int  stream_start [LANES];
  int  check_from   [LANES];
  int  check_until  [LANES];
  int  epoch        [LANES];
  int  line_next    [LANES];
  int  last_line    [LANES];
  int  gap_edge     [LANES];
  bit  pause_at     [LANES][MAX_EDGES];
  int  fed_line     [LANES][MAX_EDGES];
  int  last_fed     [LANES][MAX_EDGES];
  bit  valid_in     [LANES][MAX_EDGES];
  logic [7:0] valid_out [MAX_EDGES];
  int  lane_checks  = 0;

  // Word of the engine pass on a repeated word. At the reset taps with h = 0
  // and dlev = 0 the lane gives y = 4x, so every decision and error sign follows
  // from one sample. The sample signs change 12 times around the word, which
  // makes A_c[0] and A_h[1] zero. Sample 21 is positive while bit 3 of every
  // other segment of the word is 1, so a sample sign taken from a wrong segment
  // moves c[0].
  localparam int REPEAT_SAMPLES [24] = '{9, -20, -7, 17, 4, -12, -30, 25, -3, 14, -18, 3,
                                         -9, 22, 6, 30, 12, -25, -1, 19, 10, 5, 27, 2};
  logic [143:0] repeat_word;
  initial foreach (REPEAT_SAMPLES[j]) repeat_word[6 * j +: 6] = 6'(REPEAT_SAMPLES[j]);

  // AXI monitor
  logic [40:0] axi_out_at  [MAX_EDGES];
  bit          host_edge_at[MAX_EDGES];
  int  monitor_from   = MAX_EDGES;
  int  align_off_from = MAX_EDGES;
  int  align_off_to   = -1;
  bit  b_expected     = 1'b0;
  bit  r_expected     = 1'b0;
  bit  stale_check    = 1'b1;
  int  aw_edge = -1, ar_edge = -1, b_edge = -1, r_edge = -1;
  int  replay_offset = -1;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL at edge %0d (%0.3f ns), test %s: %s", edge_count, $realtime, current, what);
    $error("%s", what);
  endtask

  task automatic expect_eq(input string name, input logic [191:0] got, input logic [191:0] wanted);
    checks++;
    if (got !== wanted)
      fail($sformatf("%s expected %h got %h", name, wanted, got));
  endtask

  task automatic finish_run();
    $display("%0d checks (%0d on lane outputs), %0d errors, %0d edges", checks, lane_checks, errors, edge_count);
    if (errors == 0 && checks < MIN_CHECKS)
      fail($sformatf("only %0d checks made", checks));
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Only the stress rounds and the full engine round need the whole edge history
  initial begin
    int limit = 24560;
    if ($test$plusargs("test=adapt_all") || $test$plusargs("test=stress")) limit = MAX_EDGES - 16;
    if ($test$plusargs("test=hazards") || $test$plusargs("test=reset_sweep")) limit = HAZARD_EDGES;
    #(period_ns * limit);
    fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Vector loading
  // ---------------------------------------------------------------------------

  task automatic load_lane(input int lane, input string dir, input bit with_expect);
    int n = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      stim_load[i]   = {1'b1, STIM_BITS'(0)};
      expect_load[i] = {1'b1, EXPECT_BITS'(0)};
    end
    for (int i = 0; i < 16; i++) config_load[i] = {1'b1, 32'h0};
    $readmemh({dir, "stim.hex"}, stim_load);
    $readmemh({dir, "config.hex"}, config_load);
    if (with_expect) $readmemh({dir, "expect.hex"}, expect_load);

    while (n < MAX_LINES && !stim_load[n][STIM_BITS]) begin
      stim_mem[lane][n] = stim_load[n][147:0];
      n++;
    end
    stim_lines[lane] = n;
    n = 0;
    while (n < MAX_LINES && !expect_load[n][EXPECT_BITS]) begin
      expect_mem[lane][n] = expect_load[n][63:0];
      n++;
    end
    expect_lines[lane] = n;
    for (int i = 0; i < 9; i++) config_mem[lane][i] = config_load[i][31:0];
    ffe_taps = config_load[8][7:0];

    if (config_load[8][32]) fail({dir, "config.hex is short"});
    if (stim_lines[lane] == 0 || stim_lines[lane] + DRAIN >= MAX_LINES) fail({dir, "stim.hex length"});
    if (with_expect && expect_lines[lane] != stim_lines[lane] + DRAIN)
      fail($sformatf("%sexpect.hex has %0d lines for %0d stim lines", dir, expect_lines[lane], stim_lines[lane]));
  endtask

  // Decisions and error signs of every valid word, to rebuild captures
  task automatic load_words(input int lane, input string dir);
    int n = 0;
    for (int i = 0; i < MAX_LINES; i++) words_load[i] = {1'b1, 72'h0};
    $readmemh({dir, "words.hex"}, words_load);
    while (n < MAX_LINES && !words_load[n][72]) begin
      words_mem[lane][n] = words_load[n][71:0];
      n++;
    end
    word_count[lane] = n;
    n = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      line_word[lane][line] = NONE;
      if (line < stim_lines[lane] && stim_mem[lane][line][144]) begin
        line_word[lane][line] = n;
        word_line[lane][n]    = line;
        n++;
      end
    end
    if (n != word_count[lane])
      fail($sformatf("%swords.hex has %0d lines for %0d valid words", dir, word_count[lane], n));
  endtask

  // Status codes 0, 1, 2, 6 and 7 after the drain, with 4 and 5 after 2 in the final revision
  task automatic load_status(input int lane, input string dir);
    int lines = FINAL ? 7 : 5;
    for (int i = 0; i < 8; i++) status_load[i] = {1'b1, 32'h0};
    $readmemh({dir, "status.hex"}, status_load);
    for (int i = 0; i < lines; i++) status_mem[lane][i] = status_load[i][31:0];
    if (status_load[lines - 1][32] || !status_load[lines][32])
      fail($sformatf("%sstatus.hex does not hold %0d lines", dir, lines));
  endtask

  task automatic load_workload();
    for (int lane = 0; lane < LANES; lane++)
      load_lane(lane, $sformatf("%stop_workload/lane%0d/", CASES, lane), 1'b1);
  endtask

  task automatic load_adapt(input int lane);
    load_lane(lane, {CASES, "top_adapt/"}, 1'b0);
    for (int i = 0; i < 8192; i++) engine_mem[i] = {1'b1, 32'h0};
    $readmemh({CASES, "top_adapt/engine.hex"}, engine_mem);
    engine_lines = 0;
    while (engine_lines < 8192 && !engine_mem[engine_lines][32]) engine_lines++;
    if (engine_lines < 5 || engine_lines % 5 != 0) fail($sformatf("engine.hex has %0d lines", engine_lines));
  endtask

  // ---------------------------------------------------------------------------
  // Lane streams and output checks (every negedge, ahead of the host)
  // ---------------------------------------------------------------------------

  function automatic int fed_at(input int lane, input int e);
    if (e < 0 || e < epoch[lane]) return NONE;
    return fed_line[lane][e];
  endfunction

  function automatic int last_at(input int lane, input int e);
    if (e < 0 || e < epoch[lane]) return NONE;
    return last_fed[lane][e];
  endfunction

  // The first missing word of a lane being disabled marks where acceptance stopped
  task automatic take_cut(input int lane, input int e, input int line);
    cut_found[lane] = 1'b1;
    cut_mode[lane]  = 1'b0;
    cut_edge[lane]  = e - LATENCY;
    for (int x = e - LATENCY; x < e; x++) begin
      fed_line[lane][x] = PAUSE;
      last_fed[lane][x] = line - 1;
    end
    last_line[lane] = line - 1;
    line_next[lane] = line;
    stream_on[lane] = 1'b0;
  endtask

  task automatic check_lane(input int lane, input int e);
    int k, j, l;
    logic [63:0] x;
    logic        got_valid = dec_valid[lane];
    logic [47:0] got_data  = dec_data[48 * lane +: 48];
    logic [6:0]  got_cdr   = cdr_code[7 * lane +: 7];
    if (e < check_from[lane] || e > check_until[lane]) return;
    lane_checks++;

    k = fed_at(lane, e - LATENCY);
    if (k >= 0 && k + LATENCY < expect_lines[lane]) begin
      x = expect_mem[lane][k + LATENCY];
      if (x[63]) begin
        if (cut_mode[lane] && x[62] && got_valid === 1'b0) begin
          take_cut(lane, e, k);
        end else begin
          expect_eq($sformatf("lane %0d dec_valid, line %0d", lane, k + LATENCY), got_valid, x[62]);
          if (x[62] && toggled[lane])
            note_mode(lane, k, got_data);
          else if (x[62])
            expect_eq($sformatf("lane %0d dec_data, line %0d", lane, k + LATENCY), got_data, x[47:0]);
        end
      end
    end else begin
      expect_eq($sformatf("lane %0d dec_valid with no word in flight", lane), got_valid, 0);
    end

    j = last_at(lane, e - 14);
    if (j < 0) begin
      expect_eq($sformatf("lane %0d cdr_code before any word", lane), got_cdr, 0);
    end else begin
      l = (j + 14 < expect_lines[lane]) ? j + 14 : expect_lines[lane] - 1;
      x = expect_mem[lane][l];
      if (x[61])
        expect_eq($sformatf("lane %0d cdr_code, line %0d", lane, l), {1'b0, got_cdr}, x[55:48]);
    end
  endtask

  // Lanes whose PRECODE changes in traffic: each word is matched against its
  // decisions passed through and decoded, and the match is kept by word
  localparam int PASSED = 0;
  localparam int DECODED = 1;
  localparam int EITHER = 2;

  bit toggled [LANES];
  int mode_of [LANES][MAX_LINES];

  function automatic logic [47:0] gray_of(input logic [47:0] decisions);
    logic [47:0] code;
    for (int j = 0; j < SYMBOLS; j++)
      code[2 * j +: 2] = {decisions[2 * j + 1], decisions[2 * j + 1] ^ decisions[2 * j]};
    return code;
  endfunction

  // 1+D mod 4, with the last decision of the word before
  function automatic logic [47:0] decoded_of(input logic [47:0] decisions, input logic [1:0] previous);
    logic [47:0] symbols;
    for (int j = 0; j < SYMBOLS; j++) begin
      symbols[2 * j +: 2] = decisions[2 * j +: 2] + previous;
      previous = decisions[2 * j +: 2];
    end
    return symbols;
  endfunction

  task automatic note_mode(input int lane, input int line, input logic [47:0] got);
    int          word = line_word[lane][line];
    logic [47:0] decisions, passed, decoded;
    if (word < 0) begin
      fail($sformatf("lane %0d word out for line %0d, which holds none", lane, line));
      return;
    end
    decisions = words_mem[lane][word][47:0];
    passed    = gray_of(decisions);
    decoded   = gray_of(decoded_of(decisions, (word > 0) ? words_mem[lane][word - 1][47:46] : 2'd0));
    checks++;
    if (got == passed && got == decoded) mode_of[lane][word] = EITHER;
    else if (got == passed)              mode_of[lane][word] = PASSED;
    else if (got == decoded)             mode_of[lane][word] = DECODED;
    else fail($sformatf("lane %0d word %0d is %h, neither %h passed through nor %h decoded", lane, word, got,
                        passed, decoded));
  endtask

  task automatic drive_lane(input int lane, input int e);
    bit           valid = 1'b0;
    logic [143:0] data  = '0;
    int           line  = PAUSE;
    if (junk_feed[lane]) begin
      valid = 1'b1;
      data  = stim_mem[lane][e % stim_lines[lane]][143:0];
    end else if (repeat_feed[lane]) begin
      valid = 1'b1;
      data  = repeat_word;
    end else if (stream_on[lane] && e >= stream_start[lane] && e != gap_edge[lane] && !pause_at[lane][e] &&
                 line_next[lane] < stim_lines[lane] + DRAIN) begin
      line = line_next[lane];
      line_next[lane]++;
      if (line < stim_lines[lane]) begin
        valid = stim_mem[lane][line][144];
        data  = stim_mem[lane][line][143:0];
      end
      last_line[lane] = line;
    end
    adc_valid[lane]             = valid;
    adc_data[144 * lane +: 144] = data;
    fed_line[lane][e] = line;
    last_fed[lane][e] = last_line[lane];
    if (valid && line >= 0 && line_word[lane][line] >= 0) word_edge[lane][line_word[lane][line]] = e;
    valid_in[lane][e] = valid && line >= 0;
  endtask

  task automatic check_axi_outputs(input int e);
    logic [40:0] sample = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                           s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    bit aligned;
    axi_out_at[e]   = sample;
    host_edge_at[e] = (e == next_axi_edge);
    if (trace && e > 0 && sample != axi_out_at[e - 1])
      $display("edge %0d: aw %b w %b b %b/%b ar %b r %b/%b %h  host edge %b phase %b", e, s_axi_awready,
               s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
               s_axi_rdata, host_edge_at[e], axi_phase);
    if (e < monitor_from + 2) return;

    // Outputs change only at the slave's own edges, never at two in a row
    aligned = (e - 1 < align_off_from) || (e - 1 > align_off_to);
    checks++;
    if (axi_out_at[e] != axi_out_at[e - 1] && axi_out_at[e - 1] != axi_out_at[e - 2])
      fail($sformatf("AXI outputs changed at consecutive core edges %0d and %0d", e - 2, e - 1));
    if (aligned && axi_out_at[e] != axi_out_at[e - 1] && !host_edge_at[e - 1])
      fail($sformatf("AXI outputs changed at core edge %0d, which is not an AXI edge", e - 1));

    if (stale_check && host_edge_at[e]) begin
      if (s_axi_bvalid && !b_expected) fail("bvalid with no write outstanding");
      if (s_axi_rvalid && !r_expected) fail("rvalid with no read outstanding");
    end
  endtask

  always @(negedge core_clk) begin
    int e;
    e = edge_count;
    if (e < MAX_EDGES) begin
      check_axi_outputs(e);
      for (int lane = 0; lane < LANES; lane++) check_lane(lane, e);
      for (int lane = 0; lane < LANES; lane++) drive_lane(lane, e);
      valid_out[e] = dec_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Host timing
  // ---------------------------------------------------------------------------

  // The host acts just after each negedge, after the lane process
  task automatic tick();
    @(negedge core_clk);
    #0.01;
    now = edge_count;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_until(input int e);
    while (now < e) tick();
  endtask

  // Sample point of the next host AXI edge
  task automatic before_axi_edge();
    do tick(); while (edge_count != next_axi_edge);
  endtask

  // Just after the host AXI edge that has been sampled, or the next one
  task automatic after_axi_edge();
    tick();
    while (last_axi_edge != edge_count - 1) tick();
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite host
  // ---------------------------------------------------------------------------

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    resp = NO_RESPONSE;
    after_axi_edge();
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    for (int i = 0; i < AXI_WAIT; i++) begin
      before_axi_edge();
      if (s_axi_bvalid && aw_done && w_done) begin
        resp       = s_axi_bresp;
        b_edge     = now;
        b_expected = 1'b0;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_edge = now;
      end
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (aw_done && w_done) b_expected = 1'b1;
      after_axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done)  s_axi_wvalid  = 1'b0;
    end
    if (resp === NO_RESPONSE) fail($sformatf("write of %h got no response", addr));
    after_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read_start(input logic [15:0] addr);
    after_axi_edge();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    for (int i = 0; i < AXI_WAIT; i++) begin
      before_axi_edge();
      if (s_axi_arready) begin
        ar_edge    = now;
        r_expected = 1'b1;
        break;
      end
      if (i == AXI_WAIT - 1) fail($sformatf("read of %h was never accepted", addr));
    end
    after_axi_edge();
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_finish(output logic [1:0] resp, output logic [31:0] data);
    resp = NO_RESPONSE;
    data = '0;
    if (!r_expected) return;
    if (last_axi_edge != edge_count - 1) after_axi_edge();
    s_axi_rready = 1'b1;
    for (int i = 0; i < AXI_WAIT; i++) begin
      before_axi_edge();
      if (s_axi_rvalid) begin
        resp       = s_axi_rresp;
        data       = s_axi_rdata;
        r_edge     = now;
        r_expected = 1'b0;
        break;
      end
    end
    if (resp === NO_RESPONSE) fail("read got no response");
    after_axi_edge();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [1:0] resp, output logic [31:0] data);
    axi_read_start(addr);
    axi_read_finish(resp, data);
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    expect_eq($sformatf("write response of %h", addr), resp, wanted);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [1:0] wanted_resp, input logic [31:0] wanted);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    expect_eq($sformatf("read response of %h", addr), resp, wanted_resp);
    expect_eq($sformatf("read data of %h", addr), data, wanted);
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, resp, data);
    expect_eq($sformatf("read response of %h", addr), resp, OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] id_value();
    return {16'h5DFE, ffe_taps, 8'(FINAL)};
  endfunction

  task automatic reset_all();
    for (int lane = 0; lane < LANES; lane++) begin
      stream_on[lane]    = 1'b0;
      junk_feed[lane]    = 1'b0;
      repeat_feed[lane]  = 1'b0;
      toggled[lane]      = 1'b0;
      cut_mode[lane]     = 1'b0;
      cut_found[lane]    = 1'b0;
      cut_edge[lane]     = -1;
      stream_start[lane] = MAX_EDGES;
      check_from[lane]   = MAX_EDGES;
      check_until[lane]  = MAX_EDGES;
      epoch[lane]        = 0;
      line_next[lane]    = 0;
      last_line[lane]    = NONE;
      gap_edge[lane]     = -1;
    end
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    wait_edges(12);
    after_axi_edge();
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    wait_edges(16);
    monitor_from = now;
    for (int lane = 0; lane < LANES; lane++) check_from[lane] = now + 2;
    read_expect(ID, OKAY, id_value());
  endtask

  function automatic logic [31:0] code7_value();
    return {24'b0, 4'(FINAL), ffe_taps[3:0]};
  endfunction

  // Register image of a lane's config.hex
  function automatic logic [31:0] config_value(input int lane, input logic [15:0] offset);
    logic [31:0] thresh = config_mem[lane][3];
    case (offset)
      FFE_COEF:    return config_mem[lane][0];
      DFE_H1:      return {24'b0, config_mem[lane][1][7:0]};
      DFE_TAIL:    return config_mem[lane][2];
      THRESH_LOW:  return {6'b0, thresh[19:10], 6'b0, thresh[9:0]};
      THRESH_HIGH: return {22'b0, thresh[29:20]};
      DLEV:        return {23'b0, config_mem[lane][4][8:0]};
      CDR_CTRL:    return {23'b0, config_mem[lane][7][0], 1'b0, config_mem[lane][6][2:0], 1'b0,
                           config_mem[lane][5][2:0]};
      PRECODE:     return {31'b0, stim_mem[lane][0][147]};
      default:     return '0;
    endcase
  endfunction

  task automatic program_lane(input int lane);
    write_expect(lane_reg(lane, FFE_COEF),    config_value(lane, FFE_COEF), OKAY);
    write_expect(lane_reg(lane, DFE_H1),      config_value(lane, DFE_H1), OKAY);
    write_expect(lane_reg(lane, DFE_TAIL),    config_value(lane, DFE_TAIL), OKAY);
    write_expect(lane_reg(lane, THRESH_LOW),  config_value(lane, THRESH_LOW), OKAY);
    write_expect(lane_reg(lane, THRESH_HIGH), config_value(lane, THRESH_HIGH), OKAY);
    write_expect(lane_reg(lane, DLEV),        config_value(lane, DLEV), OKAY);
    write_expect(lane_reg(lane, CDR_CTRL),    config_value(lane, CDR_CTRL), OKAY);
    if (FINAL) write_expect(lane_reg(lane, PRECODE), config_value(lane, PRECODE), OKAY);
  endtask

  task automatic verify_lane(input int lane);
    logic [15:0] offsets [7] = '{FFE_COEF, DFE_H1, DFE_TAIL, THRESH_LOW, THRESH_HIGH, DLEV, CDR_CTRL};
    foreach (offsets[i]) read_expect(lane_reg(lane, offsets[i]), OKAY, config_value(lane, offsets[i]));
    if (FINAL) read_expect(lane_reg(lane, PRECODE), OKAY, config_value(lane, PRECODE));
  endtask

  // Every writable bit of every lane register written, and held at 0 and at 1
  // while other bytes are written, through its own slice
  task automatic walk_lane_registers(input int lane);
    logic [15:0] offsets  [8] = '{FFE_COEF, DFE_H1, DFE_TAIL, THRESH_LOW, THRESH_HIGH, DLEV, CDR_CTRL, STAT_SEL};
    logic [31:0] writable [8] = '{32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h03FF_03FF,
                                  32'h0000_03FF, 32'h0000_01FF, 32'h0000_0177, 32'h0000_0007};
    logic [31:0] data     [8] = '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0};
    logic [3:0]  strobes  [8] = '{4'hF, 4'h8, 4'h1, 4'h8, 4'h2, 4'h4, 4'h1, 4'hF};
    logic [31:0] held, bytes;
    logic [1:0]  resp;
    foreach (offsets[i]) begin
      held = '0;
      foreach (strobes[k]) begin
        bytes = {{8{strobes[k][3]}}, {8{strobes[k][2]}}, {8{strobes[k][1]}}, {8{strobes[k][0]}}};
        held  = (held & ~bytes) | (data[k] & bytes);
        axi_write(lane_reg(lane, offsets[i]), data[k], strobes[k], resp);
        expect_eq($sformatf("write response of %h, strobes %h", lane_reg(lane, offsets[i]), strobes[k]), resp, OKAY);
        read_expect(lane_reg(lane, offsets[i]), OKAY, held & writable[i]);
      end
    end
  endtask

  task automatic start_streams(input logic [7:0] mask, input int start);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        line_next[lane]    = 0;
        last_line[lane]    = NONE;
        stream_start[lane] = start;
        stream_on[lane]    = 1'b1;
      end
  endtask

  function automatic bit streams_done(input logic [7:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && line_next[lane] < stim_lines[lane] + DRAIN) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_streams(input logic [7:0] mask);
    while (!streams_done(mask)) tick();
    wait_edges(4);
  endtask

  function automatic int valid_words(input int lane);
    int n = 0;
    for (int i = 0; i < stim_lines[lane]; i++) if (stim_mem[lane][i][144]) n++;
    return n;
  endfunction

  // Poll a register until (value & mask) == wanted
  task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] wanted,
                      input int limit, input string what, output logic [31:0] value);
    int start = now;
    do begin
      read_ok(addr, value);
      if (now - start > limit) begin
        fail($sformatf("%s: %h reads %h after %0d cycles", what, addr, value, now - start));
        return;
      end
    end while ((value & mask) != wanted);
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_figures(input int first_edge);
    int best_start = 0, best_length = 0, run_start = 0, run_length = 0;
    int latency = -1, in_edge = -1, out_edge = -1, symbols = 0;
    for (int e = first_edge; e < now; e++) begin
      bit all_valid = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (!valid_in[lane][e]) all_valid = 1'b0;
      if (all_valid) begin
        if (run_length == 0) run_start = e;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start  = run_start;
        end
      end else begin
        run_length = 0;
      end
    end
    for (int e = first_edge; e < now && in_edge < 0; e++) if (valid_in[0][e]) in_edge = e;
    for (int e = first_edge; e < now && out_edge < 0; e++) if (valid_out[e][0]) out_edge = e;
    latency = out_edge - in_edge;
    if (in_edge < 0 || out_edge < 0 || best_length < 64) begin
      fail("no sustained window of valid words on every lane");
      return;
    end
    for (int e = best_start + latency; e < best_start + best_length + latency; e++)
      symbols += 24 * $countones(valid_out[e]);
    $display("FIGURE symbols_per_cycle %0.2f", real'(symbols) / best_length);
    $display("FIGURE latency_cycles %0d", latency);
    expect_eq("latency", latency, LATENCY);
    expect_eq("decision symbols over the sustained window", symbols, 192 * best_length);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] value;
    load_workload();
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 4);
    wait_streams(8'hFF);
    report_figures(stream_start[0]);

    read_expect(LANE_STATE, OKAY, 32'h0000_00FF);
    read_expect(ENGINE_STATUS, OKAY, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_expect(lane_reg(lane, STAT_SEL), 32'd1, OKAY);
      read_expect(lane_reg(lane, STAT_DATA), OKAY, valid_words(lane));
    end
  endtask

  task automatic run_regs();
    logic [1:0]  resp;
    logic [31:0] data;
    int n = 0;
    load_workload();
    for (int i = 0; i < 2048; i++) ops_mem[i] = {1'b1, 96'h0};
    $readmemh({CASES, "top_regs/ops.hex"}, ops_mem);
    while (n < 2048 && !ops_mem[n][96]) n++;
    ops_lines = n;
    if (ops_lines < 100) fail($sformatf("ops.hex has %0d lines", ops_lines));
    reset_all();

    for (int i = 0; i < ops_lines; i++) begin
      logic [95:0] op = ops_mem[i][95:0];
      if (op[95:92] == 4'd1) begin
        axi_write(op[91:76], op[75:44], op[43:40], resp);
        expect_eq($sformatf("op %0d write response of %h", i, op[91:76]), resp, op[37:36]);
      end else if (op[95:92] == 4'd2) begin
        axi_read(op[91:76], resp, data);
        expect_eq($sformatf("op %0d read response of %h", i, op[91:76]), resp, op[37:36]);
        expect_eq($sformatf("op %0d read data of %h", i, op[91:76]), data, op[31:0]);
      end else begin
        fail($sformatf("op %0d has code %0d", i, op[95:92]));
      end
    end

    // A write and a read offered together: the write is served first
    write_and_read(lane_reg(2, STAT_SEL), 32'd5, lane_reg(2, STAT_SEL));
    write_and_read(lane_reg(6, DFE_TAIL), 32'h1234_5678, lane_reg(6, DFE_TAIL));
  endtask

  task automatic write_and_read(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr);
    bit aw_done = 1'b0, w_done = 1'b0, ar_done = 1'b0, b_done = 1'b0, r_done = 1'b0;
    after_axi_edge();
    s_axi_awaddr  = waddr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = wdata;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = raddr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    for (int i = 0; i < AXI_WAIT && !(b_done && r_done); i++) begin
      before_axi_edge();
      if (s_axi_bvalid && aw_done && w_done && !b_done) begin
        b_done = 1'b1;
        b_expected = 1'b0;
        expect_eq("write response with a read alongside", s_axi_bresp, OKAY);
      end
      if (s_axi_rvalid && ar_done && !r_done) begin
        r_done = 1'b1;
        r_expected = 1'b0;
        expect_eq("read response with a write alongside", s_axi_rresp, OKAY);
        expect_eq("read data with a write alongside", s_axi_rdata, wdata);
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   w_done  = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (aw_done && w_done && !b_done) b_expected = 1'b1;
      if (ar_done && !r_done) r_expected = 1'b1;
      after_axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done)  s_axi_wvalid  = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      if (b_done)  s_axi_bready  = 1'b0;
      if (r_done)  s_axi_rready  = 1'b0;
    end
    if (!(b_done && r_done)) fail("write and read offered together did not both complete");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // Disable one lane in mid-traffic, check it drains and stops, then resume it
  task automatic run_lane_disable();
    localparam int LANE = 3;
    logic [31:0] value;
    logic [1:0]  resp;
    int disable_start, stopped_edge;
    load_workload();
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 4);
    wait_until(stream_start[0] + 400);

    // One-cycle gap just ahead of the write that clears the enable bit
    after_axi_edge();
    gap_edge[LANE] = now + 1;
    cut_mode[LANE] = 1'b1;
    disable_start  = now;
    axi_write(LANE_ENABLE, 32'h0000_00FF & ~(32'h1 << LANE), 4'hF, resp);
    expect_eq("disable write response", resp, OKAY);
    read_ok(LANE_STATE, value);
    expect_eq("draining lane not RUNNING", value[LANE], 0);

    poll(LANE_STATE, 32'h1 << (8 + LANE), 32'h1 << (8 + LANE), 200, "lane never STOPPED", value);
    stopped_edge = r_edge;
    expect_eq("LANE_STATE once stopped", value, 32'h0000_00FF & ~(32'h1 << LANE) | (32'h1 << (8 + LANE)));
    if (!cut_found[LANE]) begin
      fail("the disabled lane never stopped delivering words");
    end else begin
      $display("lane %0d: disable write from edge %0d (accepted %0d, response %0d), last word in at edge %0d, STOPPED read at %0d",
               LANE, disable_start, aw_edge, b_edge, cut_edge[LANE] - 1, stopped_edge);
      if (cut_edge[LANE] < aw_edge || cut_edge[LANE] > b_edge + 1)
        fail($sformatf("ADC acceptance stopped at edge %0d, outside the disable write (%0d to %0d)",
                       cut_edge[LANE], aw_edge, b_edge));
      if (stopped_edge < cut_edge[LANE] + 16)
        fail($sformatf("lane STOPPED by edge %0d, less than 16 cycles after acceptance stopped at %0d",
                       stopped_edge, cut_edge[LANE]));
    end

    // Status and capture of the stopped lane are refused, configuration is not
    read_expect(lane_reg(LANE, STAT_DATA), SLVERR, 0);
    read_expect(lane_reg(LANE, CAP_CTRL), SLVERR, 0);
    write_expect(lane_reg(LANE, CAP_CTRL), 32'h1, SLVERR);
    read_expect(window(LANE, 0, 0), SLVERR, 0);
    read_expect(window(LANE, 127, 7), SLVERR, 0);
    write_expect(window(LANE, 5, 1), 32'hFFFF_FFFF, SLVERR);
    read_expect(lane_reg(LANE, DFE_H1), OKAY, {24'b0, config_mem[LANE][1][7:0]});
    write_expect(lane_reg(LANE, DFE_H1), {24'b0, ~config_mem[LANE][1][7:0]}, OKAY);
    read_expect(lane_reg(LANE, DFE_H1), OKAY, {24'b0, ~config_mem[LANE][1][7:0]});
    write_expect(lane_reg(LANE, DFE_H1), {24'b0, config_mem[LANE][1][7:0]}, OKAY);
    write_expect(lane_reg(LANE, STAT_SEL), 32'd7, OKAY);
    read_expect(lane_reg(LANE, STAT_SEL), OKAY, 32'd7);
    write_expect(lane_reg(LANE + 1, STAT_SEL), 32'd7, OKAY);
    read_expect(lane_reg(LANE + 1, STAT_DATA), OKAY, code7_value());

    // Re-enable and resume from the first word that was not accepted
    write_expect(LANE_ENABLE, 32'h0000_00FF, OKAY);
    poll(LANE_STATE, 32'h0000_FFFF, 32'h0000_00FF, 200, "lane never RUNNING again", value);
    read_expect(lane_reg(LANE, CAP_CTRL), OKAY, 0);
    read_expect(lane_reg(LANE, STAT_DATA), OKAY, code7_value());
    stream_start[LANE] = now + 2;
    stream_on[LANE]    = 1'b1;

    // Enable again while another lane drains: taken up when the drain ends
    cut_mode[LANE + 2] = 1'b1;
    write_expect(LANE_ENABLE, 32'h0000_00FF & ~(32'h1 << (LANE + 2)), OKAY);
    write_expect(LANE_ENABLE, 32'h0000_00FF, OKAY);
    poll(LANE_STATE, 32'h0000_FFFF, 32'h0000_00FF, 200, "lane enabled while draining never RUNNING", value);
    if (!cut_found[LANE + 2])
      fail("lane disabled and enabled again never stopped delivering words");
    else if (r_edge < cut_edge[LANE + 2] + 18)
      fail($sformatf("lane RUNNING again by edge %0d, acceptance stopped at %0d", r_edge, cut_edge[LANE + 2]));
    $display("lane %0d: disabled and enabled again, last word in at edge %0d, RUNNING read at %0d",
             LANE + 2, cut_edge[LANE + 2] - 1, r_edge);
    stream_start[LANE + 2] = now + 2;
    stream_on[LANE + 2]    = 1'b1;

    wait_streams(8'hFF);
    if (lane_checks < 8 * 1500) fail("too few lane output checks");
  endtask

  // Disable a lane while the engine captures it: the pass aborts and the engine goes on
  task automatic run_engine_abort();
    localparam int LANE = 2;
    logic [31:0] original  [4];
    logic [31:0] next_lane [4];
    logic [31:0] value;
    logic [1:0]  resp;
    int aborted_edge;
    int step;
    load_workload();
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 4);
    wait_until(stream_start[0] + 20);

    read_ok(lane_reg(LANE, FFE_COEF), original[0]);
    read_ok(lane_reg(LANE, DFE_H1),   original[1]);
    read_ok(lane_reg(LANE, DFE_TAIL), original[2]);
    read_ok(lane_reg(LANE, DLEV),     original[3]);
    for (int i = 0; i < 3; i++) read_ok(lane_reg(LANE + 1, 4 * i), next_lane[i]);
    read_ok(lane_reg(LANE + 1, DLEV), next_lane[3]);

    // Lanes 2 and 3, adapting h[1] and dlev only
    check_until[LANE + 1] = now;
    write_expect(ENGINE_CTRL, 32'h000A_0001 | (32'h3 << (8 + LANE)), OKAY);
    poll(ENGINE_STATUS, 32'h0000_000F, {28'b0, 3'(LANE), 1'b1}, 100, "engine never took lane 2", value);
    poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h1, 100, "engine capture never started", value);

    cut_mode[LANE] = 1'b1;
    write_expect(LANE_ENABLE, 32'h0000_00FF & ~(32'h1 << LANE), OKAY);
    poll(ENGINE_STATUS, 32'h0000_FF00, 32'h0000_0100, 100, "aborted count never rose", value);
    aborted_edge = now;
    expect_eq("completed passes at the abort", value[31:16], 0);
    poll(ENGINE_STATUS, 32'h0000_000F, {28'b0, 3'(LANE + 1), 1'b1}, 200, "engine never went on to lane 3", value);
    poll(ENGINE_STATUS, 32'hFFFF_0000, 32'h0001_0000, 3000, "engine never completed the next pass", value);
    expect_eq("aborted count after the next pass", value[15:8], 1);
    if (!cut_found[LANE]) fail("the disabled lane never stopped delivering words");

    read_expect(lane_reg(LANE, FFE_COEF), OKAY, original[0]);
    read_expect(lane_reg(LANE, DFE_H1),   OKAY, original[1]);
    read_expect(lane_reg(LANE, DFE_TAIL), OKAY, original[2]);
    read_expect(lane_reg(LANE, DLEV),     OKAY, original[3]);
    read_expect(LANE_STATE, OKAY, 32'h0000_00FF & ~(32'h1 << LANE) | (32'h1 << (8 + LANE)));

    // Groups that are off stay put on lane 3, the others move by at most one step
    read_expect(lane_reg(LANE + 1, FFE_COEF), OKAY, next_lane[0]);
    read_expect(lane_reg(LANE + 1, DFE_TAIL), OKAY, next_lane[2]);
    read_ok(lane_reg(LANE + 1, DFE_H1), value);
    checks++;
    step = int'($signed(value[7:0])) - int'($signed(next_lane[1][7:0]));
    if (step > 1 || step < -1 || value[31:8] != 0)
      fail($sformatf("lane 3 h[1] went from %h to %h in one pass", next_lane[1], value));
    read_ok(lane_reg(LANE + 1, DLEV), value);
    checks++;
    step = int'(value) - int'(next_lane[3]);
    if (step > 1 || step < -1)
      fail($sformatf("lane 3 dlev went from %h to %h in one pass", next_lane[3], value));
    write_expect(ENGINE_CTRL, 32'h000F_0000, OKAY);
  endtask

  // Find the capture start by matching captured word 0 against the valid words
  function automatic int find_start(input int lane, input logic [143:0] samples);
    int word = 0;
    for (int i = 0; i < stim_lines[lane]; i++)
      if (stim_mem[lane][i][144]) begin
        if (stim_mem[lane][i][143:0] == samples) return word;
        word++;
      end
    return -1;
  endfunction

  function automatic logic [143:0] stim_word(input int lane, input int index);
    int word = 0;
    for (int i = 0; i < stim_lines[lane]; i++)
      if (stim_mem[lane][i][144]) begin
        if (word == index) return stim_mem[lane][i][143:0];
        word++;
      end
    return '0;
  endfunction

  task automatic read_samples(input int lane, input int word, output logic [143:0] samples);
    logic [31:0] data;
    logic [1:0]  resp;
    for (int seg = 0; seg < 5; seg++) begin
      axi_read(window(lane, word, seg), resp, data);
      expect_eq($sformatf("capture window response, word %0d segment %0d", word, seg), resp, OKAY);
      if (seg < 4) samples[32 * seg +: 32] = data;
      else         samples[143:128] = data[15:0];
    end
  endtask

  function automatic logic [7:0] step8(input logic [7:0] value, input logic [1:0] sign);
    if (sign == 2'b01 && value != 8'h7F) return value + 8'd1;
    if (sign == 2'b11 && value != 8'h80) return value - 8'd1;
    return value;
  endfunction

  // One engine pass on one lane, checked against the model
  task automatic run_adapt(input bit collide);
    int lane  = collide ? 5 : 6;
    int delay = 60;
    logic [31:0]  value, status;
    logic [143:0] samples;
    logic [1:0]   resp;
    logic [7:0]   host_h1;
    int start, host_arm;
    if (!collide) void'($value$plusargs("lane=%d", lane));
    load_adapt(lane);
    reset_all();
    check_until[lane] = now;
    program_lane(lane);
    start_streams(8'h01 << lane, now + 4);

    if (collide) begin
      // Before any capture, and a host capture of its own
      read_expect(window(lane, 0, 0), SLVERR, 0);
      read_expect(lane_reg(lane, CAP_CTRL), OKAY, 0);
      write_expect(lane_reg(lane, CAP_CTRL), 32'h1, OKAY);
      read_expect(window(lane, 3, 1), SLVERR, 0);
      poll(lane_reg(lane, CAP_CTRL), 32'h3, 32'h2, 600, "host capture never completed", value);
      read_samples(lane, 0, samples);
      start = find_start(lane, samples);
      if (start < 0) fail("host capture word 0 is not a stimulus word");
      read_samples(lane, 127, samples);
      expect_eq("host capture word 127 samples", samples, stim_word(lane, start + 127));
    end else begin
      void'($value$plusargs("delay=%d", delay));
      wait_until(stream_start[lane] + delay);
    end

    // Engine on this lane only, every group
    write_expect(ENGINE_CTRL, 32'h000F_0001 | (32'h1 << (8 + lane)), OKAY);
    poll(lane_reg(lane, CAP_CTRL), 32'h3, 32'h1, 200, "engine capture never started", value);

    if (collide) begin
      read_expect(window(lane, 0, 0), SLVERR, 0);
      wait_edges(40);
      write_expect(lane_reg(lane, CAP_CTRL), 32'h1, SLVERR);
      host_arm = aw_edge;
    end

    poll(lane_reg(lane, CAP_CTRL), 32'h3, 32'h2, 600, "engine capture never completed", value);
    if (collide) begin
      int words = 0, word_edge = -1;
      for (int e = host_arm + 1; e < now && words < 128; e++)
        if (valid_in[lane][e]) begin
          words++;
          word_edge = e;
        end
      $display("refused host arm at edge %0d, engine capture seen full at edge %0d after %0d more valid words",
               host_arm, r_edge, words);
      if (words == 128 && r_edge >= word_edge + 10)
        fail("the engine capture completed only after a restart by the refused host arm");
    end

    read_ok(ENGINE_STATUS, status);
    expect_eq("pass in progress after the capture", status[0], 1);
    read_samples(lane, 0, samples);
    start = find_start(lane, samples);
    $display("engine capture starts at valid word %0d", start);
    if (start < 0 || 5 * start + 4 >= engine_lines) begin
      fail($sformatf("capture start %0d is not in engine.hex", start));
      return;
    end
    read_samples(lane, 1, samples);
    expect_eq("captured word 1 samples", samples, stim_word(lane, start + 1));
    read_samples(lane, 100, samples);
    expect_eq("captured word 100 samples", samples, stim_word(lane, start + 100));

    // Host write of h1 during the read phase is kept and then stepped
    host_h1 = config_mem[lane][1][7:0] + 8'h25;
    if (collide) begin
      write_expect(lane_reg(lane, DFE_H1), {24'b0, host_h1}, OKAY);
      read_ok(ENGINE_STATUS, status);
      expect_eq("completed passes after the host write", status[31:16], 0);
    end

    poll(ENGINE_STATUS, 32'hFFFF_0000, 32'h0001_0000, 3000, "engine pass never completed", status);
    stream_on[lane] = 1'b0;
    read_expect(lane_reg(lane, FFE_COEF), OKAY, engine_mem[5 * start][31:0]);
    if (collide)
      read_expect(lane_reg(lane, DFE_H1), OKAY, {24'b0, step8(host_h1, engine_mem[5 * start + 4][9:8])});
    else
      read_expect(lane_reg(lane, DFE_H1), OKAY, engine_mem[5 * start + 1][31:0]);
    read_expect(lane_reg(lane, DFE_TAIL), OKAY, engine_mem[5 * start + 2][31:0]);
    read_expect(lane_reg(lane, DLEV),     OKAY, engine_mem[5 * start + 3][31:0]);
    expect_eq("engine.hex h1 against its sign", engine_mem[5 * start + 1][7:0],
              step8(config_mem[lane][1][7:0], engine_mem[5 * start + 4][9:8]));
    expect_eq("ENGINE_STATUS after the pass", status[15:0], {8'h00, 4'b0, 3'(lane), status[0]});
    write_expect(ENGINE_CTRL, 32'h000F_0000, OKAY);
    part_lane = lane;
    part_turn = collide ? TURN_UPDATE_WINDOW : TURN_REPEAT_PASS;
    wait (part_turn == NONE);
  endtask

  // ---------------------------------------------------------------------------
  // Host write against the engine update
  // ---------------------------------------------------------------------------

  // One pass from reset with the engine enabled at a fixed point of the
  // stream, so that every replay ends its pass at the same edge. A shifted
  // replay slips the host AXI clock by one core cycle after the enable, so
  // that its transfers fall on the other parity of core edges.
  task automatic replay_pass(input int lane, input bit shifted, output int base);
    reset_all();
    check_until[lane] = now;
    program_lane(lane);
    start_streams(8'h01 << lane, now + 4);
    wait_until(stream_start[lane] + 60);
    write_expect(ENGINE_CTRL, 32'h000F_0001 | (32'h1 << (8 + lane)), OKAY);
    base = aw_edge;
    if (replay_offset < 0) replay_offset = base - stream_start[lane];
    if (base - stream_start[lane] != replay_offset)
      fail($sformatf("replayed pass enabled %0d edges into the stream, first one at %0d",
                     base - stream_start[lane], replay_offset));
    if (shifted) begin
      align_off_from = now;
      align_off_to   = now + 16;
      slips_requested++;
      wait_edges(16);
    end
  endtask

  // Read whose handshake is at edge `at`
  task automatic read_at(input logic [15:0] addr, input int at, output logic [31:0] data);
    logic [1:0] resp;
    while (now < at - AXI_LEAD) tick();
    axi_read_start(addr);
    if (ar_edge != at) fail($sformatf("read of %h placed at edge %0d, not %0d", addr, ar_edge, at));
    axi_read_finish(resp, data);
    expect_eq($sformatf("placed read response of %h", addr), resp, OKAY);
  endtask

  // Completed passes seen by a status read whose handshake is at edge `at`
  task automatic status_at(input int at, output bit done);
    logic [31:0] status;
    read_at(ENGINE_STATUS, at, status);
    done = status[31:16] != 0;
  endtask

  task automatic write_h1_at(input int lane, input int at, input logic [7:0] value);
    logic [1:0] resp;
    while (now < at - AXI_LEAD) tick();
    axi_write(lane_reg(lane, DFE_H1), {24'b0, value}, 4'hF, resp);
    expect_eq("placed h1 write response", resp, OKAY);
    if (aw_edge != at) fail($sformatf("h1 write placed at edge %0d, not %0d", aw_edge, at));
  endtask

  // A read with its handshake at edge y sees a pass that ended at edge y+1 or
  // earlier, and a write with its handshake at edge x reaches the register at
  // edge x+3. Handshakes fall on every other edge, so the first read y that
  // sees the pass leaves two edges for its end. A read on the other parity, in
  // a shifted replay, leaves one, the update edge E. Writes then land at E-1,
  // which must be stepped, and at E, E+1 and E+2, which must drop the step.
  // The slice therefore steps h1 at edge E+2, and an h1 read with its
  // handshake at edge y returns h1 as it stood after edge y+2. A read at E-1
  // must see h1 before the pass and a read at E the stepped value, which
  // pins the step to its edge.
  task automatic run_update_window(input int lane);
    logic [31:0] value;
    logic [7:0]  original, host_h1, stepped, calibrated;
    int base, low, high, middle, update;
    bit done;

    // Calibration pass, status polled until the pass completes
    original = config_value(lane, DFE_H1);
    replay_pass(lane, 1'b0, base);
    low  = 0;
    high = -1;
    while (high < 0 && now - base < 3000) begin
      read_ok(ENGINE_STATUS, value);
      if (value[31:16] == 0) low = ar_edge - base;
      else                   high = ar_edge - base;
    end
    if (high < 0) begin
      fail("calibration pass never completed");
      return;
    end
    read_ok(lane_reg(lane, DFE_H1), value);
    if (value[7:0] == original)
      fail("the calibration pass leaves h1 unchanged, so a dropped step cannot be seen");
    calibrated = value[7:0];
    host_h1    = original + 8'h25;
    stepped    = host_h1 + (calibrated - original);

    // Narrow to the first read that sees the pass, then one read on the other parity
    while (high - low > 2) begin
      middle = low + 2 * ((high - low) / 4);
      replay_pass(lane, 1'b0, base);
      status_at(base + middle, done);
      if (done) high = middle;
      else      low = middle;
    end
    replay_pass(lane, 1'b1, base);
    status_at(base + high - 1, done);
    update = done ? high : high + 1;
    if (!done) begin
      replay_pass(lane, 1'b1, base);
      status_at(base + high + 1, done);
      checks++;
      if (!done) fail($sformatf("a read at +%0d sees the pass and one at +%0d does not", high, high + 1));
    end
    $display("update window: pass enabled at offset %0d, first read to see it at +%0d, update edge +%0d",
             replay_offset, high, update);

    // Writes that land just before the update edge and in each edge of the window
    for (int landing = update - 1; landing <= update + 2; landing++) begin
      replay_pass(lane, (landing - 3 - high) % 2 != 0, base);
      write_h1_at(lane, base + landing - 3, host_h1);
      read_ok(lane_reg(lane, DFE_H1), value);
      $display("h1 write of %h landing at update edge %0d reads %h", host_h1, landing - update, value[7:0]);
      expect_eq($sformatf("h1 after a write landing at update edge %0d", landing - update), value,
                {24'b0, (landing < update) ? stepped : host_h1});
    end

    // Reads just before the step and at its edge
    for (int at = update - 1; at <= update; at++) begin
      replay_pass(lane, (at - high) % 2 != 0, base);
      read_at(lane_reg(lane, DFE_H1), base + at, value);
      $display("h1 read at update edge %0d reads %h", at - update, value[7:0]);
      expect_eq($sformatf("h1 read at update edge %0d", at - update), value,
                {24'b0, (at < update) ? original : calibrated});
    end
    write_expect(ENGINE_CTRL, 32'h000F_0000, OKAY);
    stream_on[lane] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Rebuilt captures and engine steps
  // ---------------------------------------------------------------------------

  // Segment of complete word `word` of a capture that starts at valid word `start`
  function automatic logic [31:0] capture_segment(input int lane, input int start, input int word, input int seg);
    int           index = start + word;
    logic [143:0] samples;
    logic [71:0]  result;
    samples = stim_mem[lane][word_line[lane][index]][143:0];
    result  = words_mem[lane][index];
    case (seg)
      0, 1, 2, 3: return samples[32 * seg +: 32];
      4:          return {16'b0, samples[143:128]};
      5:          return result[31:0];
      6:          return {16'b0, result[47:32]};
      default:    return {8'b0, result[71:48]};
    endcase
  endfunction

  task automatic check_capture_word(input int lane, input int start, input int word);
    logic [1:0]  resp;
    logic [31:0] data;
    for (int seg = 0; seg < 8; seg++) begin
      axi_read(window(lane, word, seg), resp, data);
      expect_eq($sformatf("lane %0d window response, word %0d segment %0d", lane, word, seg), resp, OKAY);
      expect_eq($sformatf("lane %0d captured word %0d segment %0d (valid word %0d)", lane, word, seg, start + word),
                data, capture_segment(lane, start, word, seg));
    end
  endtask

  // Capture start from word 0's samples, with room for 128 words
  task automatic capture_start(input int lane, output int start);
    logic [143:0] samples;
    read_samples(lane, 0, samples);
    start = find_start(lane, samples);
    if (start < 0 || start + CAP_WORDS > word_count[lane]) begin
      fail($sformatf("lane %0d capture word 0 is not the first of 128 stimulus words (start %0d)", lane, start));
      start = NONE;
    end
  endtask

  function automatic logic [7:0] saturated_step(input logic [7:0] value, input int delta);
    int next = int'($signed(value)) + delta;
    if (next > 127)  next = 127;
    if (next < -128) next = -128;
    return next[7:0];
  endfunction

  function automatic int sign_of(input int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Engine pass over one repeated word
  // ---------------------------------------------------------------------------

  // Symbol j is m = 24w + j - 1, equalized from sample j - 1
  function automatic int repeat_decision(input int j);
    int v = 4 * REPEAT_SAMPLES[(j + SYMBOLS - 1) % SYMBOLS];
    return (v >= 64) ? 3 : (v >= 0) ? 2 : (v >= -64) ? 1 : 0;
  endfunction

  function automatic logic [31:0] repeat_segment(input int seg);
    logic [47:0] decisions;
    logic [23:0] esigns;
    for (int j = 0; j < SYMBOLS; j++) begin
      decisions[2 * j +: 2] = 2'(repeat_decision(j));
      esigns[j]             = REPEAT_SAMPLES[(j + SYMBOLS - 1) % SYMBOLS] < 0;
    end
    case (seg)
      0, 1, 2, 3: return repeat_word[32 * seg +: 32];
      4:          return {16'b0, repeat_word[143:128]};
      5:          return decisions[31:0];
      6:          return {16'b0, decisions[47:32]};
      default:    return {8'b0, esigns};
    endcase
  endfunction

  function automatic logic [47:0] repeat_gray();
    logic [47:0] code;
    for (int j = 0; j < SYMBOLS; j++) begin
      logic [1:0] d = 2'(repeat_decision(j));
      code[2 * j +: 2] = {d[1], d[1] ^ d[0]};
    end
    return code;
  endfunction

  function automatic logic [31:0] pass_segment(input int lane, input int start, input int word, input int seg);
    if (start == REPEATED) return repeat_segment(seg);
    return capture_segment(lane, start, word, seg);
  endfunction

  // Passes on lane 1 until the engine is switched off. Only dlev steps, and
  // dlev up to 3 leaves every error sign of the word as it is at 0. The lane
  // of the last pass gets the word too, so that a pass the engine began on it
  // completes before the limit.
  task automatic run_repeat_pass(input int previous);
    localparam int LANE = 1;
    localparam logic [31:0] GROUPS = 32'h000B_0000;
    int words [3] = '{0, 77, 127};
    logic [31:0] coef = 32'h0000_4000, h1 = '0, tail = '0, dlev = '0;
    logic [31:0] value, status;
    logic [1:0]  resp;
    int passes;
    repeat_feed[previous] = 1'b1;
    poll(ENGINE_STATUS, 32'h1, 32'h0, 3000, "engine never went idle after the last pass", status);
    repeat_feed[previous] = 1'b0;

    check_until[LANE] = now;
    write_expect(lane_reg(LANE, FFE_COEF),    coef, OKAY);
    write_expect(lane_reg(LANE, DFE_H1),      h1, OKAY);
    write_expect(lane_reg(LANE, DFE_TAIL),    tail, OKAY);
    write_expect(lane_reg(LANE, THRESH_LOW),  32'h0000_03C0, OKAY);
    write_expect(lane_reg(LANE, THRESH_HIGH), 32'h0000_0040, OKAY);
    write_expect(lane_reg(LANE, DLEV),        dlev, OKAY);
    repeat_feed[LANE] = 1'b1;
    wait_edges(40);
    for (int i = 0; i < 24; i++) begin
      tick();
      expect_eq("lane 1 dec_valid on the repeated word", dec_valid[LANE], 1);
      expect_eq("lane 1 dec_data on the repeated word", dec_data[48 * LANE +: 48], repeat_gray());
    end

    read_ok(ENGINE_STATUS, status);
    passes = status[31:16];
    write_expect(ENGINE_CTRL, GROUPS | 32'h1 | (32'h1 << (8 + LANE)), OKAY);
    poll(ENGINE_STATUS, 32'hFFFF_0000, 32'(passes + 1) << 16, 3000, "pass on the repeated word never completed",
         status);
    write_expect(ENGINE_CTRL, GROUPS, OKAY);
    poll(ENGINE_STATUS, 32'h1, 32'h0, 3000, "engine never went idle", status);
    passes = status[31:16] - passes;
    $display("%0d passes on the repeated word", passes);
    checks++;
    if (passes < 1 || passes > 3) fail($sformatf("%0d passes on the repeated word", passes));
    for (int i = 0; i < passes; i++) engine_pass(LANE, REPEATED, 4'b1011, coef, h1, tail, dlev);

    foreach (words[i])
      for (int seg = 0; seg < 8; seg++) begin
        axi_read(window(LANE, words[i], seg), resp, value);
        expect_eq($sformatf("repeated word capture response, word %0d segment %0d", words[i], seg), resp, OKAY);
        expect_eq($sformatf("repeated word capture, word %0d segment %0d", words[i], seg), value,
                  repeat_segment(seg));
      end
    read_expect(lane_reg(LANE, FFE_COEF), OKAY, coef);
    read_expect(lane_reg(LANE, DFE_H1),   OKAY, h1);
    read_expect(lane_reg(LANE, DFE_TAIL), OKAY, tail);
    read_expect(lane_reg(LANE, DLEV),     OKAY, dlev);
    repeat_feed[LANE] = 1'b0;
  endtask

  // Coefficients after one pass over the capture that starts at valid word `start`
  task automatic engine_pass(input int lane, input int start, input logic [3:0] groups,
                             inout logic [31:0] coef, inout logic [31:0] h1,
                             inout logic [31:0] tail, inout logic [31:0] dlev);
    int acc_h [6];
    int acc_c [4];
    int acc_dlev = 0;
    int level;
    bit decision_high [CAP_WORDS * SYMBOLS];
    bit error_low     [CAP_WORDS * SYMBOLS];
    bit sample_high   [CAP_WORDS * SYMBOLS];
    foreach (acc_h[k]) acc_h[k] = 0;
    foreach (acc_c[k]) acc_c[k] = 0;

    // Position 24w + j holds D[m], esign[m] and x[m + 1] for m = 24w + j - 1
    for (int w = 0; w < CAP_WORDS; w++)
      for (int j = 0; j < SYMBOLS; j++) begin
        decision_high[SYMBOLS * w + j] = pass_segment(lane, start, w, 5 + j / 16)[2 * (j % 16) + 1];
        error_low[SYMBOLS * w + j]     = pass_segment(lane, start, w, 7)[j];
        sample_high[SYMBOLS * w + j]   = !pass_segment(lane, start, w, (6 * j + 5) / 32)[(6 * j + 5) % 32];
      end

    // Words 1 to 127
    for (int p = SYMBOLS; p < CAP_WORDS * SYMBOLS; p++) begin
      int s = error_low[p] ? -1 : 1;
      for (int k = 1; k <= 5; k++) acc_h[k] += decision_high[p - k] ? s : -s;
      acc_dlev += decision_high[p] ? s : -s;
      for (int k = 0; k < 4 && k < int'(ffe_taps); k++)
        if (k != 1) acc_c[k] += sample_high[p - k] ? s : -s;
    end
    $display("lane %0d pass from valid word %0d: A_h %0d %0d %0d %0d %0d, A_dlev %0d, A_c0 %0d A_c2 %0d A_c3 %0d",
             lane, start, acc_h[1], acc_h[2], acc_h[3], acc_h[4], acc_h[5], acc_dlev, acc_c[0], acc_c[2], acc_c[3]);

    if (groups[0])
      for (int k = 0; k < 4 && k < int'(ffe_taps); k++)
        if (k != 1) coef[8 * k +: 8] = saturated_step(coef[8 * k +: 8], -sign_of(acc_c[k]));
    if (groups[1]) h1[7:0] = saturated_step(h1[7:0], sign_of(acc_h[1]));
    if (groups[2])
      for (int k = 2; k <= 5; k++) tail[8 * (k - 2) +: 8] = saturated_step(tail[8 * (k - 2) +: 8], sign_of(acc_h[k]));
    if (groups[3]) begin
      level = int'(dlev[8:0]) + sign_of(acc_dlev);
      if (level < 0)   level = 0;
      if (level > 511) level = 511;
      dlev = 32'(level);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stress and full engine round
  // ---------------------------------------------------------------------------

  // Harsh configurations on all lanes at once, programmed and read back through AXI.
  // The cases are rotated over the lanes with a core reset between rounds, so every
  // lane instance meets every saturation, and the exact-rail case ends the run.
  // Burst counts held three times a lane while the first round's traffic
  // runs, each read twice and with the longest burst of the same interval
  task automatic hold_in_traffic(output int bursts [LANES], output int longest [LANES]);
    logic [31:0] first, again, length;
    foreach (bursts[lane]) begin
      bursts[lane]  = 0;
      longest[lane] = 0;
    end
    for (int turn = 0; turn < 3; turn++)
      for (int lane = 0; lane < LANES; lane++) begin
        write_expect(lane_reg(lane, STAT_SEL), 32'd4, OKAY);
        read_ok(lane_reg(lane, STAT_DATA), first);
        read_ok(lane_reg(lane, STAT_DATA), again);
        write_expect(lane_reg(lane, STAT_SEL), 32'd5, OKAY);
        read_ok(lane_reg(lane, STAT_DATA), length);
        write_expect(lane_reg(lane, STAT_SEL), 32'd0, OKAY);
        expect_eq($sformatf("lane %0d held bursts read again in traffic", lane), again, first);
        if (!FINAL) begin
          expect_eq("held bursts at base", first, 0);
          expect_eq("held longest burst at base", length, 0);
        end
        bursts[lane] += first;
        if (length > longest[lane]) longest[lane] = length;
      end
  endtask

  task automatic run_stress();
    logic [2:0] codes [$];
    int bursts [LANES], longest [LANES];
    logic [31:0] value;
    if (FINAL) codes = '{3'd0, 3'd1, 3'd2, 3'd4, 3'd5, 3'd6, 3'd7};
    else       codes = '{3'd0, 3'd1, 3'd2, 3'd6, 3'd7};
    for (int round = 0; round <= LANES; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        string dir = (round == LANES) ? {CASES, "lane_exact/"}
                                      : $sformatf("%stop_stress/lane%0d/", CASES, (lane + round) % LANES);
        load_lane(lane, dir, 1'b1);
        load_status(lane, dir);
      end
      reset_all();
      if (round == 0)
        for (int lane = 0; lane < LANES; lane++) walk_lane_registers(lane);
      for (int lane = 0; lane < LANES; lane++) begin
        program_lane(lane);
        verify_lane(lane);
      end
      start_streams(8'hFF, now + 4);
      if (round == 0) hold_in_traffic(bursts, longest);
      wait_streams(8'hFF);

      // Held intervals add up to the stream's bursts, and the longest is among them
      read_expect(LANE_STATE, OKAY, 32'h0000_00FF);
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (codes[i]) begin
          write_expect(lane_reg(lane, STAT_SEL), {29'b0, codes[i]}, OKAY);
          if (round == 0 && FINAL && codes[i] inside {3'd4, 3'd5}) begin
            read_ok(lane_reg(lane, STAT_DATA), value);
            if (codes[i] == 3'd4)
              expect_eq($sformatf("lane %0d bursts over four held intervals", lane), bursts[lane] + value,
                        status_mem[lane][i]);
            else
              expect_eq($sformatf("lane %0d longest burst over four held intervals", lane),
                        (value > longest[lane]) ? value : longest[lane], status_mem[lane][i]);
          end else begin
            read_expect(lane_reg(lane, STAT_DATA), OKAY, status_mem[lane][i]);
          end
        end
        for (int code = 3; code <= 5; code++) begin
          write_expect(lane_reg(lane, STAT_SEL), code, OKAY);
          read_expect(lane_reg(lane, STAT_DATA), OKAY, 0);
        end
      end
    end
    if (lane_checks < 8 * 9 * 1400) fail("too few lane output checks");
  endtask

  // One engine round over all eight lanes, then a host capture restarted on each
  task automatic run_adapt_all();
    localparam logic [31:0] ENGINE_ALL = 32'h000F_FF01;
    localparam int STAGGER = 500;
    int   start       [LANES];
    int   rearm_issue [LANES];
    int   rearm_done  [LANES];
    int   restart_words [3] = '{1, 64, 127};
    logic [31:0] coef, h1, tail, dlev, value;
    logic [143:0] samples;
    for (int lane = 0; lane < LANES; lane++) begin
      string dir = $sformatf("%stop_workload/lane%0d/", CASES, lane);
      load_lane(lane, dir, 1'b1);
      load_words(lane, dir);
    end
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);

    // Each lane starts streaming while the engine works on the lane before it.
    // Its outputs are checked until the engine takes it, well ahead of the update.
    start_streams(8'h01, now + 4);
    write_expect(ENGINE_CTRL, ENGINE_ALL, OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      poll(ENGINE_STATUS, 32'h0000_000F, {28'b0, 3'(lane), 1'b1}, 3000,
           $sformatf("engine never took lane %0d", lane), value);
      check_until[lane] = now;
      if (lane + 1 < LANES) start_streams(8'h01 << (lane + 1), now + STAGGER);

      // The engine is switched off during the last pass, which still completes
      if (lane == LANES - 1) write_expect(ENGINE_CTRL, ENGINE_ALL & ~32'h1, OKAY);

      // Host window reads meet the engine's reads of the lane
      poll(lane_reg(lane, CAP_CTRL), 32'h3, 32'h2, 1000, $sformatf("lane %0d engine capture never completed", lane),
           value);
      capture_start(lane, start[lane]);
      if (start[lane] >= 0)
        for (int word = 0; word < 4; word++) check_capture_word(lane, start[lane], word);
    end
    poll(ENGINE_STATUS, 32'hFFFF_FFFF, 32'h0008_000E, 3000, "engine round never ended", value);

    // Captures left by the round, and the step of every coefficient group
    for (int lane = 0; lane < LANES; lane++) begin
      if (start[lane] < 0) continue;
      for (int word = 0; word < CAP_WORDS; word++) check_capture_word(lane, start[lane], word);
      coef = config_value(lane, FFE_COEF);
      h1   = config_value(lane, DFE_H1);
      tail = config_value(lane, DFE_TAIL);
      dlev = config_value(lane, DLEV);
      engine_pass(lane, start[lane], 4'hF, coef, h1, tail, dlev);
      read_expect(lane_reg(lane, FFE_COEF), OKAY, coef);
      read_expect(lane_reg(lane, DFE_H1),   OKAY, h1);
      read_expect(lane_reg(lane, DFE_TAIL), OKAY, tail);
      read_expect(lane_reg(lane, DLEV),     OKAY, dlev);
    end
    read_expect(ENGINE_STATUS, OKAY, 32'h0008_000E);

    // Streams replay from the first line with no reset, so their outputs are no longer checked
    for (int lane = 0; lane < LANES; lane++) check_until[lane] = now;
    start_streams(8'hFF, now + 2);
    wait_edges(8);

    // Host arm, then an arm again while the capture is busy
    for (int lane = 0; lane < LANES; lane++) begin
      write_expect(lane_reg(lane, CAP_CTRL), 32'h1, OKAY);
      read_expect(lane_reg(lane, CAP_CTRL), OKAY, 32'h1);
      write_expect(lane_reg(lane, CAP_CTRL), 32'h1, OKAY);
      rearm_issue[lane] = aw_edge;
      rearm_done[lane]  = b_edge;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int first_edge, last_edge;
      poll(lane_reg(lane, CAP_CTRL), 32'h3, 32'h2, 1000, $sformatf("lane %0d restarted capture never completed", lane),
           value);
      capture_start(lane, start[lane]);
      if (start[lane] < 1) continue;
      first_edge = word_edge[lane][start[lane]];
      last_edge  = word_edge[lane][start[lane] + CAP_WORDS - 1];
      $display("lane %0d: arm again accepted at edge %0d (response %0d), capture from the word fed at edge %0d, full read at %0d",
               lane, rearm_issue[lane], rearm_done[lane], first_edge, r_edge);
      checks++;
      if (first_edge < rearm_issue[lane] - 2 || word_edge[lane][start[lane] - 1] > rearm_done[lane] + 8)
        fail($sformatf("lane %0d capture did not restart at the second arm", lane));
      if (r_edge <= last_edge)
        fail($sformatf("lane %0d cap_full read at edge %0d, word 127 fed at edge %0d", lane, r_edge, last_edge));
      foreach (restart_words[i]) begin
        read_samples(lane, restart_words[i], samples);
        checks++;
        if (samples !== stim_word(lane, start[lane] + restart_words[i]))
          fail($sformatf("lane %0d restarted capture word %0d samples %h, valid word %0d is %h", lane,
                         restart_words[i], samples, start[lane] + restart_words[i],
                         stim_word(lane, start[lane] + restart_words[i])));
      end
    end
  endtask

  // Handshake of a transfer held through a core reset that ends at edge q.
  // core_ready is set at q+21, and the first AXI edge that samples it raises
  // the ready.
  function automatic int release_handshake(input int q);
    int sampled = q + 22;
    if ((next_axi_edge - sampled) % 2 != 0) sampled++;
    return sampled + 2;
  endfunction

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    int assert_edge, release_edge;
    load_workload();
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 4);
    wait_until(stream_start[0] + 300);

    // Reset right after a read is accepted
    axi_read_start(lane_reg(1, DFE_TAIL));
    core_rst_n  = 1'b0;
    assert_edge = now;
    for (int lane = 0; lane < LANES; lane++) begin
      check_until[lane] = now;
      last_line[lane]   = NONE;
      junk_feed[lane]   = 1'b1;
      stream_on[lane]   = 1'b0;
    end
    axi_read_finish(resp, data);
    expect_eq("response of a read accepted before the core reset", resp, OKAY);
    expect_eq("data of a read accepted before the core reset", data, config_value(1, DFE_TAIL));

    // Lanes stay quiet through the reset
    for (int lane = 0; lane < LANES; lane++) begin
      epoch[lane]       = assert_edge + 22;
      check_from[lane]  = assert_edge + 22;
      check_until[lane] = MAX_EDGES;
    end

    // A read offered through the reset is accepted only after core_ready
    after_axi_edge();
    s_axi_araddr  = ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    release_edge  = MAX_EDGES;
    for (int i = 0; i < AXI_WAIT; i++) begin
      before_axi_edge();
      if (s_axi_arready) begin
        ar_edge = now;
        r_expected = 1'b1;
        break;
      end
      after_axi_edge();
      if (!core_rst_n && now >= assert_edge + 24) begin
        core_rst_n   = 1'b1;
        release_edge = now;
        for (int lane = 0; lane < LANES; lane++) junk_feed[lane] = 1'b0;
      end
    end
    checks++;
    $display("core reset from edge %0d to %0d, held read accepted at edge %0d", assert_edge, release_edge, ar_edge);
    if (!r_expected) fail("read offered through the core reset never accepted");
    if (ar_edge != release_handshake(release_edge))
      fail($sformatf("held read accepted at edge %0d, not %0d, with the core reset released at edge %0d", ar_edge,
                     release_handshake(release_edge), release_edge));
    after_axi_edge();
    s_axi_arvalid = 1'b0;
    axi_read_finish(resp, data);
    expect_eq("response of the first read after core_ready", resp, OKAY);
    expect_eq("data of the first read after core_ready", data, id_value());

    // Registers are back at reset, then lanes restart from the first line
    read_expect(LANE_ENABLE, OKAY, 32'h0000_00FF);
    read_expect(LANE_STATE, OKAY, 32'h0000_00FF);
    read_expect(ENGINE_CTRL, OKAY, 32'h000F_FF00);
    read_expect(lane_reg(1, DFE_TAIL), OKAY, 0);
    read_expect(lane_reg(4, FFE_COEF), OKAY, 32'h0000_4000);
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 2);
    wait_streams(8'hFF);
  endtask

  // AXI reset alone, with a read outstanding
  task automatic run_axi_reset();
    int release_edge;
    logic [1:0]  resp;
    logic [31:0] data;
    load_workload();
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 4);
    write_expect(lane_reg(1, STAT_SEL), 32'd7, OKAY);
    write_expect(lane_reg(4, STAT_SEL), 32'd3, OKAY);
    write_expect(ENGINE_CTRL, 32'h000A_5A00, OKAY);
    wait_until(stream_start[0] + 200);

    for (int round = 0; round < 2; round++) begin
      axi_read_start(lane_reg(1, STAT_SEL));
      // Second round: the response is already on the bus
      if (round == 1)
        while (!s_axi_rvalid) tick();
      axi_rst_n = 1'b0;
      wait_edges(5);
      r_expected = 1'b0;
      wait_edges(8);
      after_axi_edge();
      release_edge  = now;
      axi_rst_n     = 1'b1;
      s_axi_araddr  = ENGINE_CTRL;
      s_axi_arvalid = 1'b1;
      for (int i = 0; i < 12; i++) begin
        before_axi_edge();
        if (s_axi_arready) begin
          r_expected = 1'b1;
          ar_edge    = now;
          break;
        end
      end
      if (!r_expected) fail("read offered as the AXI reset ended was not accepted");
      $display("AXI reset round %0d ended at edge %0d, read accepted at edge %0d", round, release_edge, ar_edge);
      after_axi_edge();
      s_axi_arvalid = 1'b0;
      axi_read_finish(resp, data);
      expect_eq("response of the first read after the AXI reset", resp, OKAY);
      expect_eq("data of the first read after the AXI reset", data, 32'h000A_5A00);
      wait_edges(20);
    end

    read_expect(lane_reg(1, STAT_SEL), OKAY, 32'd7);
    read_expect(lane_reg(4, STAT_SEL), OKAY, 32'd3);
    read_expect(lane_reg(1, STAT_DATA), OKAY, code7_value());
    read_expect(lane_reg(0, FFE_COEF), OKAY, config_mem[0][0]);
    write_expect(ENGINE_CTRL, 32'h000F_0000, OKAY);
    wait_streams(8'hFF);
  endtask

  // axi_phase held high for two cycles, then a phase slip
  task automatic run_axi_phase();
    logic [1:0]  resp;
    logic [31:0] data;
    load_workload();
    reset_all();
    for (int lane = 0; lane < LANES; lane++) program_lane(lane);
    start_streams(8'hFF, now + 4);

    for (int round = 0; round < 4; round++) begin
      // The response is held with rready low across the phase event
      axi_read_start(lane_reg(round, FFE_COEF));
      wait_edges(3);
      align_off_from = now;
      align_off_to   = now + 16;
      if (round % 2 == 0) phase_extra_edge = next_axi_edge + 1;
      else                slips_requested++;
      if (trace) $display("edge %0d: phase event %0d, rready %b", now, round, s_axi_rready);
      wait_edges(24);
      axi_read_finish(resp, data);
      expect_eq("read response across a phase event", resp, OKAY);
      expect_eq("read data across a phase event", data, config_mem[round][0]);

      write_expect(lane_reg(round, STAT_SEL), 32'd7, OKAY);
      read_expect(lane_reg(round, STAT_SEL), OKAY, 32'd7);
      read_expect(lane_reg(round, STAT_DATA), OKAY, code7_value());
    end

    // An event with the bus idle, then a transfer at once
    align_off_from = now;
    align_off_to   = now + 16;
    slips_requested++;
    wait_edges(16);
    write_expect(lane_reg(7, STAT_SEL), 32'd2, OKAY);
    read_expect(lane_reg(7, STAT_SEL), OKAY, 32'd2);
    wait_streams(8'hFF);
  endtask

  // ---------------------------------------------------------------------------
  // Scripted host
  // ---------------------------------------------------------------------------

  typedef enum {STEP_WRITE, STEP_READ, STEP_POLL} step_kind_t;

  typedef struct {
    step_kind_t  kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0]  resp;
    int          limit;
    bit          chained;
    string       what;
  } host_step_t;

  host_step_t  steps [$];
  logic [31:0] step_values [$];
  bit          steps_pending = 1'b0;

  function automatic void queue_step(input step_kind_t kind, input logic [15:0] addr, input logic [31:0] data,
                                     input logic [31:0] mask, input logic [1:0] resp, input int limit,
                                     input bit chained, input string what);
    host_step_t step;
    step.kind    = kind;
    step.addr    = addr;
    step.data    = data;
    step.mask    = mask;
    step.resp    = resp;
    step.limit   = limit;
    step.chained = chained;
    step.what    = what;
    steps.push_back(step);
  endfunction

  function automatic void queue_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] resp);
    queue_step(STEP_WRITE, addr, data, '0, resp, 0, 1'b0, "");
  endfunction

  // A read with a zero mask checks only the response
  function automatic void queue_read(input logic [15:0] addr, input logic [1:0] resp, input logic [31:0] data,
                                     input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    queue_step(STEP_READ, addr, data, mask, resp, 0, 1'b0, what);
  endfunction

  function automatic void queue_poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] wanted,
                                     input int limit, input string what);
    queue_step(STEP_POLL, addr, wanted, mask, OKAY, limit, 1'b0, what);
  endfunction

  function automatic void queue_program(input int lane);
    logic [15:0] offsets [7] = '{FFE_COEF, DFE_H1, DFE_TAIL, THRESH_LOW, THRESH_HIGH, DLEV, CDR_CTRL};
    foreach (offsets[i]) queue_write(lane_reg(lane, offsets[i]), config_value(lane, offsets[i]), OKAY);
    if (FINAL) queue_write(lane_reg(lane, PRECODE), config_value(lane, PRECODE), OKAY);
  endfunction

  function automatic void queue_capture_word(input int lane, input int start, input int word);
    for (int seg = 0; seg < 8; seg++)
      queue_read(window(lane, word, seg), OKAY, capture_segment(lane, start, word, seg), 32'hFFFF_FFFF,
                 $sformatf("lane %0d captured word %0d segment %0d (valid word %0d)", lane, word, seg, start + word));
  endfunction

  // The adapted registers, checked against `wanted` under `mask`
  function automatic void queue_coefficients(input int lane, input logic [31:0] wanted [4], input logic [31:0] mask);
    logic [15:0] offsets [4] = '{FFE_COEF, DFE_H1, DFE_TAIL, DLEV};
    foreach (offsets[i]) queue_read(lane_reg(lane, offsets[i]), OKAY, wanted[i], mask);
  endfunction

  function automatic void last_values(output logic [31:0] values [4]);
    foreach (values[i]) values[i] = step_values[step_values.size() - 4 + i];
  endfunction

  // The hazard tests hand their steps to this one process, so the AXI tasks
  // are expanded here once and not at every step. That keeps the C++ of the
  // bench small enough to compile in minutes.
  initial forever begin
    wait (steps_pending);
    for (int i = 0; i < steps.size(); ) begin
      host_step_t  step;
      logic [31:0] value;
      logic [1:0]  resp;
      string       label;
      step  = steps[i];
      value = '0;
      label = (step.what == "") ? $sformatf("%h", step.addr) : $sformatf("%h, %s", step.addr, step.what);
      if (step.chained) begin
        // Reads back to back, behind a write when the chain starts with one
        logic [15:0] addrs  [$];
        logic [1:0]  resps  [$];
        logic [31:0] values [$];
        logic [1:0]  bresp;
        int last;
        addrs.delete();
        last = i;
        while (last + 1 < steps.size() && steps[last + 1].chained) last++;
        for (int k = i; k <= last; k++) if (steps[k].kind == STEP_READ) addrs.push_back(steps[k].addr);
        read_chain(step.kind == STEP_WRITE, step.addr, step.data, addrs, bresp, resps, values);
        if (step.kind == STEP_WRITE) begin
          expect_eq($sformatf("write response of %s", label), bresp, step.resp);
          step_values.push_back('0);
          i++;
        end
        for (int k = 0; k < addrs.size() && k < resps.size(); k++) begin
          step = steps[i + k];
          expect_eq($sformatf("back-to-back read response of %h, %s", step.addr, step.what), resps[k], step.resp);
          expect_eq($sformatf("back-to-back read data of %h, %s", step.addr, step.what), values[k] & step.mask,
                    step.data & step.mask);
          step_values.push_back(values[k]);
        end
        while (step_values.size() <= last) step_values.push_back('0);
        i = last + 1;
      end else begin
        case (step.kind)
          STEP_WRITE: begin
            axi_write(step.addr, step.data, 4'hF, resp);
            expect_eq($sformatf("write response of %s", label), resp, step.resp);
          end
          STEP_READ: begin
            axi_read(step.addr, resp, value);
            expect_eq($sformatf("read response of %s", label), resp, step.resp);
            if (step.mask != 0)
              expect_eq($sformatf("read data of %s", label), value & step.mask, step.data & step.mask);
          end
          default:
            poll(step.addr, step.mask, step.data, step.limit, step.what, value);
        endcase
        step_values.push_back(value);
        i++;
      end
    end
    steps_pending = 1'b0;
  end

  task automatic run_steps();
    step_values.delete();
    steps_pending = 1'b1;
    wait (!steps_pending);
    steps.delete();
  endtask

  // Capture start from word 0's samples, read through the script
  task automatic find_capture(input int lane, output int start);
    logic [143:0] samples;
    int first = steps.size();
    for (int seg = 0; seg < 5; seg++) queue_read(window(lane, 0, seg), OKAY, '0, '0, "capture word 0");
    run_steps();
    for (int seg = 0; seg < 4; seg++) samples[32 * seg +: 32] = step_values[first + seg];
    samples[143:128] = step_values[first + 4][15:0];
    start = find_start(lane, samples);
    if (start < 0 || start + CAP_WORDS > word_count[lane]) begin
      fail($sformatf("lane %0d capture word 0 is not the first of 128 stimulus words (start %0d)", lane, start));
      start = NONE;
    end
  endtask

  // Reads presented one after another with no idle AXI cycle between them. With
  // `write_first` a write is offered alongside the first read and is served first.
  task automatic read_chain(input bit write_first, input logic [15:0] waddr, input logic [31:0] wdata,
                            input logic [15:0] addrs [$], output logic [1:0] bresp,
                            output logic [1:0] resps [$], output logic [31:0] values [$]);
    bit aw_done = !write_first, w_done = !write_first, b_done = !write_first, accepted = 1'b0;
    int index = 0;
    bresp = NO_RESPONSE;
    resps.delete();
    values.delete();
    after_axi_edge();
    s_axi_awaddr  = waddr;
    s_axi_awvalid = write_first;
    s_axi_wdata   = wdata;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = write_first;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = addrs[0];
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    for (int i = 0; i < AXI_WAIT * (addrs.size() + 1) && (index < addrs.size() || !b_done); i++) begin
      before_axi_edge();
      if (s_axi_bvalid && aw_done && w_done && !b_done) begin
        b_done     = 1'b1;
        bresp      = s_axi_bresp;
        b_edge     = now;
        b_expected = 1'b0;
      end
      if (s_axi_rvalid && accepted) begin
        resps.push_back(s_axi_rresp);
        values.push_back(s_axi_rdata);
        accepted   = 1'b0;
        r_edge     = now;
        r_expected = 1'b0;
        index++;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_edge = now;
      end
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (aw_done && w_done && !b_done) b_expected = 1'b1;
      if (s_axi_arvalid && s_axi_arready) begin
        if (write_first && !b_done) fail("read accepted ahead of the write offered with it");
        accepted   = 1'b1;
        ar_edge    = now;
        r_expected = 1'b1;
      end
      after_axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done)  s_axi_wvalid  = 1'b0;
      if (accepted) begin
        s_axi_arvalid = 1'b0;
      end else if (index < addrs.size()) begin
        s_axi_araddr  = addrs[index];
        s_axi_arvalid = 1'b1;
      end else begin
        s_axi_arvalid = 1'b0;
      end
    end
    if (index < addrs.size()) fail($sformatf("read %0d of %0d in a chain got no response", index, addrs.size()));
    if (!b_done) fail("write ahead of a read chain got no response");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Hazard tests
  // ---------------------------------------------------------------------------

  // Disable of a lane in the engine's read phase, with the host's status and
  // capture reads of that lane following the write at once
  task automatic hazard_disable_read();
    localparam int LANE = 3;
    logic [15:0] refused [7];
    logic [31:0] original [4];
    logic [31:0] value;
    int start;
    refused[0] = window(LANE, 10, 5);
    refused[1] = lane_reg(LANE, STAT_DATA);
    refused[2] = window(LANE, 127, 7);
    refused[3] = lane_reg(LANE, CAP_CTRL);
    refused[4] = window(LANE, 0, 0);
    refused[5] = lane_reg(LANE, STAT_DATA);
    refused[6] = window(LANE, 64, 2);
    load_words(LANE, $sformatf("%stop_workload/lane%0d/", CASES, LANE));
    for (int lane = 0; lane < LANES; lane++) queue_program(lane);
    run_steps();
    start_streams(8'hFF, now + 4);

    // Host capture and status while RUNNING
    queue_write(lane_reg(LANE, STAT_SEL), 32'd7, OKAY);
    queue_write(lane_reg(LANE, CAP_CTRL), 32'h1, OKAY);
    queue_poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h2, 600, "host capture never completed");
    run_steps();
    find_capture(LANE, start);
    if (start >= 0) queue_capture_word(LANE, start, 9);
    queue_read(lane_reg(LANE, STAT_DATA), OKAY, code7_value());
    queue_coefficients(LANE, original, '0);
    run_steps();
    last_values(original);

    // Engine on this lane alone, caught after its capture, while it reads
    queue_write(ENGINE_CTRL, 32'h000F_0001 | (32'h1 << (8 + LANE)), OKAY);
    queue_poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h1, 200, "engine capture never started");
    queue_poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h2, 600, "engine capture never completed");
    queue_read(ENGINE_STATUS, OKAY, {8'h00, 4'b0, 3'(LANE), 1'b1}, 32'h0000_FFFF, "engine pass ahead of the disable");
    run_steps();

    // Disable, then capture, status and capture control reads with no idle cycle
    cut_mode[LANE] = 1'b1;
    queue_step(STEP_WRITE, LANE_ENABLE, 32'h0000_00FF & ~(32'h1 << LANE), '0, OKAY, 0, 1'b1, "lane disable");
    foreach (refused[i]) queue_step(STEP_READ, refused[i], '0, '1, SLVERR, 0, 1'b1, "right after the disable");
    run_steps();
    $display("lane %0d: disable accepted at edge %0d, response %0d, %0d reads refused through edge %0d",
             LANE, aw_edge, b_edge, $size(refused), r_edge);

    // The engine gives the lane up and goes idle with no update, and the stopped lane refuses the same reads
    queue_poll(ENGINE_STATUS, 32'h0000_FF01, 32'h0000_0100, 100, "engine pass never aborted");
    queue_read(ENGINE_STATUS, OKAY, {16'h0000, 8'h01, 4'b0, 3'(LANE), 1'b0}, '1, "after the abort");
    queue_poll(LANE_STATE, 32'h1 << (8 + LANE), 32'h1 << (8 + LANE), 200, "lane never STOPPED");
    foreach (refused[i]) queue_step(STEP_READ, refused[i], '0, '1, SLVERR, 0, 1'b1, "stopped lane");
    queue_coefficients(LANE, original, '1);
    run_steps();
    if (!cut_found[LANE]) fail("the disabled lane never stopped delivering words");

    // Enabled again, status and a new host capture read normally
    queue_write(ENGINE_CTRL, 32'h000F_0000, OKAY);
    queue_write(LANE_ENABLE, 32'h0000_00FF, OKAY);
    queue_poll(LANE_STATE, 32'h0000_FFFF, 32'h0000_00FF, 200, "lane never RUNNING again");
    queue_read(lane_reg(LANE, STAT_DATA), OKAY, code7_value());
    queue_read(lane_reg(LANE, CAP_CTRL), OKAY, '0, 32'hFFFF_FFFC, "reserved bits after the enable");
    run_steps();
    stream_start[LANE] = now + 2;
    stream_on[LANE]    = 1'b1;
    queue_write(lane_reg(LANE, CAP_CTRL), 32'h1, OKAY);
    queue_poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h2, 600, "capture after the enable never completed");
    run_steps();
    find_capture(LANE, start);
    if (start >= 0)
      foreach (refused[i]) queue_capture_word(LANE, start, (i * 37) % CAP_WORDS);
    run_steps();
    wait_streams(8'hFF);
  endtask

  // One reset pin pulled `delay` core cycles after a write and a read are
  // offered, `ahead_ns` before a core edge, for `width` core edges. The host
  // drops its valids while the AXI reset is low and offers the transfers it
  // still holds again once it has ended.
  task automatic race_round(input bit core, input int delay, input real ahead_ns, input int width,
                            input bit rready_late, inout int in_service, inout int dropped);
    localparam logic [31:0] HELD = 32'h5A3C_96E1;
    logic [31:0] written = 32'h0F1E_2D00 | delay;
    logic [1:0]  bresp = NO_RESPONSE, rresp = NO_RESPONSE;
    logic [31:0] rdata = '0;
    bit aw_done = 1'b0, w_done = 1'b0, ar_done = 1'b0, b_done = 1'b0, r_done = 1'b0;
    bit b_lost = 1'b0, r_lost = 1'b0, resumed = 1'b0;
    int assert_edge, release_edge, aw_at = -1, ar_at = -1, b_at = -1, r_at = -1;
    string pin = core ? "core_rst_n" : "axi_rst_n";

    queue_write(lane_reg(1, DFE_TAIL), HELD, OKAY);
    queue_write(lane_reg(5, DFE_TAIL), 32'h0, OKAY);
    run_steps();
    after_axi_edge();
    s_axi_awaddr  = lane_reg(5, DFE_TAIL);
    s_axi_wdata   = written;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = lane_reg(1, DFE_TAIL);
    s_axi_arvalid = 1'b1;
    s_axi_rready  = !rready_late;
    assert_edge   = now + delay;
    release_edge  = assert_edge + width;
    pulse_core    = core;
    pulse_ahead   = ahead_ns;
    pulse_from    = assert_edge;
    pulse_to      = release_edge;

    for (int i = 0; i < AXI_WAIT; i++) begin
      bit in_reset;
      before_axi_edge();
      // Edges at which the slave may neither take a transfer nor, after an AXI reset, answer one.
      // A core reset drops core_ready at P+2, and a ready raised at an AXI edge before that
      // still completes its handshake at the next one, so acceptance ends at P+4. It
      // resumes at Q+24 or Q+25.
      in_reset = core ? (now >= assert_edge + 5 && now < release_handshake(release_edge))
                      : (now >= assert_edge + 6 && now <= release_edge);

      if (s_axi_bvalid && aw_done && w_done && !b_done && !b_lost) begin
        b_done = 1'b1;
        b_at   = now;
        bresp  = s_axi_bresp;
        if (!core && in_reset) fail($sformatf("write response at edge %0d during the AXI reset", now));
      end
      if (s_axi_rvalid && s_axi_rready && ar_done && !r_done && !r_lost) begin
        r_done = 1'b1;
        r_at   = now;
        rresp  = s_axi_rresp;
        rdata  = s_axi_rdata;
        if (!core && in_reset) fail($sformatf("read response at edge %0d during the AXI reset", now));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_at   = now;
      end
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        ar_at   = now;
      end
      if ((aw_at == now || ar_at == now) && in_reset)
        fail($sformatf("transfer accepted at edge %0d while %s acts (low from edge %0d to %0d)", now, pin,
                       assert_edge, release_edge));
      b_expected = aw_done && w_done && !b_done && !b_lost;
      r_expected = ar_done && !r_done && !r_lost;

      after_axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done)  s_axi_wvalid  = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      if (b_done)  s_axi_bready  = 1'b0;
      if (r_done)  s_axi_rready  = 1'b0;
      if (rready_late && !r_done && now >= release_edge + 6) s_axi_rready = 1'b1;

      if (!core && !axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
      end else if (!core && now > release_edge && !resumed) begin
        // Responses still owed when the reset ended are lost, and must stay so
        resumed       = 1'b1;
        if (!b_done && aw_done && w_done) b_lost = 1'b1;
        if (!r_done && ar_done)           r_lost = 1'b1;
        b_expected    = b_expected && !b_lost;
        r_expected    = r_expected && !r_lost;
        s_axi_awvalid = !aw_done;
        s_axi_wvalid  = !w_done;
        s_axi_arvalid = !ar_done;
      end
      if ((b_done || b_lost) && (r_done || r_lost) && now > release_edge + 8) break;
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    $display("%s low %0d to %0d (%0.3f ns ahead), write accepted %0d answered %0d %b%s, read accepted %0d answered %0d %b %h%s",
             pin, assert_edge, release_edge, ahead_ns, aw_at, b_at, bresp, b_lost ? " lost" : "", ar_at, r_at, rresp,
             rdata, r_lost ? " lost" : "");
    checks++;
    if (!(b_done || b_lost) || !(r_done || r_lost)) begin
      fail($sformatf("transfer held across %s never completed (write accepted at edge %0d, read at %0d)", pin,
                     aw_at, ar_at));
      b_expected = 1'b0;
      r_expected = 1'b0;
      wait_edges(40);
      return;
    end

    // Outcomes
    if (core) begin
      // Every transfer taken by edge P+4 completes normally. Those that the register
      // map answers (at S+1 or S+4, S one edge after the handshake) from P+2 on were
      // in service as core_ready fell.
      if (ar_at > assert_edge + 4) begin
        expect_eq("read accepted after core_ready, response", rresp, OKAY);
        expect_eq("read accepted after core_ready, data", rdata, 0);
      end else begin
        expect_eq($sformatf("read accepted at edge %0d ahead of the core reset, response", ar_at), rresp, OKAY);
        expect_eq($sformatf("read accepted at edge %0d ahead of the core reset, data", ar_at), rdata, HELD);
        if (ar_at + 5 >= assert_edge + 2) in_service++;
      end
      if (aw_at > assert_edge + 4) begin
        expect_eq("write accepted after core_ready, response", bresp, OKAY);
      end else begin
        expect_eq($sformatf("write accepted at edge %0d ahead of the core reset, response", aw_at), bresp, OKAY);
        if (aw_at + 2 >= assert_edge + 2) in_service++;
      end
      queue_read(ID, OKAY, id_value());
      queue_read(lane_reg(1, DFE_TAIL), OKAY, 0, '1, "after the core reset");
      queue_read(lane_reg(5, DFE_TAIL), OKAY, (aw_at > assert_edge + 4) ? written : 0, '1, "after the core reset");
      run_steps();
    end else begin
      if (r_done) begin
        expect_eq("read across the AXI reset, response", rresp, OKAY);
        expect_eq("read across the AXI reset, data", rdata, HELD);
      end
      if (b_done) expect_eq("write across the AXI reset, response", bresp, OKAY);
      if (b_lost || r_lost) dropped++;
      queue_read(ID, OKAY, id_value());
      queue_read(lane_reg(1, DFE_TAIL), OKAY, HELD, '1, "after the AXI reset");
      queue_read(lane_reg(5, DFE_TAIL), OKAY, '0, '0);
      run_steps();
      checks++;
      if (step_values[2] != written && !(b_lost && step_values[2] == 0))
        fail($sformatf("register written across the AXI reset reads %h", step_values[2]));
    end
  endtask

  // Core rounds first, then AXI rounds with pulses of 3 to 5 AXI cycles
  task automatic hazard_reset_race();
    int  delays [7] = '{1, 2, 4, 7, 10, 14, 20};
    int  widths [7] = '{2, 2, 3, 2, 6, 2, 4};
    real aheads [3];
    int  in_service = 0, dropped = 0;
    aheads = '{0.001, period_ns / 4.0, period_ns / 2.0};
    for (int round = 0; round < 14; round++) begin
      bit core = round < 7;
      int i    = round % 7;
      race_round(core, delays[i], aheads[(i + !core) % 3], widths[i] + (core ? 0 : 4),
                 i % 3 == (core ? 2 : 1), in_service, dropped);
    end
    $display("%0d transfers in service as core_ready fell, %0d AXI reset rounds with a response lost", in_service,
             dropped);
    checks++;
    if (in_service == 0) fail("no core reset met a transfer in service");
    if (dropped == 0) fail("no AXI reset met a transfer in service");
    queue_read(LANE_STATE, OKAY, 32'h0000_00FF);
    run_steps();
  endtask

  // Lane 2 enabled with its ADC silent: its pass ends at the time limit and the
  // engine goes on to lane 3. Lanes 1 and 3 are stepped as their captures require.
  task automatic hazard_engine_timeout();
    localparam int LANE  = 2;
    localparam int LIMIT = 4096;
    logic [31:0] original [4];
    logic [31:0] stepped  [4];
    logic [31:0] value;
    int adapted [2] = '{LANE - 1, LANE + 1};
    int sampled [4] = '{0, 42, 84, 126};
    int start, since, last_idle = -1, first_busy = -1, last_running = -1, first_ended = -1;
    foreach (adapted[i]) load_words(adapted[i], $sformatf("%stop_workload/lane%0d/", CASES, adapted[i]));
    for (int lane = 0; lane < LANES; lane++) queue_program(lane);
    run_steps();

    // Unchecked traffic on the lanes outside the mask
    for (int lane = 0; lane < LANES; lane++)
      if (lane < LANE - 1 || lane > LANE + 1) begin
        check_until[lane] = now;
        junk_feed[lane]   = 1'b1;
      end
    start_streams(8'h01 << (LANE - 1), now + 4);
    queue_coefficients(LANE, original, '0);
    run_steps();
    last_values(original);

    // Lanes 1 to 3, every group
    queue_write(ENGINE_CTRL, 32'h000F_0001 | (32'h7 << (8 + LANE - 1)), OKAY);
    queue_poll(ENGINE_STATUS, 32'h0000_000F, {28'b0, 3'(LANE - 1), 1'b1}, 200, "engine never took lane 1");
    run_steps();
    check_until[LANE - 1] = now;

    // The lane samples the engine's arm between the last idle and the first busy CAP_CTRL read
    since = now;
    while (first_busy < 0 && now - since < 3000) begin
      queue_read(lane_reg(LANE, CAP_CTRL), OKAY, '0, '0);
      run_steps();
      if (step_values[0][0]) first_busy = r_edge;
      else                   last_idle  = ar_edge;
    end
    if (first_busy < 0 || last_idle < 0) begin
      fail($sformatf("lane 2 capture flags never went from idle to busy (last idle %0d, first busy %0d)",
                     last_idle, first_busy));
      return;
    end
    queue_read(ENGINE_STATUS, OKAY, {16'd1, 8'd0, 4'b0, 3'(LANE), 1'b1}, '1, "as lane 2 is taken");
    run_steps();

    // Lane 3 streams from shortly before the limit, so its capture has words
    start_streams(8'h01 << (LANE + 1), first_busy + LIMIT - 600);

    // The pass ends between the last running and the first ended ENGINE_STATUS read
    wait_until(last_idle + LIMIT - 80);
    for (int i = 0; i < 40 && first_ended < 0; i++) begin
      queue_read(ENGINE_STATUS, OKAY, '0, '0);
      run_steps();
      value = step_values[0];
      if (value[15:8] != 0) first_ended  = r_edge;
      else                  last_running = ar_edge;
    end
    $display("lane %0d armed between edges %0d and %0d, pass seen running at %0d and ended at %0d", LANE,
             last_idle, first_busy, last_running, first_ended);
    checks++;
    if (first_ended < 0)
      fail($sformatf("pass on the silent lane still running %0d cycles after its arm", now - first_busy));
    else if (first_ended < last_idle + LIMIT - 2 || last_running > first_busy + LIMIT + 4)
      fail($sformatf("pass ended between edges %0d and %0d, limit reached between %0d and %0d", last_running,
                     first_ended, last_idle + LIMIT - 2, first_busy + LIMIT + 4));
    checks++;
    if (value[4] !== 1'b1 || value[15:8] !== 8'd1 || value[31:16] !== 16'd1 ||
        !(value[3:0] == {3'(LANE), 1'b0} || value[3:0] == {3'(LANE + 1), 1'b1}))
      fail($sformatf("ENGINE_STATUS %h after the time limit", value));

    // The capture stays armed and the coefficients stay put
    queue_read(lane_reg(LANE, CAP_CTRL), OKAY, 32'h1, '1, "silent lane after the limit");
    queue_coefficients(LANE, original, '1);
    queue_read(LANE_STATE, OKAY, 32'h0000_00FF);

    // Lane 3 taken with the timeout still flagged, and the round ends after it
    queue_poll(ENGINE_STATUS, 32'h0000_001F, {27'b0, 1'b1, 3'(LANE + 1), 1'b1}, 200, "engine never went on to lane 3");
    run_steps();
    check_until[LANE + 1] = now;
    queue_write(ENGINE_CTRL, 32'h000F_0000 | (32'h7 << (8 + LANE - 1)), OKAY);
    queue_poll(ENGINE_STATUS, 32'h0000_0001, 32'h0, 3000, "lane 3 pass never ended");
    queue_read(ENGINE_STATUS, OKAY, {16'd2, 8'd1, 3'b0, 1'b0, 3'(LANE + 1), 1'b0}, '1, "after the round");
    run_steps();

    // Steps of lanes 1 and 3 from their captures
    foreach (adapted[i]) begin
      int lane = adapted[i];
      find_capture(lane, start);
      if (start < 0) continue;
      foreach (sampled[k]) queue_capture_word(lane, start, sampled[k]);
      original[0] = config_value(lane, FFE_COEF);
      original[1] = config_value(lane, DFE_H1);
      original[2] = config_value(lane, DFE_TAIL);
      original[3] = config_value(lane, DLEV);
      stepped  = original;
      engine_pass(lane, start, 4'hF, stepped[0], stepped[1], stepped[2], stepped[3]);
      checks++;
      if (stepped == original) fail($sformatf("lane %0d pass predicts no step, so it shows nothing", lane));
      queue_coefficients(lane, stepped, '1);
      run_steps();
    end
    queue_read(lane_reg(LANE, CAP_CTRL), OKAY, 32'h1, '1, "silent lane at the end");
    run_steps();
    for (int lane = 0; lane < LANES; lane++) junk_feed[lane] = 1'b0;
  endtask

  // Capture window read cut off by the shortest AXI reset, then a read of ID
  task automatic hazard_axi_reset_inflight();
    localparam int LANE = 6;
    int words    [4] = '{17, 64, 120, 127};
    int segments [4] = '{5, 0, 7, 6};
    int start, served = 0;
    int release_edge, accept_edge;
    bit answered;
    logic [31:0] value;
    logic [1:0]  resp;
    load_words(LANE, $sformatf("%stop_workload/lane%0d/", CASES, LANE));
    queue_program(LANE);
    run_steps();
    start_streams(8'h01 << LANE, now + 4);
    queue_write(lane_reg(LANE, CAP_CTRL), 32'h1, OKAY);
    queue_poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h2, 600, "host capture never completed");
    run_steps();
    find_capture(LANE, start);
    if (start < 0) return;

    foreach (words[round]) begin
      // Reset pin low for exactly two AXI edges, pulled 0 to 3 core cycles after the accepting edge
      axi_read_start(window(LANE, words[round], segments[round]));
      accept_edge = ar_edge;
      answered    = 1'b0;
      for (int i = 0; i < round; i++) begin
        tick();
        answered |= s_axi_rvalid;
      end
      axi_rst_n = 1'b0;
      after_axi_edge();
      answered |= s_axi_rvalid;
      after_axi_edge();
      r_expected   = 1'b0;
      axi_rst_n    = 1'b1;
      release_edge = now;
      if (!answered) served++;

      // ID presented at once and held until accepted
      s_axi_araddr  = ID;
      s_axi_arvalid = 1'b1;
      for (int i = 0; i < 12 && !r_expected; i++) begin
        before_axi_edge();
        if (s_axi_arready) begin
          r_expected = 1'b1;
          ar_edge    = now;
        end
        after_axi_edge();
      end
      s_axi_arvalid = 1'b0;
      $display("round %0d: window read accepted at edge %0d, AXI reset from edge %0d to %0d, %s, ID read accepted at %0d",
               round, accept_edge, accept_edge + 1 + round, release_edge,
               answered ? "response already on the bus" : "still in service", ar_edge);
      if (!r_expected) begin
        fail("read presented as the AXI reset ended was not accepted");
        continue;
      end
      axi_read_finish(resp, value);
      expect_eq($sformatf("round %0d response of ID after the AXI reset", round), resp, OKAY);
      expect_eq($sformatf("round %0d data of ID after the AXI reset", round), value, id_value());

      // The same capture word again, and another one
      queue_read(window(LANE, words[round], segments[round]), OKAY,
                 capture_segment(LANE, start, words[round], segments[round]), '1, "capture word after the AXI reset");
      queue_read(window(LANE, words[(round + 1) % 4], 4), OKAY,
                 capture_segment(LANE, start, words[(round + 1) % 4], 4), '1, "capture word after the AXI reset");
      run_steps();
    end
    checks++;
    if (served == 0) fail("no AXI reset met a capture read still in service");
    queue_read(lane_reg(LANE, FFE_COEF), OKAY, config_value(LANE, FFE_COEF));
    run_steps();
  endtask

  // Lane 2 armed by the host and armed again after 40 words, with a word on
  // every edge: the capture restarts at the second arm and holds complete words
  // from there on
  task automatic hazard_capture_rearm();
    localparam int LANE = 2;
    int words [8] = '{0, 1, 11, 12, 63, 64, 115, 127};
    int start, second_issue, second_done;
    load_words(LANE, $sformatf("%stop_workload/lane%0d/", CASES, LANE));
    queue_program(LANE);
    run_steps();
    start_streams(8'h01 << LANE, now + 4);
    wait_edges(100);

    queue_write(lane_reg(LANE, CAP_CTRL), 32'h1, OKAY);
    queue_read(lane_reg(LANE, CAP_CTRL), OKAY, 32'h1, 32'h3, "after the first arm");
    run_steps();
    wait_edges(24);
    queue_write(lane_reg(LANE, CAP_CTRL), 32'h1, OKAY);
    run_steps();
    second_issue = aw_edge;
    second_done  = b_edge;
    queue_read(lane_reg(LANE, CAP_CTRL), OKAY, 32'h1, 32'h3, "after the second arm");
    queue_poll(lane_reg(LANE, CAP_CTRL), 32'h3, 32'h2, 600, "restarted capture never completed");
    run_steps();

    find_capture(LANE, start);
    if (start < 1) return;
    $display("lane %0d: second arm accepted at edge %0d (response %0d), capture from the word fed at edge %0d",
             LANE, second_issue, second_done, word_edge[LANE][start]);
    checks++;
    if (word_edge[LANE][start] < second_issue - 2 || word_edge[LANE][start - 1] > second_done + 8)
      fail("lane 2 capture did not restart at the second arm");
    foreach (words[i]) queue_capture_word(LANE, start, words[i]);
    run_steps();
  endtask

  // PRECODE of lane 1, decoded from reset in the final revision's workload,
  // cleared and set again, and that of lane 2 set and cleared, in traffic. A
  // write with its handshake at edge x is sampled by the register map at edge
  // x+1, so it applies from the word fed at edge x-5. The first two writes
  // have that word and the one before it adjacent, after a two-edge ADC gap,
  // and the last two have the gap just before that word. At base every write
  // is refused with DECERR and every word passes through.
  task automatic hazard_precode_toggle();
    int lanes  [4] = '{1, 2, 1, 2};
    bit values [4] = '{1'b0, 1'b1, 1'b1, 1'b0};
    int gaps   [4] = '{-3, -3, -2, -2};
    int applied [4];
    int start, at, changes, decoded_words;
    logic [1:0] resp;
    foreach (lanes[i]) load_words(lanes[i], $sformatf("%stop_workload/lane%0d/", CASES, lanes[i]));
    for (int lane = 1; lane <= 2; lane++) begin
      for (int word = 0; word < word_count[lane]; word++) mode_of[lane][word] = NONE;
      toggled[lane] = 1'b1;
      queue_program(lane);
    end
    run_steps();
    start_streams(8'h06, now + 4);
    start = now + 4;

    // Writes on the host's own edges, 150 edges apart
    at = next_axi_edge + 200;
    foreach (lanes[i]) begin
      applied[i] = at - 5;
      wait_until(at - 12);
      pause_at[lanes[i]][applied[i] + gaps[i]]     = 1'b1;
      pause_at[lanes[i]][applied[i] + gaps[i] + 1] = 1'b1;
      while (now < at - AXI_LEAD) tick();
      axi_write(lane_reg(lanes[i], PRECODE), {31'b0, values[i]}, 4'hF, resp);
      expect_eq($sformatf("lane %0d PRECODE write response", lanes[i]), resp, FINAL ? OKAY : DECERR);
      checks++;
      if (aw_edge != at) fail($sformatf("PRECODE write placed at edge %0d, not %0d", aw_edge, at));
      at += 150;
    end
    wait_streams(8'h06);
    queue_read(lane_reg(1, PRECODE), FINAL ? OKAY : DECERR, FINAL ? 32'h1 : 32'h0);
    queue_read(lane_reg(2, PRECODE), FINAL ? OKAY : DECERR, 32'h0);
    run_steps();

    // Each word decoded as the last write applied before its fed edge requires
    for (int lane = 1; lane <= 2; lane++) begin
      bit mode = FINAL && config_value(lane, PRECODE);
      changes = 0;
      decoded_words = 0;
      for (int word = 0; word < word_count[lane]; word++) begin
        bit wanted = mode;
        foreach (lanes[i])
          if (FINAL && lanes[i] == lane && word_edge[lane][word] >= applied[i]) wanted = values[i];
        checks++;
        if (mode_of[lane][word] == NONE)
          fail($sformatf("lane %0d word %0d never came out", lane, word));
        else if (mode_of[lane][word] != EITHER && mode_of[lane][word] != int'(wanted))
          fail($sformatf("lane %0d word %0d fed at edge %0d %s, PRECODE %0d applies", lane, word,
                         word_edge[lane][word], mode_of[lane][word] == DECODED ? "decoded" : "passed through",
                         wanted));
        if (word > 0 && word_edge[lane][word] - word_edge[lane][word - 1] > 1) changes++;
        if (word > 0 && mode_of[lane][word] != mode_of[lane][word - 1])
          $display("lane %0d: word %0d fed at edge %0d %s, word before fed at %0d", lane, word, word_edge[lane][word],
                   mode_of[lane][word] == DECODED ? "decoded" : "passed through", word_edge[lane][word - 1]);
        if (mode_of[lane][word] == DECODED) decoded_words++;
      end
      $display("lane %0d: PRECODE writes apply from edges %0d and %0d, %0d gaps, %0d words decoded", lane,
               applied[lane - 1], applied[lane + 1], changes, decoded_words);
      checks++;
      if (changes < 2) fail($sformatf("lane %0d stream has %0d gaps", lane, changes));
    end
  endtask

  // Transfers offered edge by edge across a core reset, of five kinds: a lane
  // register write, a read of ID, a read of an unlisted address, and capture
  // window reads of a full capture, alone and against the engine's reads
  localparam int SWEEP_KINDS    = 5;
  localparam int SWEEP_WRITE    = 0;
  localparam int SWEEP_ID       = 1;
  localparam int SWEEP_UNLISTED = 2;
  localparam int SWEEP_WINDOW   = 3;
  localparam int SWEEP_PASS     = 4;
  localparam int SWEEP_FIRST    = -16;
  localparam int SWEEP_LAST     = 6;
  localparam int SWEEP_LANE     = 2;
  localparam int SWEEP_CAPTURE  = 6;
  localparam logic [15:0] UNLISTED = 16'h4000;
  localparam logic [31:0] SENTINEL = 32'h3C5A_A5C3;

  // Handshake of a transfer first sampled at AXI edge `first`, with core_rst_n
  // low from edge p to q
  function automatic int sweep_handshake(input int first, input int p, input int q);
    if (first <= p + 2) return first + 2;
    if (first < q + 22) return release_handshake(q);
    return first + 2;
  endfunction

  // A transfer whose valids are first sampled at AXI edge `first`, with bready
  // and rready high throughout. A handshake from edge `closed_from` to
  // `closed_to` fails.
  task automatic sweep_transfer(input bit write, input logic [15:0] addr, input logic [31:0] data, input int first,
                                input int closed_from, input int closed_to, output int accepted,
                                output int answered, output logic [1:0] resp, output logic [31:0] rdata);
    bit aw_done = !write, w_done = !write, ar_done = write;
    accepted = NONE;
    answered = NONE;
    resp     = NO_RESPONSE;
    rdata    = '0;
    while (now < first - 1) tick();
    checks++;
    if (now != first - 1 || next_axi_edge != first)
      fail($sformatf("transfer of %h placed for AXI edge %0d at edge %0d, with the next AXI edge at %0d", addr,
                     first, now, next_axi_edge));
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = write;
    s_axi_wvalid  = write;
    s_axi_araddr  = addr;
    s_axi_arvalid = !write;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    for (int i = 0; i < AXI_WAIT && resp === NO_RESPONSE; i++) begin
      before_axi_edge();
      if (accepted != NONE && (write ? s_axi_bvalid : s_axi_rvalid)) begin
        resp       = write ? s_axi_bresp : s_axi_rresp;
        rdata      = write ? 32'h0 : s_axi_rdata;
        answered   = now;
        b_expected = 1'b0;
        r_expected = 1'b0;
      end
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) begin
        checks++;
        if (now >= closed_from && now <= closed_to)
          fail($sformatf("handshake of %h at edge %0d, where no transfer may be taken (edges %0d to %0d)", addr, now,
                         closed_from, closed_to));
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   w_done  = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (accepted == NONE && aw_done && w_done && ar_done) begin
        accepted   = now;
        b_expected = write;
        r_expected = !write;
      end
      after_axi_edge();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done)  s_axi_wvalid  = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    if (resp === NO_RESPONSE) begin
      fail($sformatf("transfer of %h first sampled at edge %0d, accepted at %0d, never completed", addr, first,
                     accepted));
      b_expected = 1'b0;
      r_expected = 1'b0;
    end
  endtask

  // One access first sampled `offset` edges after P, the first edge that samples
  // core_rst_n low, for `width` edges. Unless it is itself held through the
  // reset, the access is offered again from `late` edges after the release.
  task automatic sweep_round(input int kind, input int offset, input int width, input int late, input real ahead,
                             inout int in_service, inout int held);
    localparam int ANSWER [SWEEP_KINDS] = '{1, 4, 1, 10, 11};
    string       names [SWEEP_KINDS] = '{"write", "ID read", "unlisted read", "window read", "window read in a pass"};
    bit          write = kind == SWEEP_WRITE;
    bit          capture = kind >= SWEEP_WINDOW;
    int          seg   = (offset - SWEEP_FIRST) % 7;
    int          word  = (37 * (offset - SWEEP_FIRST)) % CAP_WORDS;
    logic [15:0] addr  [2];
    logic [31:0] data  [2];
    logic [1:0]  resp  [2];
    logic [31:0] rdata [2];
    int          first [2], accepted [2], answered [2];
    int          offered = 0;
    int          assert_edge, release_edge, wanted;
    logic [1:0]  wanted_resp;
    logic [31:0] wanted_data;
    bit          ahead_of_reset;
    string       label;
    data = '{32'(64 + offset), 32'(192 + offset)};
    for (int t = 0; t < 2; t++)
      case (kind)
        SWEEP_WRITE:    addr[t] = lane_reg(SWEEP_LANE + t, DFE_H1);
        SWEEP_ID:       addr[t] = ID;
        SWEEP_UNLISTED: addr[t] = UNLISTED;
        default:        addr[t] = window(SWEEP_CAPTURE, t ? CAP_WORDS - 1 - word : word, seg);
      endcase

    // Values that the reset must clear, and a full capture. The engine reads its
    // capture on every edge for about 1000 edges, so a host read during that
    // time meets an engine read.
    queue_write(lane_reg(SWEEP_LANE, DFE_TAIL), SENTINEL, OKAY);
    if (kind == SWEEP_PASS) begin
      queue_write(ENGINE_CTRL, 32'h0000_0001 | (32'h1 << (8 + SWEEP_CAPTURE)), OKAY);
      queue_poll(ENGINE_STATUS, 32'h0000_000F, {28'b0, 3'(SWEEP_CAPTURE), 1'b1}, 200, "engine never took the lane");
    end else begin
      queue_write(ENGINE_CTRL, 32'h000A_5A00, OKAY);
    end
    if (kind == SWEEP_WINDOW) queue_write(lane_reg(SWEEP_CAPTURE, CAP_CTRL), 32'h1, OKAY);
    if (capture)
      queue_poll(lane_reg(SWEEP_CAPTURE, CAP_CTRL), 32'h3, 32'h2, 600,
                 "capture ahead of the core reset never completed");
    if (kind == SWEEP_PASS)
      queue_read(ENGINE_STATUS, OKAY, {28'b0, 3'(SWEEP_CAPTURE), 1'b1}, 32'h0000_000F, "pass reading its capture");
    run_steps();

    // Just after an AXI edge, so the next ones are now+1, now+3 and so on
    after_axi_edge();
    first[0]     = now + 17;
    assert_edge  = first[0] - offset;
    release_edge = assert_edge + width;
    pulse_core   = 1'b1;
    pulse_ahead  = ahead;
    pulse_from   = assert_edge;
    pulse_to     = release_edge;

    for (int t = 0; t < 2; t++) begin
      if (t == 1) begin
        if (accepted[0] > assert_edge + 4) break;
        first[1] = (release_edge + late > now + 1) ? release_edge + late : now + 1;
        if ((first[1] - next_axi_edge) % 2 != 0) first[1]++;
      end
      sweep_transfer(write, addr[t], data[t], first[t], assert_edge + 5, release_handshake(release_edge) - 1,
                     accepted[t], answered[t], resp[t], rdata[t]);
      offered++;
      label = $sformatf("%s of %h first sampled at P%s%0d (P %0d, Q %0d)", names[kind], addr[t],
                        (first[t] >= assert_edge) ? "+" : "-", (first[t] >= assert_edge) ? first[t] - assert_edge
                                                                                        : assert_edge - first[t],
                        assert_edge, release_edge);
      $display("reset sweep: %s, accepted at %0d, answered at %0d, response %b data %h", label, accepted[t],
               answered[t], resp[t], rdata[t]);
      if (accepted[t] == NONE) break;

      wanted = sweep_handshake(first[t], assert_edge, release_edge);
      checks++;
      if (accepted[t] != wanted) fail($sformatf("%s: handshake at edge %0d, not %0d", label, accepted[t], wanted));

      // Every transfer completes normally. The capture is lost in the reset.
      ahead_of_reset = accepted[t] <= assert_edge + 4;
      wanted_resp    = (kind == SWEEP_UNLISTED) ? DECERR : (capture && !ahead_of_reset) ? SLVERR : OKAY;
      wanted_data    = (kind == SWEEP_ID) ? id_value() : (capture && ahead_of_reset) ? repeat_segment(seg) : 32'h0;
      expect_eq({label, ", response"}, resp[t], wanted_resp);
      if (!write) expect_eq({label, ", read data"}, rdata[t], wanted_data);
      if (ahead_of_reset && accepted[t] + 1 + ANSWER[kind] >= assert_edge + 2) in_service++;
      if (first[t] > assert_edge + 2 && first[t] < release_edge + 22) held++;
    end

    // Reset values, and the write taken after the release
    queue_read(lane_reg(SWEEP_LANE, DFE_TAIL), OKAY, 32'h0, '1, "after the core reset");
    queue_read(ENGINE_CTRL, OKAY, 32'h000F_FF00, '1, "after the core reset");
    if (write) begin
      queue_read(addr[0], OKAY, (accepted[0] > assert_edge + 4) ? data[0] : 32'h0, '1,
                 "swept write after the core reset");
      if (offered == 2) queue_read(addr[1], OKAY, data[1], '1, "write after the release");
    end
    if (kind == SWEEP_PASS) queue_read(ENGINE_STATUS, OKAY, 32'h0, '1, "after the core reset");
    if (capture) queue_read(lane_reg(SWEEP_CAPTURE, CAP_CTRL), OKAY, 32'h0, '1, "capture flags after the core reset");
    run_steps();
  endtask

  // Both parities of P against the AXI edges, and of the release, for every kind
  task automatic hazard_reset_sweep();
    real aheads [3];
    int  in_service, held;
    aheads = '{0.001, period_ns / 4.0, period_ns / 2.0};
    check_until[SWEEP_CAPTURE] = now;
    repeat_feed[SWEEP_CAPTURE] = 1'b1;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      in_service = 0;
      held       = 0;
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        int step = offset - SWEEP_FIRST + kind;
        sweep_round(kind, offset, 2 + (step / 2) % 4, 17 + step % 7, aheads[step % 3], in_service, held);
      end
      $display("reset sweep kind %0d: %0d transfers in service as core_ready fell, %0d held through the reset", kind,
               in_service, held);
      checks++;
      if (in_service == 0 || held == 0)
        fail($sformatf("reset sweep kind %0d met %0d transfers in service and held %0d", kind, in_service, held));
    end
    repeat_feed[SWEEP_CAPTURE] = 1'b0;
    queue_read(LANE_STATE, OKAY, 32'h0000_00FF);
    run_steps();
  endtask

  // The hazard tests in turn, each from a reset with the workload loaded.
  // Every test runs in a process of its own, because GCC takes far longer on
  // one C++ coroutine that holds them all than on several small ones. Long
  // parts of other tests are run in the same way.
  task automatic take_turn(input int turn);
    process_turn = turn;
    wait (process_turn == NONE);
  endtask

  task automatic run_hazards(input string name);
    string names [7] = '{"disable_read", "reset_race", "engine_timeout", "axi_reset_inflight", "capture_rearm",
                         "precode_toggle", "reset_sweep"};
    foreach (names[i]) begin
      if (name != "hazards" && name != names[i]) continue;
      current     = names[i];
      take_turn(i);
      $display("%s done at edge %0d, %0d errors", current, now, errors);
    end
  endtask

  task automatic hazard_setup();
    load_workload();
    reset_all();
  endtask

  initial begin
    wait (process_turn == 0);
    hazard_setup();
    hazard_disable_read();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == 1);
    hazard_setup();
    hazard_reset_race();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == 2);
    hazard_setup();
    hazard_engine_timeout();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == 3);
    hazard_setup();
    hazard_axi_reset_inflight();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == 4);
    hazard_setup();
    hazard_capture_rearm();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == 5);
    hazard_setup();
    hazard_precode_toggle();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == 6);
    hazard_setup();
    hazard_reset_sweep();
    process_turn = NONE;
  end

  initial begin
    wait (part_turn == TURN_UPDATE_WINDOW);
    run_update_window(part_lane);
    part_turn = NONE;
  end

  initial begin
    wait (part_turn == TURN_REPEAT_PASS);
    run_repeat_pass(part_lane);
    part_turn = NONE;
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  // Each test runs in a process of its own, for the reason given above
  string runs [11] = '{"workload", "regs", "lane_disable", "engine_abort", "adapt", "capture_collide",
                       "core_reset", "axi_reset", "axi_phase", "stress", "adapt_all"};

  initial begin
    void'($value$plusargs("test=%s", test));
    current = test;
    trace   = $test$plusargs("trace");
    if (test inside {"hazards", "disable_read", "reset_race", "engine_timeout", "axi_reset_inflight",
                     "capture_rearm", "precode_toggle", "reset_sweep"}) begin
      run_hazards(test);
    end else begin
      int turn = NONE;
      foreach (runs[i]) if (runs[i] == test) turn = TURN_RUN + i;
      if (turn == NONE) fail({"unknown test ", test});
      else              take_turn(turn);
    end
    finish_run();
  end

  initial begin
    wait (process_turn == TURN_RUN + 0);
    run_workload();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 1);
    run_regs();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 2);
    run_lane_disable();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 3);
    run_engine_abort();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 4);
    run_adapt(1'b0);
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 5);
    run_adapt(1'b1);
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 6);
    run_core_reset();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 7);
    run_axi_reset();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 8);
    run_axi_phase();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 9);
    run_stress();
    process_turn = NONE;
  end

  initial begin
    wait (process_turn == TURN_RUN + 10);
    run_adapt_all();
    process_turn = NONE;
  end

endmodule
