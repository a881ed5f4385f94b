// ============================================================================
// lane_ffe.sv
// Causal feed-forward equalizer across the word
// ============================================================================

module lane_ffe #(
  parameter int FFE_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [143:0] in_data,
  input  logic [31:0]  cfg_ffe_coef,
  output logic         y_valid,
  output logic [239:0] y_data
);

  localparam int SYMBOLS = 24;
  localparam int HISTORY = FFE_TAPS - 1;

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // Entries 0 to HISTORY-1 hold the last samples of the previous valid word.
  logic signed [5:0] history [HISTORY];
  logic signed [5:0] sample  [SYMBOLS + HISTORY];

  always_comb begin
    for (int i = 0; i < HISTORY; i++) begin
      sample[i] = history[i];
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      sample[HISTORY + j] = in_data[6*j +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else if (in_valid) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= sample[SYMBOLS + i];
      end
    end
  end

  // ==========================================================================
  // Radix-4 multiples
  // ==========================================================================

  // A sample is split into the digits x[1:0], x[3:2] and the signed top digit
  // x[5:4], so every product is three selected multiples and one add. The
  // multiples are registered copies of the configuration, so a coefficient
  // change reaches the data path one cycle late.
  //
  // Each group of symbol columns has its own copy of c, 3c and -c, which keeps
  // the fanout of every copy inside its group. The copies are marked keep
  // because synthesis would otherwise merge them into one broadcast register.
  localparam int GROUPS        = 4;
  localparam int GROUP_SYMBOLS = SYMBOLS / GROUPS;

  logic signed [7:0] coefficient  [FFE_TAPS];
  logic signed [9:0] multiple     [GROUPS][FFE_TAPS][4];
  logic signed [9:0] top_multiple [GROUPS][FFE_TAPS][4];

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      coefficient[k] = cfg_ffe_coef[8*k +: 8];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [FFE_TAPS-1:0][7:0] single;
    logic [FFE_TAPS-1:0][9:0] triple;
    logic [FFE_TAPS-1:0][8:0] negative;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        single[k]   <= coefficient[k];
        triple[k]   <= 10'(coefficient[k]) + (10'(coefficient[k]) <<< 1);
        negative[k] <= -9'(coefficient[k]);
      end
    end

    // Digit d of x[3:0] takes d * c, the top digit takes its signed value times c
    always_comb begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        multiple[g][k][0]     = '0;
        multiple[g][k][1]     = 10'($signed(single[k]));
        multiple[g][k][2]     = 10'($signed(single[k])) <<< 1;
        multiple[g][k][3]     = triple[k];
        top_multiple[g][k][0] = '0;
        top_multiple[g][k][1] = 10'($signed(single[k]));
        top_multiple[g][k][2] = 10'($signed(negative[k])) <<< 1;
        top_multiple[g][k][3] = 10'($signed(negative[k]));
      end
    end
  end

  // ==========================================================================
  // Tap products (edge N+1)
  // ==========================================================================

  // Symbol j is m = n - 1, so tap k reads sample n - k of the window
  logic [5:0]         tap_sample [FFE_TAPS][SYMBOLS];
  logic signed [13:0] product    [FFE_TAPS][SYMBOLS];
  logic               product_valid;

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        tap_sample[k][j] = sample[HISTORY + j - k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        product[k][j] <= 14'(multiple[j / GROUP_SYMBOLS][k][tap_sample[k][j][1:0]])
                       + (14'(multiple[j / GROUP_SYMBOLS][k][tap_sample[k][j][3:2]]) <<< 2)
                       + (14'(top_multiple[j / GROUP_SYMBOLS][k][tap_sample[k][j][5:4]]) <<< 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  // ==========================================================================
  // Tap sum and output (edge N+2)
  // ==========================================================================

  logic signed [15:0] sum    [SYMBOLS];
  logic signed [11:0] scaled [SYMBOLS];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      sum[j] = '0;
      for (int k = 0; k < FFE_TAPS; k++) begin
        sum[j] = sum[j] + 16'(product[k][j]);
      end
      scaled[j] = 12'(sum[j] >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      if (scaled[j][11:9] == 3'b000 || scaled[j][11:9] == 3'b111) begin
        y_data[10*j +: 10] <= scaled[j][9:0];
      end else if (scaled[j][11]) begin
        y_data[10*j +: 10] <= 10'h200;
      end else begin
        y_data[10*j +: 10] <= 10'h1FF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= product_valid;
    end
  end

endmodule
