// ============================================================================
// lane_capture.sv
// Capture buffer control and read port
// ============================================================================

module lane_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arm,
  input  logic         in_valid,
  input  logic [143:0] in_data,
  input  logic         err_valid,
  input  logic [47:0]  err_decision,
  input  logic [23:0]  err_sign,
  input  logic         read_request,
  input  logic [6:0]   read_word,
  input  logic [2:0]   read_segment,
  output logic         cap_busy,
  output logic         cap_full,
  output logic         cap_rd_ack,
  output logic         cap_rd_valid,
  output logic [31:0]  cap_rd_data,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [6:0]   sram_row,
  output logic [215:0] sram_write_data,
  input  logic [255:0] sram_read_data
);

  localparam int SKEW       = 12;
  localparam int WORDS      = 128;
  localparam int TAIL_START = WORDS - SKEW;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  // Bit 7 of the sample count marks that all 128 words have been taken
  logic [7:0]  sample_count;
  logic [3:0]  sample_slot;
  logic        sample_accept;
  logic        history_filled;

  assign sample_accept  = cap_busy && in_valid && !sample_count[7] && !arm;
  assign history_filled = sample_count >= 8'(SKEW);

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      sample_count <= '0;
      sample_slot  <= '0;
    end else if (sample_accept) begin
      sample_count <= sample_count + 8'd1;
      sample_slot  <= (sample_slot == 4'(SKEW - 1)) ? 4'd0 : sample_slot + 4'd1;
    end
  end

  // ==========================================================================
  // Error side
  // ==========================================================================

  // One tag per equalizer stage marks the words of the current capture, so
  // words already in flight at an arm are left out.
  logic [9:0]  capture_tag;
  logic        error_accept;
  logic [6:0]  error_count;
  logic [3:0]  error_slot;

  assign error_accept = err_valid && capture_tag[9];

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      capture_tag <= '0;
    end else begin
      capture_tag <= {capture_tag[8:0], sample_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      error_count <= '0;
      error_slot  <= '0;
    end else if (error_accept) begin
      error_count <= error_count + 7'd1;
      error_slot  <= (error_slot == 4'(SKEW - 1)) ? 4'd0 : error_slot + 4'd1;
    end
  end

  // ==========================================================================
  // Busy and full
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_busy <= 1'b0;
      cap_full <= 1'b0;
    end else if (arm) begin
      cap_busy <= 1'b1;
      cap_full <= 1'b0;
    end else if (error_accept && error_count == 7'(WORDS - 1)) begin
      cap_busy <= 1'b0;
      cap_full <= 1'b1;
    end
  end

  // ==========================================================================
  // Decision and error sign store
  // ==========================================================================

  // Slot k holds the last stored word whose number is k modulo 12
  logic [71:0] history [SKEW];

  for (genvar slot = 0; slot < SKEW; slot++) begin : g_history
    always_ff @(posedge clk) begin
      if (error_accept && error_slot == 4'(slot)) begin
        history[slot] <= {err_sign, err_decision};
      end
    end
  end

  // ==========================================================================
  // Row write
  // ==========================================================================

  // The row write is staged one cycle, so the first write of a capture comes
  // after the SRAM access of the last read accepted before the arm.
  logic         write_pending;
  logic [6:0]   write_row;
  logic [143:0] write_samples;
  logic [71:0]  write_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= sample_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_accept) begin
      write_row     <= sample_count[6:0];
      write_samples <= in_data;
      write_history <= history_filled ? history[sample_slot] : '0;
    end
  end

  // ==========================================================================
  // Read request and SRAM access (edge Q+1)
  // ==========================================================================

  logic        full_at_request;
  logic        read_accept;
  logic        tail_word;
  logic [3:0]  tail_slot;
  logic        decision_segment;
  logic        sram_read;
  logic [6:0]  read_row;
  logic [31:0] read_mask;

  always_ff @(posedge clk) begin
    full_at_request <= cap_full;
  end

  assign read_accept      = read_request && full_at_request;
  assign tail_word        = read_word >= 7'(TAIL_START);
  assign decision_segment = read_segment >= 3'd5;
  assign read_row         = decision_segment ? read_word + 7'(SKEW) : read_word;
  assign sram_read        = read_accept && (!decision_segment || !tail_word);

  // Word modulo 12 for words 116 to 127, using 112 = 9 * 12 + 4
  assign tail_slot = (read_word[3:0] < 4'd8) ? read_word[3:0] + 4'd4 : read_word[3:0] - 4'd8;

  always_comb begin
    read_mask = '0;
    if (read_accept && !(decision_segment && tail_word)) begin
      case (read_segment)
        3'd4:    read_mask = 32'h0000_ffff;
        3'd6:    read_mask = 32'h0000_ffff;
        3'd7:    read_mask = 32'h00ff_ffff;
        default: read_mask = 32'hffff_ffff;
      endcase
    end
  end

  assign sram_enable     = write_pending || sram_read;
  assign sram_write      = write_pending;
  assign sram_row        = write_pending ? write_row : read_row;
  assign sram_write_data = {write_history, write_samples};

  logic        request_ack;
  logic        request_valid;
  logic [3:0]  request_slot;
  logic [2:0]  request_segment;
  logic        request_tail;
  logic [31:0] request_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ack   <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_ack   <= read_request;
      request_valid <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    request_slot    <= tail_slot;
    request_segment <= read_segment;
    request_tail    <= tail_word;
    request_mask    <= read_mask;
  end

  // ==========================================================================
  // Segment select (edge Q+2)
  // ==========================================================================

  // The register store is read a cycle after the SRAM to keep the slot
  // select off the request path. A new capture writes it no earlier than 12
  // edges after its arm, so an accepted read still sees the old data.
  logic [71:0] tail_history;
  logic [31:0] register_segment;
  logic [31:0] sram_segment;

  assign tail_history = history[request_slot];

  always_comb begin
    case (request_segment)
      3'd5:    sram_segment = sram_read_data[175:144];
      3'd6:    sram_segment = sram_read_data[207:176];
      3'd7:    sram_segment = sram_read_data[223:192];
      default: sram_segment = sram_read_data[32*request_segment +: 32];
    endcase
  end

  always_comb begin
    register_segment = '0;
    if (request_valid && request_tail) begin
      case (request_segment)
        3'd5:    register_segment = tail_history[31:0];
        3'd6:    register_segment = {16'd0, tail_history[47:32]};
        3'd7:    register_segment = {8'd0, tail_history[71:48]};
        default: register_segment = '0;
      endcase
    end
  end

  logic        select_ack;
  logic        select_valid;
  logic [31:0] select_sram;
  logic [31:0] select_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_ack   <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      select_ack   <= request_ack;
      select_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_sram     <= sram_segment & request_mask;
    select_register <= register_segment;
  end

  // ==========================================================================
  // Response registers (edge Q+3)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_rd_ack   <= 1'b0;
      cap_rd_valid <= 1'b0;
    end else begin
      cap_rd_ack   <= select_ack;
      cap_rd_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    cap_rd_data <= select_sram | select_register;
  end

endmodule
