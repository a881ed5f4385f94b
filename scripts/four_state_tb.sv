// ============================================================================
// four_state_tb.sv
// Reset X-propagation benches for the top and the lane
// ============================================================================

`timescale 1ps/1fs

// ============================================================================
// Top
// ============================================================================

module four_state_top_tb;

  localparam real PERIOD_PS     = 903.3;
  localparam int  RESET_CYCLES  = 8;
  // Two synchronizer stages, the 16-cycle delay ahead of the core logic,
  // four cycles to core_ready, two lane reset registers and two cycles to
  // the lane outputs. The AXI synchronizer needs two AXI cycles, which fit
  // inside.
  localparam int  SETTLE_CYCLES = 26;
  localparam int  CHECK_CYCLES  = 64;

  logic          core_clk = 1'b0;
  logic          core_rst_n;
  logic          axi_rst_n;
  logic          axi_phase;
  logic [7:0]    adc_valid;
  logic [1151:0] adc_data;
  wire  [7:0]    dec_valid;
  wire  [383:0]  dec_data;
  wire  [55:0]   cdr_code;
  logic [15:0]   s_axi_awaddr;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  logic [15:0]   s_axi_araddr;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  sentosa_dfe dut (.*);

  always #(PERIOD_PS / 2) core_clk = ~core_clk;

  // Inputs change on the falling edge, away from the sampling edge
  initial begin
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    axi_phase     = 1'b0;
    adc_valid     = '0;
    adc_data      = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      axi_rst_n  = 1'b1;
    end
  end

  // The chip clock unit raises axi_phase in every second core cycle
  always @(negedge core_clk) axi_phase <= ~axi_phase;

  int cycle = 0;
  int misses = 0;
  int checks = 0;

  task automatic check(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    checks++;
    if ((^(value & mask)) === 1'bx) begin
      misses++;
      if (misses <= 40) $display("MISS top %s cycle %0d value %b", name, cycle, value[31:0]);
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (cycle == RESET_CYCLES) begin
      core_rst_n <= 1'b1;
      axi_rst_n  <= 1'b1;
    end
    if (cycle > RESET_CYCLES + SETTLE_CYCLES) begin
      check("input", ^{adc_valid, adc_data, s_axi_awaddr, s_axi_awvalid, s_axi_wdata,
                          s_axi_wstrb, s_axi_wvalid, s_axi_bready, s_axi_araddr,
                          s_axi_arvalid, s_axi_rready, scan_en, scan_in, axi_phase,
                          core_rst_n, axi_rst_n}, 1);
      check("dec_valid", dec_valid, 8);
      for (int lane = 0; lane < 8; lane++) check($sformatf("cdr_code[%0d]", lane), cdr_code[7*lane +: 7], 7);
      check("s_axi_awready", s_axi_awready, 1);
      check("s_axi_wready", s_axi_wready, 1);
      check("s_axi_bresp", s_axi_bresp, 2);
      check("s_axi_bvalid", s_axi_bvalid, 1);
      check("s_axi_arready", s_axi_arready, 1);
      check("s_axi_rresp", s_axi_rresp, 2);
      check("s_axi_rvalid", s_axi_rvalid, 1);
      check("scan_out", scan_out, 16);
    end
    if (cycle == RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES) begin
      $display("RESULT top checks %0d misses %0d", checks, misses);
      $finish;
    end
  end

endmodule

// ============================================================================
// Lane
// ============================================================================

module four_state_lane_tb;

  localparam real PERIOD_PS     = 903.3;
  localparam int  RESET_CYCLES  = 8;
  // Outputs reach their reset values from the second edge that samples
  // rst_n low, and the status two edges after stat_sel
  localparam int  RESET_OUTPUT_CYCLES = 2;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  CHECK_CYCLES  = 64;

  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         adc_valid;
  logic [143:0] adc_data;
  wire          dec_valid;
  wire  [47:0]  dec_data;
  wire  [6:0]   cdr_code;
  logic [31:0]  cfg_ffe_coef;
  logic [7:0]   cfg_tap_h1;
  logic [31:0]  cfg_tap_tail;
  logic [29:0]  cfg_thresh;
  logic [8:0]   cfg_dlev;
  logic [2:0]   cfg_cdr_kp;
  logic [2:0]   cfg_cdr_ki;
  logic         cfg_cdr_hold;
  logic         cfg_precode_en;
  logic         cap_arm;
  wire          cap_busy;
  wire          cap_full;
  logic         cap_rd_req;
  logic [6:0]   cap_rd_word;
  logic [2:0]   cap_rd_seg;
  wire          cap_rd_ack;
  wire          cap_rd_valid;
  wire  [31:0]  cap_rd_data;
  logic [2:0]   stat_sel;
  wire  [31:0]  stat_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  dfe_lane dut (.*);

  always #(PERIOD_PS / 2) core_clk = ~core_clk;

  // Register map reset values (Sentosa-DFE Interface Description, 3.3)
  initial begin
    rst_n          = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    adc_valid      = 1'b0;
    adc_data       = '0;
    cfg_ffe_coef   = 32'h0000_4000;
    cfg_tap_h1     = '0;
    cfg_tap_tail   = '0;
    cfg_thresh     = {10'd64, 10'd0, 10'h3c0};
    cfg_dlev       = 9'd32;
    cfg_cdr_kp     = 3'd2;
    cfg_cdr_ki     = 3'd0;
    cfg_cdr_hold   = 1'b0;
    cfg_precode_en = 1'b0;
    cap_arm        = 1'b0;
    cap_rd_req     = 1'b0;
    cap_rd_word    = '0;
    cap_rd_seg     = '0;
    stat_sel       = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
  end

  int cycle = 0;
  int misses = 0;
  int checks = 0;

  task automatic check(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    checks++;
    if ((^(value & mask)) === 1'bx) begin
      misses++;
      if (misses <= 40) $display("MISS lane %s cycle %0d value %b", name, cycle, value[31:0]);
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (cycle == RESET_CYCLES) rst_n <= 1'b1;

    // In reset, the signals that the lane reset names
    if (cycle > RESET_OUTPUT_CYCLES && cycle <= RESET_CYCLES) begin
      check("dec_valid", dec_valid, 1);
      check("cdr_code", cdr_code, 7);
      check("cap_busy", cap_busy, 1);
      check("cap_full", cap_full, 1);
      check("cap_rd_ack", cap_rd_ack, 1);
      check("cap_rd_valid", cap_rd_valid, 1);
    end

    if (cycle > RESET_CYCLES + SETTLE_CYCLES) begin
      check("input", ^{adc_valid, adc_data, cfg_ffe_coef, cfg_tap_h1, cfg_tap_tail,
                          cfg_thresh, cfg_dlev, cfg_cdr_kp, cfg_cdr_ki, cfg_cdr_hold,
                          cfg_precode_en, cap_arm, cap_rd_req, cap_rd_word, cap_rd_seg,
                          stat_sel, scan_en, scan_in, rst_n}, 1);
      check("dec_valid", dec_valid, 1);
      check("cdr_code", cdr_code, 7);
      check("cap_busy", cap_busy, 1);
      check("cap_full", cap_full, 1);
      check("cap_rd_ack", cap_rd_ack, 1);
      check("cap_rd_valid", cap_rd_valid, 1);
      check("stat_data", stat_data, 32);
      check("scan_out", scan_out, 8);
    end
    if (cycle == RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES) begin
      $display("RESULT lane checks %0d misses %0d", checks, misses);
      $finish;
    end
  end

endmodule
