// ============================================================================
// register_map.sv
// Global and lane registers behind the AXI slave
// ============================================================================

module register_map #(
  parameter int FFE_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   slice_rst_n,

  // AXI slave, held until acknowledged
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:2]  host_addr,
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_wstrb,
  output logic         host_ack,
  output logic [1:0]   host_resp,
  output logic [31:0]  host_rdata,

  // Global control
  output logic [7:0]   lane_enable,
  input  logic [7:0]   lane_running,
  input  logic [7:0]   lane_stopped,
  output logic         engine_enable,
  output logic [7:0]   engine_mask,
  output logic [3:0]   engine_adapt,
  input  logic [31:0]  engine_status,
  input  logic [7:0]   engine_holds,
  input  logic [7:0]   engine_update,
  input  logic [9:0]   engine_step_up,
  input  logic [9:0]   engine_step_down,

  // Lane status and capture reads
  input  logic [255:0] stat_data,
  input  logic [7:0]   cap_busy,
  input  logic [7:0]   cap_full,
  output logic [7:0]   cap_req,
  output logic [6:0]   cap_word,
  output logic [2:0]   cap_seg,
  input  logic [7:0]   cap_rsp,
  input  logic [7:0]   cap_valid,
  input  logic [255:0] cap_data,

  // Lane configuration
  output logic [255:0] cfg_ffe_coef,
  output logic [63:0]  cfg_tap_h1,
  output logic [255:0] cfg_tap_tail,
  output logic [239:0] cfg_thresh,
  output logic [71:0]  cfg_dlev,
  output logic [23:0]  cfg_cdr_kp,
  output logic [23:0]  cfg_cdr_ki,
  output logic [7:0]   cfg_cdr_hold,
  output logic [23:0]  stat_sel,
`ifdef REVISION_FINAL
  output logic [7:0]   cfg_precode_en,
`endif
  output logic [7:0]   host_arm
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [3:0] GLOBAL_ID            = 4'd0;
  localparam logic [3:0] GLOBAL_LANE_ENABLE   = 4'd1;
  localparam logic [3:0] GLOBAL_LANE_STATE    = 4'd2;
  localparam logic [3:0] GLOBAL_ENGINE_CTRL   = 4'd3;
  localparam logic [3:0] GLOBAL_ENGINE_STATUS = 4'd4;

`ifdef REVISION_FINAL
  localparam logic [3:0] LANE_LAST_REG = 4'd10;
`else
  localparam logic [3:0] LANE_LAST_REG = 4'd9;
`endif
  localparam logic [3:0] REG_STAT_DATA = 4'd8;
  localparam logic [3:0] REG_CAP_CTRL  = 4'd9;

  localparam logic [15:0] ID_CODE  = 16'h5DFE;
`ifdef REVISION_FINAL
  localparam logic [7:0]  REVISION = 8'd1;
`else
  localparam logic [7:0]  REVISION = 8'd0;
`endif

  typedef enum logic [1:0] {
    KIND_NONE   = 2'd0,
    KIND_GLOBAL = 2'd1,
    KIND_LANE   = 2'd2,
    KIND_WINDOW = 2'd3
  } kind_t;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    SELECT  = 3'd1,
    FETCH   = 3'd2,
    GATHER  = 3'd3,
    COLLECT = 3'd4,
    CAPTURE = 3'd5,
    HOLD    = 3'd6
  } state_t;

  state_t state;
  logic   dropped;
  logic   capture_seen;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  kind_t      next_kind;
  logic       in_lane_block;
  kind_t      kind;
  logic       write;
  logic [7:0] lane_select;
  logic [3:0] index;

  assign in_lane_block = host_addr[15:10] == 6'd0 && (host_addr[9:8] == 2'b01 || host_addr[9:8] == 2'b10);

  always_comb begin
    if (host_addr[15]) begin
      next_kind = KIND_WINDOW;
    end else if (host_addr[14:5] == 10'd0 && host_addr[4:2] <= 3'd4) begin
      next_kind = KIND_GLOBAL;
    end else if (in_lane_block && host_addr[5:2] <= LANE_LAST_REG) begin
      next_kind = KIND_LANE;
    end else begin
      next_kind = KIND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      kind        <= next_kind;
      write       <= host_write;
      lane_select <= 8'd1 << (host_addr[15] ? host_addr[14:12] : {host_addr[9], host_addr[7:6]});
      index       <= host_addr[5:2];
      cap_word    <= host_addr[11:5];
      cap_seg     <= host_addr[4:2];
    end
  end

  // ==========================================================================
  // Access checks
  // ==========================================================================

  logic       lane_is_running;
  logic       lane_is_held;
  logic       arm_write;
  logic       refused;
  logic       write_lane;
  logic       write_global;
  logic [1:0] select_resp;

  assign lane_is_running = |(lane_select & lane_running);
  assign lane_is_held    = |(lane_select & engine_holds);
  assign arm_write       = write && index == REG_CAP_CTRL && host_wstrb[0] && host_wdata[0];

  always_comb begin
    refused = 1'b0;
    if (kind == KIND_LANE && (index == REG_STAT_DATA || index == REG_CAP_CTRL) && !lane_is_running) begin
      refused = 1'b1;
    end
    if (kind == KIND_LANE && arm_write && lane_is_held) begin
      refused = 1'b1;
    end
    if (kind == KIND_WINDOW && (write || !lane_is_running)) begin
      refused = 1'b1;
    end
  end

  always_comb begin
    if (kind == KIND_NONE) begin
      select_resp = RESP_DECERR;
    end else if (refused) begin
      select_resp = RESP_SLVERR;
    end else begin
      select_resp = RESP_OKAY;
    end
  end

  // Only STAT_DATA and CAP_CTRL writes can be refused. STAT_DATA is read-only
  // and a CAP_CTRL write only arms, so the lane write strobe leaves the refusal
  // out and the arm checks the selected lane's own running and held bits. This
  // keeps the lane state of a far slice off the path back to that slice.
  assign write_lane   = state == SELECT && write && kind == KIND_LANE;
  assign write_global = state == SELECT && write && kind == KIND_GLOBAL;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The slave lowers its request while the map is busy only when it is reset.
  // The map then finishes the access without answering it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      host_ack <= 1'b0;
      dropped  <= 1'b0;
      cap_req  <= 8'd0;
    end else begin
      cap_req <= 8'd0;
      if (state != IDLE && state != HOLD && !host_req) begin
        dropped <= 1'b1;
      end
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (host_req) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (kind == KIND_WINDOW && !refused) begin
            cap_req <= lane_select;
            state   <= CAPTURE;
          end else if ((kind == KIND_GLOBAL || kind == KIND_LANE) && !write && !refused) begin
            state <= FETCH;
          end else if (dropped || !host_req) begin
            state <= IDLE;
          end else begin
            host_ack <= 1'b1;
            state    <= HOLD;
          end
        end
        FETCH: begin
          state <= GATHER;
        end
        GATHER: begin
          state <= COLLECT;
        end
        COLLECT, CAPTURE: begin
          if (state == COLLECT || capture_seen) begin
            if (dropped || !host_req) begin
              state <= IDLE;
            end else begin
              host_ack <= 1'b1;
              state    <= HOLD;
            end
          end
        end
        HOLD: begin
          if (!host_req) begin
            host_ack <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Every slice returns 0 unless it answers, so the register and capture
  // returns are ORed. Each half of the strip is ORed and registered on its
  // own, because one cycle cannot cross the strip, the OR and the response
  // mux. The capture response flags take the same extra cycle. A slice is
  // selected only for lane register accesses, so that the register return of
  // a window's lane does not enter the capture data.
  logic [31:0] global_read_data;
  logic [31:0] lane_read_data [8];
  logic [31:0] west_return;
  logic [31:0] east_return;
  logic [31:0] west_return_q;
  logic [31:0] east_return_q;
  logic [31:0] gathered;
  logic        capture_valid;

  always_comb begin
    west_return = 32'd0;
    east_return = 32'd0;
    for (int i = 0; i < 4; i++) begin
      west_return = west_return | lane_read_data[i] | cap_data[32*i +: 32];
      east_return = east_return | lane_read_data[4 + i] | cap_data[32*(4 + i) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    west_return_q <= west_return;
    east_return_q <= east_return;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_seen  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_seen  <= |cap_rsp;
      capture_valid <= |cap_valid;
    end
  end

  assign gathered = west_return_q | east_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_resp  <= RESP_OKAY;
      host_rdata <= 32'd0;
    end else begin
      case (state)
        SELECT: begin
          host_resp  <= select_resp;
          host_rdata <= 32'd0;
        end
        COLLECT: begin
          host_rdata <= (kind == KIND_GLOBAL) ? global_read_data : gathered;
        end
        CAPTURE: begin
          if (capture_seen) begin
            host_resp  <= capture_valid ? RESP_OKAY : RESP_SLVERR;
            host_rdata <= gathered;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'hFF;
    end else if (write_global && index == GLOBAL_LANE_ENABLE && host_wstrb[0]) begin
      lane_enable <= host_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      engine_mask   <= 8'hFF;
      engine_adapt  <= 4'hF;
    end else if (write_global && index == GLOBAL_ENGINE_CTRL) begin
      if (host_wstrb[0]) begin
        engine_enable <= host_wdata[0];
      end
      if (host_wstrb[1]) begin
        engine_mask <= host_wdata[15:8];
      end
      if (host_wstrb[2]) begin
        engine_adapt <= host_wdata[19:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      case (index)
        GLOBAL_ID:            global_read_data <= {ID_CODE, 8'(FFE_TAPS), REVISION};
        GLOBAL_LANE_ENABLE:   global_read_data <= {24'd0, lane_enable};
        GLOBAL_LANE_STATE:    global_read_data <= {16'd0, lane_stopped, lane_running};
        GLOBAL_ENGINE_CTRL:   global_read_data <= {12'd0, engine_adapt, engine_mask, 7'd0, engine_enable};
        GLOBAL_ENGINE_STATUS: global_read_data <= engine_status;
        default:              global_read_data <= 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_lane
    lane_registers u_lane_registers (
      .clk             (clk),
      .rst_n           (slice_rst_n[i]),
      .select          (lane_select[i] && kind == KIND_LANE),
      .write_en        (write_lane && lane_select[i]),
      .index           (index),
      .write_data      (host_wdata),
      .write_strb      (host_wstrb),
      .arm_en          (write_lane && lane_select[i] && arm_write && lane_running[i] && !engine_holds[i]),
      .read_data       (lane_read_data[i]),
      .update_en       (engine_update[i]),
      .step_up         (engine_step_up),
      .step_down       (engine_step_down),
      .stat_data       (stat_data[32*i +: 32]),
      .cap_busy        (cap_busy[i]),
      .cap_full        (cap_full[i]),
      .cfg_ffe_coef    (cfg_ffe_coef[32*i +: 32]),
      .cfg_tap_h1      (cfg_tap_h1[8*i +: 8]),
      .cfg_tap_tail    (cfg_tap_tail[32*i +: 32]),
      .cfg_thresh      (cfg_thresh[30*i +: 30]),
      .cfg_dlev        (cfg_dlev[9*i +: 9]),
      .cfg_cdr_kp      (cfg_cdr_kp[3*i +: 3]),
      .cfg_cdr_ki      (cfg_cdr_ki[3*i +: 3]),
      .cfg_cdr_hold    (cfg_cdr_hold[i]),
      .stat_sel        (stat_sel[3*i +: 3]),
`ifdef REVISION_FINAL
      .cfg_precode_en  (cfg_precode_en[i]),
`endif
      .host_arm        (host_arm[i])
    );
  end

endmodule
