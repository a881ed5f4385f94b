// ============================================================================
// lane_tap1_bank.sv
// Speculative tap-1 slicers, four per symbol
// ============================================================================

module lane_tap1_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         z_valid,
  input  logic [239:0] z_data,
  input  logic [7:0]   cfg_tap_h1,
  input  logic [29:0]  cfg_thresh,
  output logic         map_valid,
  output logic [191:0] map_data
);

  localparam int SYMBOLS = 24;

  // ==========================================================================
  // Shifted thresholds
  // ==========================================================================

  // Entry [s][i] is th[i] + h[1] * L(s), so z - h[1] * L(s) >= th[i] becomes
  // one compare of z. These are registered copies of the configuration, so a
  // change reaches the data path one cycle late.
  logic signed [7:0]  tap_h1;
  logic signed [9:0]  threshold [3];
  logic signed [10:0] boundary  [4][3];

  always_comb begin
    tap_h1 = cfg_tap_h1;
    for (int i = 0; i < 3; i++) begin
      threshold[i] = cfg_thresh[10*i +: 10];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 3; i++) begin
        boundary[s][i] <= 11'(threshold[i]) + 11'(2*s - 3) * 11'(tap_h1);
      end
    end
  end

  // ==========================================================================
  // Decision maps (edge N+6)
  // ==========================================================================

  // Entry s of the map of symbol j, at map_data[8j+2s+1:8j+2s], is the
  // decision of symbol j when the previous decision is s.
  logic signed [10:0] sample [SYMBOLS];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      sample[j] = 11'($signed(z_data[10*j +: 10]));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      for (int s = 0; s < 4; s++) begin
        if (sample[j] >= boundary[s][2]) begin
          map_data[8*j + 2*s +: 2] <= 2'd3;
        end else if (sample[j] >= boundary[s][1]) begin
          map_data[8*j + 2*s +: 2] <= 2'd2;
        end else if (sample[j] >= boundary[s][0]) begin
          map_data[8*j + 2*s +: 2] <= 2'd1;
        end else begin
          map_data[8*j + 2*s +: 2] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= z_valid;
    end
  end

endmodule
