// ============================================================================
// lane_tail_cancel.sv
// Cancels DFE taps 2 to 5 with preliminary decisions
// ============================================================================

module lane_tail_cancel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p_valid,
  input  logic [47:0]  p_data,
  input  logic [239:0] p_y_data,
  input  logic [31:0]  cfg_tap_tail,
  output logic         z_valid,
  output logic [239:0] z_data
);

  localparam int SYMBOLS = 24;
  localparam int TAPS    = 4;
  localparam int HISTORY = 5;

  // ==========================================================================
  // Tap level products
  // ==========================================================================

  // Entry [k][d] is h[k+2] * L(d). These are registered copies of the
  // configuration, so a tap change reaches the data path one cycle late.
  logic signed [7:0] tap           [TAPS];
  logic signed [9:0] level_product [TAPS][4];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap[k] = cfg_tap_tail[8*k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      for (int d = 0; d < 4; d++) begin
        level_product[k][d] <= 10'(2*d - 3) * 10'(tap[k]);
      end
    end
  end

  // ==========================================================================
  // Decision window
  // ==========================================================================

  // Entries 0 to 4 hold the last preliminary decisions of the previous valid word.
  logic [1:0] history  [HISTORY];
  logic [1:0] decision [SYMBOLS + HISTORY];

  always_comb begin
    for (int i = 0; i < HISTORY; i++) begin
      decision[i] = history[i];
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      decision[HISTORY + j] = p_data[2*j +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else if (p_valid) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= decision[SYMBOLS + i];
      end
    end
  end

  // ==========================================================================
  // Partial sums (edge N+4)
  // ==========================================================================

  // Term [j][k] is h[k+2] * L(p[m-k-2]) for symbol j.
  logic signed [9:0]  term         [SYMBOLS][TAPS];
  logic signed [11:0] near_partial [SYMBOLS];
  logic signed [10:0] far_partial  [SYMBOLS];
  logic               partial_valid;

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      for (int k = 0; k < TAPS; k++) begin
        term[j][k] = level_product[k][decision[HISTORY + j - k - 2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      near_partial[j] <= 12'($signed(p_y_data[10*j +: 10])) - 12'(term[j][0]) - 12'(term[j][1]);
      far_partial[j]  <= 11'(term[j][2]) + 11'(term[j][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= p_valid;
    end
  end

  // ==========================================================================
  // Cancelled sample (edge N+5)
  // ==========================================================================

  logic signed [12:0] difference [SYMBOLS];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      difference[j] = 13'(near_partial[j]) - 13'(far_partial[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      if (difference[j][12:9] == 4'b0000 || difference[j][12:9] == 4'b1111) begin
        z_data[10*j +: 10] <= difference[j][9:0];
      end else if (difference[j][12]) begin
        z_data[10*j +: 10] <= 10'h200;
      end else begin
        z_data[10*j +: 10] <= 10'h1FF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= partial_valid;
    end
  end

endmodule
