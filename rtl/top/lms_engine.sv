// ============================================================================
// lms_engine.sv
// Sign-sign LMS adaptation shared by the lanes
// ============================================================================

module lms_engine #(
  parameter int FFE_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // ENGINE_CTRL and lane state
  input  logic         engine_enable,
  input  logic [7:0]   lane_mask,
  input  logic [3:0]   adapt,
  input  logic [7:0]   running,
  output logic [31:0]  status,

  // Capture control, one bit per lane
  output logic [7:0]   holds,
  output logic [7:0]   arm,
  input  logic [7:0]   cap_busy,
  input  logic [7:0]   cap_full,

  // Capture reads through the arbiters
  output logic         req_valid,
  output logic [6:0]   req_word,
  output logic [2:0]   req_seg,
  input  logic [7:0]   req_accept,
  input  logic [7:0]   rsp_valid,
  input  logic [255:0] rsp_data,

  // Step decisions for the held lane's slice
  output logic [7:0]   update,
  output logic [9:0]   step_up,
  output logic [9:0]   step_down
);

  localparam int SYMBOLS      = 24;
  localparam int DEC_HISTORY  = 5;
  localparam int X_HISTORY    = FFE_TAPS - 1;
  localparam int FFE_ADAPTED  = FFE_TAPS - 1;
  localparam int ACCUMULATORS = 6 + FFE_ADAPTED;
  localparam int ACC_DLEV     = 5;
  localparam int ACC_FFE      = 6;
  localparam int ARM_SETTLE   = 4;
  localparam int PASS_LIMIT   = 4096;
  localparam int TIMER_TOP    = $clog2(PASS_LIMIT);

  // 127 words of 24 symbols, so a sign product sum is positive above this count
  localparam logic [11:0] HALF_COUNT = 12'd1524;

  localparam int FIELD_C    = 0;
  localparam int FIELD_H    = 4;
  localparam int FIELD_DLEV = 9;

  // Adapted FFE taps in order: 0, 2, 3
  function automatic int ffe_tap(input int index);
    return (index == 0) ? 0 : index + 1;
  endfunction

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    WAIT_BUSY = 3'd1,
    WAIT_FULL = 3'd2,
    READ      = 3'd3,
    DECIDE    = 3'd4,
    UPDATE    = 3'd5
  } state_t;

  state_t      state;
  logic [2:0]  lane;
  logic [2:0]  next_start;
  logic [7:0]  eligible;
  logic [2:0]  pick;
  logic        lane_running;
  logic        lane_busy;
  logic        lane_full;
  logic        abort;
  logic        time_out;
  logic        timed_out;
  logic [TIMER_TOP:0] pass_timer;
  logic [2:0]  settle_count;
  logic [15:0] completed_passes;
  logic [7:0]  aborted_passes;
  logic [9:0]  req_index;
  logic        accepted;
  logic        acc_done;

  assign eligible     = lane_mask & running;
  assign lane_running = |(holds & running);
  assign lane_busy    = |(holds & cap_busy);
  assign lane_full    = |(holds & cap_full);
  assign abort        = state != IDLE && !lane_running;
  assign time_out     = state != IDLE && pass_timer[TIMER_TOP];
  assign accepted     = |req_accept;

  // Round robin from the lane after the last pass
  always_comb begin
    logic [2:0] candidate;
    pick = next_start;
    for (int offset = 7; offset >= 0; offset--) begin
      candidate = next_start + offset[2:0];
      if (eligible[candidate]) begin
        pick = candidate;
      end
    end
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      lane             <= 3'd0;
      holds            <= 8'd0;
      arm              <= 8'd0;
      next_start       <= 3'd0;
      settle_count     <= 3'd0;
      completed_passes <= 16'd0;
      aborted_passes   <= 8'd0;
      timed_out        <= 1'b0;
    end else begin
      arm <= 8'd0;
      if (abort || time_out) begin
        holds          <= 8'd0;
        next_start     <= lane + 3'd1;
        aborted_passes <= aborted_passes + 8'd1;
        timed_out      <= !abort;
        state          <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (engine_enable && |eligible) begin
              lane         <= pick;
              holds        <= 8'd1 << pick;
              arm          <= 8'd1 << pick;
              settle_count <= 3'd0;
              state        <= WAIT_BUSY;
            end
          end
          WAIT_BUSY: begin
            if (settle_count != 3'(ARM_SETTLE)) begin
              settle_count <= settle_count + 3'd1;
            end else if (lane_busy) begin
              state <= WAIT_FULL;
            end
          end
          WAIT_FULL: begin
            if (lane_full) begin
              state <= READ;
            end
          end
          READ: begin
            if (acc_done) begin
              state <= DECIDE;
            end
          end
          DECIDE: begin
            state <= UPDATE;
          end
          UPDATE: begin
            holds            <= 8'd0;
            next_start       <= lane + 3'd1;
            completed_passes <= completed_passes + 16'd1;
            timed_out        <= 1'b0;
            state            <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Pass time limit
  // The timer starts at the claim, one edge before the lane samples the arm,
  // so its top bit ends the pass at the 4096th edge after that sample. A lane
  // that is enabled but gets no ADC words would otherwise hold the engine.
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      pass_timer <= '0;
    end else if (!pass_timer[TIMER_TOP]) begin
      pass_timer <= pass_timer + 1'b1;
    end
  end

  assign status = {completed_passes, aborted_passes, 3'd0, timed_out, lane, state != IDLE};

  // ==========================================================================
  // Read requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_index <= 10'd0;
    end else if (abort || time_out) begin
      req_valid <= 1'b0;
    end else if (state == WAIT_FULL && lane_full) begin
      req_valid <= 1'b1;
      req_index <= 10'd0;
    end else if (req_valid && accepted) begin
      req_valid <= req_index != 10'd1023;
      req_index <= req_index + 10'd1;
    end
  end

  assign req_word = req_index[9:3];
  assign req_seg  = req_index[2:0];

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic        rsp_valid_q;
  logic [31:0] rsp_data_q;
  logic [31:0] rsp_data_mux;
  logic [9:0]  rsp_index;
  logic [2:0]  rsp_seg;
  logic [6:0]  rsp_word;

  always_comb begin
    rsp_data_mux = 32'd0;
    for (int i = 0; i < 8; i++) begin
      rsp_data_mux = rsp_data_mux | (rsp_valid[i] ? rsp_data[32*i +: 32] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= (state == READ) && |rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|rsp_valid) begin
      rsp_data_q <= rsp_data_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_index <= 10'd0;
    end else if (state != READ) begin
      rsp_index <= 10'd0;
    end else if (rsp_valid_q) begin
      rsp_index <= rsp_index + 10'd1;
    end
  end

  assign rsp_seg  = rsp_index[2:0];
  assign rsp_word = rsp_index[9:3];

  // ==========================================================================
  // Word gather
  // ==========================================================================

  // Only the sign of each sample and the upper bit of each decision index
  // enter the sign products.
  logic [SYMBOLS-1:0] sample_sign;
  logic [SYMBOLS-1:0] dec_sign;

  always_ff @(posedge clk) begin
    if (rsp_valid_q) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        if (rsp_seg == 3'((6*j + 5) / 32)) begin
          sample_sign[j] <= rsp_data_q[(6*j + 5) % 32];
        end
        if (rsp_seg == 3'(5 + (2*j + 1) / 32)) begin
          dec_sign[j] <= rsp_data_q[(2*j + 1) % 32];
        end
      end
    end
  end

  // ==========================================================================
  // Symbol windows
  // ==========================================================================

  // A complete word is shifted out three symbols a cycle, so the eight cycles
  // until the next word's last segment cover its 24 symbols. The windows
  // start with the previous word's last decisions and samples.
  localparam int SYMBOLS_PER_CYCLE = 3;

  logic                           word_load;
  logic                           slice_active;
  logic                           slice_last_word;
  logic [2:0]                     slice_count;
  logic [SYMBOLS-1:0]             esign_window;
  logic [SYMBOLS+DEC_HISTORY-1:0] dec_window;
  logic [SYMBOLS+X_HISTORY-1:0]   sample_window;
  logic [DEC_HISTORY-1:0]         dec_history;
  logic [X_HISTORY-1:0]           sample_history;

  assign word_load = rsp_valid_q && rsp_seg == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_active <= 1'b0;
      slice_count  <= 3'd0;
    end else if (word_load) begin
      slice_active <= rsp_word != 7'd0;
      slice_count  <= 3'd0;
    end else if (slice_active) begin
      slice_active <= slice_count != 3'd7;
      slice_count  <= slice_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      slice_last_word <= rsp_word == 7'd127;
      esign_window    <= rsp_data_q[SYMBOLS-1:0];
      dec_window      <= {dec_sign, dec_history};
      sample_window   <= {sample_sign, sample_history};
      dec_history     <= dec_sign[SYMBOLS-1 -: DEC_HISTORY];
      sample_history  <= sample_sign[SYMBOLS-1 -: X_HISTORY];
    end else if (slice_active) begin
      esign_window  <= esign_window >> SYMBOLS_PER_CYCLE;
      dec_window    <= dec_window >> SYMBOLS_PER_CYCLE;
      sample_window <= sample_window >> SYMBOLS_PER_CYCLE;
    end
  end

  // ==========================================================================
  // Sign products and pass counts
  // ==========================================================================

  logic [SYMBOLS_PER_CYCLE-1:0] product [ACCUMULATORS];

  // Bit j of a product is 1 where s[m] times the sign term is +1.
  always_comb begin
    for (int j = 0; j < SYMBOLS_PER_CYCLE; j++) begin
      for (int k = 1; k <= 5; k++) begin
        product[k-1][j] = esign_window[j] ^ dec_window[DEC_HISTORY + j - k];
      end
      product[ACC_DLEV][j] = esign_window[j] ^ dec_window[DEC_HISTORY + j];
      for (int t = 0; t < FFE_ADAPTED; t++) begin
        product[ACC_FFE + t][j] = ~(esign_window[j] ^ sample_window[X_HISTORY + j - ffe_tap(t)]);
      end
    end
  end

  logic [11:0] acc [ACCUMULATORS];

  always_ff @(posedge clk) begin
    if (state != READ) begin
      for (int a = 0; a < ACCUMULATORS; a++) begin
        acc[a] <= 12'd0;
      end
    end else if (slice_active) begin
      for (int a = 0; a < ACCUMULATORS; a++) begin
        acc[a] <= acc[a] + 12'(product[a][0]) + 12'(product[a][1]) + 12'(product[a][2]);
      end
    end
  end

  assign acc_done = slice_active && slice_last_word && slice_count == 3'd7;

  // ==========================================================================
  // Steps, fields c[0..3], h[1..5], dlev
  // ==========================================================================

  logic [ACCUMULATORS-1:0] above;
  logic [ACCUMULATORS-1:0] below;

  always_comb begin
    for (int a = 0; a < ACCUMULATORS; a++) begin
      above[a] = acc[a] > HALF_COUNT;
      below[a] = acc[a] < HALF_COUNT;
    end
  end

  // The FFE taps step against the sign of their sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_up   <= 10'd0;
      step_down <= 10'd0;
    end else if (state == DECIDE) begin
      step_up   <= 10'd0;
      step_down <= 10'd0;
      for (int t = 0; t < FFE_ADAPTED; t++) begin
        step_up[FIELD_C + ffe_tap(t)]   <= adapt[0] & below[ACC_FFE + t];
        step_down[FIELD_C + ffe_tap(t)] <= adapt[0] & above[ACC_FFE + t];
      end
      step_up[FIELD_H]   <= adapt[1] & above[0];
      step_down[FIELD_H] <= adapt[1] & below[0];
      for (int k = 2; k <= 5; k++) begin
        step_up[FIELD_H + k - 1]   <= adapt[2] & above[k-1];
        step_down[FIELD_H + k - 1] <= adapt[2] & below[k-1];
      end
      step_up[FIELD_DLEV]   <= adapt[3] & above[ACC_DLEV];
      step_down[FIELD_DLEV] <= adapt[3] & below[ACC_DLEV];
    end
  end

  // ==========================================================================
  // Update of the held lane
  // ==========================================================================

  // Only the strobe and the step flags leave the engine, both from registers.
  // Each slice steps its own coefficients, so no path gathers the slices'
  // registers at the centre and sends them back in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 8'd0;
    end else begin
      update <= (state == UPDATE && !time_out) ? holds & running : 8'd0;
    end
  end

endmodule
