// ============================================================================
// sentosa_dfe.sv
// Eight-lane PAM4 receive equalizer
// ============================================================================

module sentosa_dfe (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  input  logic          axi_phase,

  // Lanes
  input  logic [7:0]    adc_valid,
  input  logic [1151:0] adc_data,
  output logic [7:0]    dec_valid,
  output logic [383:0]  dec_data,
  output logic [55:0]   cdr_code,

  // AXI4-Lite
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // Scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Must equal the FFE_TAPS default of dfe_lane, which is instantiated
  // without an override.
  localparam int FFE_TAPS = 2;

  // Lane buses
  logic [7:0]   lane_clk;
  logic [7:0]   lane_adc_valid;
  logic [7:0]   cap_arm;
  logic [7:0]   cap_busy;
  logic [7:0]   cap_full;
  logic [7:0]   cap_rd_req;
  logic [55:0]  cap_rd_word;
  logic [23:0]  cap_rd_seg;
  logic [7:0]   cap_rd_ack;
  logic [7:0]   cap_rd_valid;
  logic [255:0] cap_rd_data;
  logic [255:0] stat_data;

  logic [255:0] cfg_ffe_coef;
  logic [63:0]  cfg_tap_h1;
  logic [255:0] cfg_tap_tail;
  logic [239:0] cfg_thresh;
  logic [71:0]  cfg_dlev;
  logic [23:0]  cfg_cdr_kp;
  logic [23:0]  cfg_cdr_ki;
  logic [7:0]   cfg_cdr_hold;
  logic [23:0]  stat_sel;
`ifdef REVISION_FINAL
  logic [7:0]   cfg_precode_en;
`endif

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic        axi_clk;
  logic        core_reset_n;
  logic        axi_reset_n;
  logic [15:0] reset_delay;
  logic        port_reset_n;
  logic [3:0]  ready_delay;
  logic        core_ready;
  logic [7:0]  lane_rst_n;
  logic [7:0]  gate_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  axi_clock_divider u_axi_clock_divider (
    .core_clk   (core_clk),
    .core_rst_n (port_reset_n),
    .axi_phase  (axi_phase),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_reset_n)
  );

  // The core reset reaches the logic behind the AXI port 16 cycles after
  // core_ready falls. That covers the slave's acceptance (a ready raised at
  // the last AXI edge that sees core_ready, and its handshake one AXI cycle
  // later), the request's core edge, the register map's longest answer (11
  // edges) and the slave's sampling of it one AXI cycle later, so every
  // transfer accepted before core_ready fell is answered before the reset.
  always_ff @(posedge core_clk) begin
    reset_delay <= {reset_delay[14:0], core_reset_n};
  end

  assign port_reset_n = reset_delay[15];

  // core_ready falls with the synchronized reset and is set 4 cycles after the
  // whole delay holds the release, so the slave accepts nothing until the
  // logic behind the port and the lanes have left reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !(&reset_delay)) begin
      ready_delay <= 4'd0;
    end else begin
      ready_delay <= {ready_delay[2:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[3];

  // One reset copy per lane slice, which resets the slice and is the lane's
  // rst_n, so a lane leaves reset two cycles after the top. The copies are
  // marked keep because synthesis would merge them into one.
  for (genvar i = 0; i < 8; i++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_rst_n[i] <= port_reset_n;
    end
  end

  // Each lane clock gate's control takes a reset copy of its own. The slice
  // copy fans out across the strip, and its path to the gate's enable, which
  // is clocked from the lane trunk ahead of the registers, missed setup.
  for (genvar i = 0; i < 8; i++) begin : g_gate_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      gate_rst_n[i] <= port_reset_n;
    end
  end

  // ==========================================================================
  // AXI slave and register map
  // ==========================================================================

  logic         host_req;
  logic         host_write;
  logic [15:2]  host_addr;
  logic [31:0]  host_wdata;
  logic [3:0]   host_wstrb;
  logic         host_ack;
  logic [1:0]   host_resp;
  logic [31:0]  host_rdata;

  logic [7:0]   lane_enable;
  logic [7:0]   lane_running;
  logic [7:0]   lane_stopped;
  logic         engine_enable;
  logic [7:0]   engine_mask;
  logic [3:0]   engine_adapt;
  logic [31:0]  engine_status;
  logic [7:0]   engine_holds;
  logic [7:0]   engine_arm;
  logic [7:0]   engine_update;
  logic [9:0]   engine_step_up;
  logic [9:0]   engine_step_down;
  logic         engine_req;
  logic [6:0]   engine_word;
  logic [2:0]   engine_seg;
  logic [7:0]   engine_accept;
  logic [7:0]   engine_rsp;
  logic [255:0] engine_data;

  logic [7:0]   host_cap_req;
  logic [6:0]   host_cap_word;
  logic [2:0]   host_cap_seg;
  logic [7:0]   host_cap_rsp;
  logic [7:0]   host_cap_valid;
  logic [255:0] host_cap_data;
  logic [7:0]   host_arm;

  axi_lite_slave u_axi_lite_slave (
    .clk           (axi_clk),
    .rst_n         (axi_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_ready    (core_ready),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack),
    .host_resp     (host_resp),
    .host_rdata    (host_rdata)
  );

  register_map #(
    .FFE_TAPS (FFE_TAPS)
  ) u_register_map (
    .clk              (core_clk),
    .rst_n            (port_reset_n),
    .slice_rst_n      (lane_rst_n),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_wstrb       (host_wstrb),
    .host_ack         (host_ack),
    .host_resp        (host_resp),
    .host_rdata       (host_rdata),
    .lane_enable      (lane_enable),
    .lane_running     (lane_running),
    .lane_stopped     (lane_stopped),
    .engine_enable    (engine_enable),
    .engine_mask      (engine_mask),
    .engine_adapt     (engine_adapt),
    .engine_status    (engine_status),
    .engine_holds     (engine_holds),
    .engine_update    (engine_update),
    .engine_step_up   (engine_step_up),
    .engine_step_down (engine_step_down),
    .stat_data        (stat_data),
    .cap_busy         (cap_busy),
    .cap_full         (cap_full),
    .cap_req          (host_cap_req),
    .cap_word         (host_cap_word),
    .cap_seg          (host_cap_seg),
    .cap_rsp          (host_cap_rsp),
    .cap_valid        (host_cap_valid),
    .cap_data         (host_cap_data),
    .cfg_ffe_coef     (cfg_ffe_coef),
    .cfg_tap_h1       (cfg_tap_h1),
    .cfg_tap_tail     (cfg_tap_tail),
    .cfg_thresh       (cfg_thresh),
    .cfg_dlev         (cfg_dlev),
    .cfg_cdr_kp       (cfg_cdr_kp),
    .cfg_cdr_ki       (cfg_cdr_ki),
    .cfg_cdr_hold     (cfg_cdr_hold),
    .stat_sel         (stat_sel),
`ifdef REVISION_FINAL
    .cfg_precode_en   (cfg_precode_en),
`endif
    .host_arm         (host_arm)
  );

  // ==========================================================================
  // LMS engine
  // ==========================================================================

  lms_engine #(
    .FFE_TAPS (FFE_TAPS)
  ) u_lms_engine (
    .clk             (core_clk),
    .rst_n           (port_reset_n),
    .engine_enable   (engine_enable),
    .lane_mask       (engine_mask),
    .adapt           (engine_adapt),
    .running         (lane_running),
    .status          (engine_status),
    .holds           (engine_holds),
    .arm             (engine_arm),
    .cap_busy        (cap_busy),
    .cap_full        (cap_full),
    .req_valid       (engine_req),
    .req_word        (engine_word),
    .req_seg         (engine_seg),
    .req_accept      (engine_accept),
    .rsp_valid       (engine_rsp),
    .rsp_data        (engine_data),
    .update          (engine_update),
    .step_up         (engine_step_up),
    .step_down       (engine_step_down)
  );

  // ==========================================================================
  // Lane control and capture ports
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_lane
    lane_power_control u_lane_power_control (
      .core_clk       (core_clk),
      .rst_n          (gate_rst_n[i]),
      .scan_en        (scan_en),
      .enable_request (lane_enable[i]),
      .lane_clk       (lane_clk[i]),
      .running        (lane_running[i]),
      .stopped        (lane_stopped[i])
    );

    capture_arbiter u_capture_arbiter (
      .clk           (core_clk),
      .rst_n         (lane_rst_n[i]),
      .engine_req    (engine_req && engine_holds[i]),
      .engine_word   (engine_word),
      .engine_seg    (engine_seg),
      .engine_accept (engine_accept[i]),
      .engine_rsp    (engine_rsp[i]),
      .engine_data   (engine_data[32*i +: 32]),
      .host_req      (host_cap_req[i]),
      .host_word     (host_cap_word),
      .host_seg      (host_cap_seg),
      .host_rsp      (host_cap_rsp[i]),
      .host_valid    (host_cap_valid[i]),
      .host_data     (host_cap_data[32*i +: 32]),
      .cap_rd_req    (cap_rd_req[i]),
      .cap_rd_word   (cap_rd_word[7*i +: 7]),
      .cap_rd_seg    (cap_rd_seg[3*i +: 3]),
      .cap_rd_ack    (cap_rd_ack[i]),
      .cap_rd_valid  (cap_rd_valid[i]),
      .cap_rd_data   (cap_rd_data[32*i +: 32])
    );
  end

  // ADC acceptance gate
  assign lane_adc_valid = adc_valid & lane_running;

  assign cap_arm = host_arm | engine_arm;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Only the final revision has the PRECODE registers. The base revision ties
  // the pins with a literal, so that its netlist stays as it was.
`ifdef REVISION_FINAL
  `define LANE_PRECODE(i) cfg_precode_en[i]
`else
  `define LANE_PRECODE(i) 1'b0
`endif

  logic [7:0]   lane0_scan_out;
  logic [7:0]   lane1_scan_out;
  logic [7:0]   lane2_scan_out;
  logic [7:0]   lane3_scan_out;
  logic [7:0]   lane4_scan_out;
  logic [7:0]   lane5_scan_out;
  logic [7:0]   lane6_scan_out;
  logic [7:0]   lane7_scan_out;

  dfe_lane u_lane0 (
    .core_clk       (lane_clk[0]),
    .rst_n          (lane_rst_n[0]),
    .adc_valid      (lane_adc_valid[0]),
    .adc_data       (adc_data[143:0]),
    .dec_valid      (dec_valid[0]),
    .dec_data       (dec_data[47:0]),
    .cdr_code       (cdr_code[6:0]),
    .cfg_ffe_coef   (cfg_ffe_coef[31:0]),
    .cfg_tap_h1     (cfg_tap_h1[7:0]),
    .cfg_tap_tail   (cfg_tap_tail[31:0]),
    .cfg_thresh     (cfg_thresh[29:0]),
    .cfg_dlev       (cfg_dlev[8:0]),
    .cfg_cdr_kp     (cfg_cdr_kp[2:0]),
    .cfg_cdr_ki     (cfg_cdr_ki[2:0]),
    .cfg_cdr_hold   (cfg_cdr_hold[0]),
    .cfg_precode_en (`LANE_PRECODE(0)),
    .cap_arm        (cap_arm[0]),
    .cap_busy       (cap_busy[0]),
    .cap_full       (cap_full[0]),
    .cap_rd_req     (cap_rd_req[0]),
    .cap_rd_word    (cap_rd_word[6:0]),
    .cap_rd_seg     (cap_rd_seg[2:0]),
    .cap_rd_ack     (cap_rd_ack[0]),
    .cap_rd_valid   (cap_rd_valid[0]),
    .cap_rd_data    (cap_rd_data[31:0]),
    .stat_sel       (stat_sel[2:0]),
    .stat_data      (stat_data[31:0]),
    .scan_en        (scan_en),
    .scan_in        ({lane0_scan_out[6:4], scan_in[1], lane0_scan_out[2:0], scan_in[0]}),
    .scan_out       (lane0_scan_out)
  );

  dfe_lane u_lane1 (
    .core_clk       (lane_clk[1]),
    .rst_n          (lane_rst_n[1]),
    .adc_valid      (lane_adc_valid[1]),
    .adc_data       (adc_data[287:144]),
    .dec_valid      (dec_valid[1]),
    .dec_data       (dec_data[95:48]),
    .cdr_code       (cdr_code[13:7]),
    .cfg_ffe_coef   (cfg_ffe_coef[63:32]),
    .cfg_tap_h1     (cfg_tap_h1[15:8]),
    .cfg_tap_tail   (cfg_tap_tail[63:32]),
    .cfg_thresh     (cfg_thresh[59:30]),
    .cfg_dlev       (cfg_dlev[17:9]),
    .cfg_cdr_kp     (cfg_cdr_kp[5:3]),
    .cfg_cdr_ki     (cfg_cdr_ki[5:3]),
    .cfg_cdr_hold   (cfg_cdr_hold[1]),
    .cfg_precode_en (`LANE_PRECODE(1)),
    .cap_arm        (cap_arm[1]),
    .cap_busy       (cap_busy[1]),
    .cap_full       (cap_full[1]),
    .cap_rd_req     (cap_rd_req[1]),
    .cap_rd_word    (cap_rd_word[13:7]),
    .cap_rd_seg     (cap_rd_seg[5:3]),
    .cap_rd_ack     (cap_rd_ack[1]),
    .cap_rd_valid   (cap_rd_valid[1]),
    .cap_rd_data    (cap_rd_data[63:32]),
    .stat_sel       (stat_sel[5:3]),
    .stat_data      (stat_data[63:32]),
    .scan_en        (scan_en),
    .scan_in        ({lane1_scan_out[6:4], scan_in[3], lane1_scan_out[2:0], scan_in[2]}),
    .scan_out       (lane1_scan_out)
  );

  dfe_lane u_lane2 (
    .core_clk       (lane_clk[2]),
    .rst_n          (lane_rst_n[2]),
    .adc_valid      (lane_adc_valid[2]),
    .adc_data       (adc_data[431:288]),
    .dec_valid      (dec_valid[2]),
    .dec_data       (dec_data[143:96]),
    .cdr_code       (cdr_code[20:14]),
    .cfg_ffe_coef   (cfg_ffe_coef[95:64]),
    .cfg_tap_h1     (cfg_tap_h1[23:16]),
    .cfg_tap_tail   (cfg_tap_tail[95:64]),
    .cfg_thresh     (cfg_thresh[89:60]),
    .cfg_dlev       (cfg_dlev[26:18]),
    .cfg_cdr_kp     (cfg_cdr_kp[8:6]),
    .cfg_cdr_ki     (cfg_cdr_ki[8:6]),
    .cfg_cdr_hold   (cfg_cdr_hold[2]),
    .cfg_precode_en (`LANE_PRECODE(2)),
    .cap_arm        (cap_arm[2]),
    .cap_busy       (cap_busy[2]),
    .cap_full       (cap_full[2]),
    .cap_rd_req     (cap_rd_req[2]),
    .cap_rd_word    (cap_rd_word[20:14]),
    .cap_rd_seg     (cap_rd_seg[8:6]),
    .cap_rd_ack     (cap_rd_ack[2]),
    .cap_rd_valid   (cap_rd_valid[2]),
    .cap_rd_data    (cap_rd_data[95:64]),
    .stat_sel       (stat_sel[8:6]),
    .stat_data      (stat_data[95:64]),
    .scan_en        (scan_en),
    .scan_in        ({lane2_scan_out[6:4], scan_in[5], lane2_scan_out[2:0], scan_in[4]}),
    .scan_out       (lane2_scan_out)
  );

  dfe_lane u_lane3 (
    .core_clk       (lane_clk[3]),
    .rst_n          (lane_rst_n[3]),
    .adc_valid      (lane_adc_valid[3]),
    .adc_data       (adc_data[575:432]),
    .dec_valid      (dec_valid[3]),
    .dec_data       (dec_data[191:144]),
    .cdr_code       (cdr_code[27:21]),
    .cfg_ffe_coef   (cfg_ffe_coef[127:96]),
    .cfg_tap_h1     (cfg_tap_h1[31:24]),
    .cfg_tap_tail   (cfg_tap_tail[127:96]),
    .cfg_thresh     (cfg_thresh[119:90]),
    .cfg_dlev       (cfg_dlev[35:27]),
    .cfg_cdr_kp     (cfg_cdr_kp[11:9]),
    .cfg_cdr_ki     (cfg_cdr_ki[11:9]),
    .cfg_cdr_hold   (cfg_cdr_hold[3]),
    .cfg_precode_en (`LANE_PRECODE(3)),
    .cap_arm        (cap_arm[3]),
    .cap_busy       (cap_busy[3]),
    .cap_full       (cap_full[3]),
    .cap_rd_req     (cap_rd_req[3]),
    .cap_rd_word    (cap_rd_word[27:21]),
    .cap_rd_seg     (cap_rd_seg[11:9]),
    .cap_rd_ack     (cap_rd_ack[3]),
    .cap_rd_valid   (cap_rd_valid[3]),
    .cap_rd_data    (cap_rd_data[127:96]),
    .stat_sel       (stat_sel[11:9]),
    .stat_data      (stat_data[127:96]),
    .scan_en        (scan_en),
    .scan_in        ({lane3_scan_out[6:4], scan_in[7], lane3_scan_out[2:0], scan_in[6]}),
    .scan_out       (lane3_scan_out)
  );

  dfe_lane u_lane4 (
    .core_clk       (lane_clk[4]),
    .rst_n          (lane_rst_n[4]),
    .adc_valid      (lane_adc_valid[4]),
    .adc_data       (adc_data[719:576]),
    .dec_valid      (dec_valid[4]),
    .dec_data       (dec_data[239:192]),
    .cdr_code       (cdr_code[34:28]),
    .cfg_ffe_coef   (cfg_ffe_coef[159:128]),
    .cfg_tap_h1     (cfg_tap_h1[39:32]),
    .cfg_tap_tail   (cfg_tap_tail[159:128]),
    .cfg_thresh     (cfg_thresh[149:120]),
    .cfg_dlev       (cfg_dlev[44:36]),
    .cfg_cdr_kp     (cfg_cdr_kp[14:12]),
    .cfg_cdr_ki     (cfg_cdr_ki[14:12]),
    .cfg_cdr_hold   (cfg_cdr_hold[4]),
    .cfg_precode_en (`LANE_PRECODE(4)),
    .cap_arm        (cap_arm[4]),
    .cap_busy       (cap_busy[4]),
    .cap_full       (cap_full[4]),
    .cap_rd_req     (cap_rd_req[4]),
    .cap_rd_word    (cap_rd_word[34:28]),
    .cap_rd_seg     (cap_rd_seg[14:12]),
    .cap_rd_ack     (cap_rd_ack[4]),
    .cap_rd_valid   (cap_rd_valid[4]),
    .cap_rd_data    (cap_rd_data[159:128]),
    .stat_sel       (stat_sel[14:12]),
    .stat_data      (stat_data[159:128]),
    .scan_en        (scan_en),
    .scan_in        ({lane4_scan_out[6:4], scan_in[9], lane4_scan_out[2:0], scan_in[8]}),
    .scan_out       (lane4_scan_out)
  );

  dfe_lane u_lane5 (
    .core_clk       (lane_clk[5]),
    .rst_n          (lane_rst_n[5]),
    .adc_valid      (lane_adc_valid[5]),
    .adc_data       (adc_data[863:720]),
    .dec_valid      (dec_valid[5]),
    .dec_data       (dec_data[287:240]),
    .cdr_code       (cdr_code[41:35]),
    .cfg_ffe_coef   (cfg_ffe_coef[191:160]),
    .cfg_tap_h1     (cfg_tap_h1[47:40]),
    .cfg_tap_tail   (cfg_tap_tail[191:160]),
    .cfg_thresh     (cfg_thresh[179:150]),
    .cfg_dlev       (cfg_dlev[53:45]),
    .cfg_cdr_kp     (cfg_cdr_kp[17:15]),
    .cfg_cdr_ki     (cfg_cdr_ki[17:15]),
    .cfg_cdr_hold   (cfg_cdr_hold[5]),
    .cfg_precode_en (`LANE_PRECODE(5)),
    .cap_arm        (cap_arm[5]),
    .cap_busy       (cap_busy[5]),
    .cap_full       (cap_full[5]),
    .cap_rd_req     (cap_rd_req[5]),
    .cap_rd_word    (cap_rd_word[41:35]),
    .cap_rd_seg     (cap_rd_seg[17:15]),
    .cap_rd_ack     (cap_rd_ack[5]),
    .cap_rd_valid   (cap_rd_valid[5]),
    .cap_rd_data    (cap_rd_data[191:160]),
    .stat_sel       (stat_sel[17:15]),
    .stat_data      (stat_data[191:160]),
    .scan_en        (scan_en),
    .scan_in        ({lane5_scan_out[6:4], scan_in[11], lane5_scan_out[2:0], scan_in[10]}),
    .scan_out       (lane5_scan_out)
  );

  dfe_lane u_lane6 (
    .core_clk       (lane_clk[6]),
    .rst_n          (lane_rst_n[6]),
    .adc_valid      (lane_adc_valid[6]),
    .adc_data       (adc_data[1007:864]),
    .dec_valid      (dec_valid[6]),
    .dec_data       (dec_data[335:288]),
    .cdr_code       (cdr_code[48:42]),
    .cfg_ffe_coef   (cfg_ffe_coef[223:192]),
    .cfg_tap_h1     (cfg_tap_h1[55:48]),
    .cfg_tap_tail   (cfg_tap_tail[223:192]),
    .cfg_thresh     (cfg_thresh[209:180]),
    .cfg_dlev       (cfg_dlev[62:54]),
    .cfg_cdr_kp     (cfg_cdr_kp[20:18]),
    .cfg_cdr_ki     (cfg_cdr_ki[20:18]),
    .cfg_cdr_hold   (cfg_cdr_hold[6]),
    .cfg_precode_en (`LANE_PRECODE(6)),
    .cap_arm        (cap_arm[6]),
    .cap_busy       (cap_busy[6]),
    .cap_full       (cap_full[6]),
    .cap_rd_req     (cap_rd_req[6]),
    .cap_rd_word    (cap_rd_word[48:42]),
    .cap_rd_seg     (cap_rd_seg[20:18]),
    .cap_rd_ack     (cap_rd_ack[6]),
    .cap_rd_valid   (cap_rd_valid[6]),
    .cap_rd_data    (cap_rd_data[223:192]),
    .stat_sel       (stat_sel[20:18]),
    .stat_data      (stat_data[223:192]),
    .scan_en        (scan_en),
    .scan_in        ({lane6_scan_out[6:4], scan_in[13], lane6_scan_out[2:0], scan_in[12]}),
    .scan_out       (lane6_scan_out)
  );

  dfe_lane u_lane7 (
    .core_clk       (lane_clk[7]),
    .rst_n          (lane_rst_n[7]),
    .adc_valid      (lane_adc_valid[7]),
    .adc_data       (adc_data[1151:1008]),
    .dec_valid      (dec_valid[7]),
    .dec_data       (dec_data[383:336]),
    .cdr_code       (cdr_code[55:49]),
    .cfg_ffe_coef   (cfg_ffe_coef[255:224]),
    .cfg_tap_h1     (cfg_tap_h1[63:56]),
    .cfg_tap_tail   (cfg_tap_tail[255:224]),
    .cfg_thresh     (cfg_thresh[239:210]),
    .cfg_dlev       (cfg_dlev[71:63]),
    .cfg_cdr_kp     (cfg_cdr_kp[23:21]),
    .cfg_cdr_ki     (cfg_cdr_ki[23:21]),
    .cfg_cdr_hold   (cfg_cdr_hold[7]),
    .cfg_precode_en (`LANE_PRECODE(7)),
    .cap_arm        (cap_arm[7]),
    .cap_busy       (cap_busy[7]),
    .cap_full       (cap_full[7]),
    .cap_rd_req     (cap_rd_req[7]),
    .cap_rd_word    (cap_rd_word[55:49]),
    .cap_rd_seg     (cap_rd_seg[23:21]),
    .cap_rd_ack     (cap_rd_ack[7]),
    .cap_rd_valid   (cap_rd_valid[7]),
    .cap_rd_data    (cap_rd_data[255:224]),
    .stat_sel       (stat_sel[23:21]),
    .stat_data      (stat_data[255:224]),
    .scan_en        (scan_en),
    .scan_in        ({lane7_scan_out[6:4], scan_in[15], lane7_scan_out[2:0], scan_in[14]}),
    .scan_out       (lane7_scan_out)
  );

  // Lane scan chains in series, two top chains per lane
  assign scan_out[1:0] = {lane0_scan_out[7], lane0_scan_out[3]};
  assign scan_out[3:2] = {lane1_scan_out[7], lane1_scan_out[3]};
  assign scan_out[5:4] = {lane2_scan_out[7], lane2_scan_out[3]};
  assign scan_out[7:6] = {lane3_scan_out[7], lane3_scan_out[3]};
  assign scan_out[9:8] = {lane4_scan_out[7], lane4_scan_out[3]};
  assign scan_out[11:10] = {lane5_scan_out[7], lane5_scan_out[3]};
  assign scan_out[13:12] = {lane6_scan_out[7], lane6_scan_out[3]};
  assign scan_out[15:14] = {lane7_scan_out[7], lane7_scan_out[3]};

`undef LANE_PRECODE

endmodule
