// ============================================================================
// lane_phase_detector.sv
// Mueller-Muller phase error of each valid word
// ============================================================================

module lane_phase_detector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              err_valid,
  input  logic [47:0]       err_decision,
  input  logic [23:0]       err_sign,
  output logic              phi_valid,
  output logic signed [8:0] phi
);

  // ==========================================================================
  // Symbol terms
  // ==========================================================================

  // With s = +1 or -1, s * L(d) equals 2 * (d, inverted when s is -1) - 3,
  // so each symbol contributes 2 * (lead - lag) and the offsets cancel.
  logic [1:0]        last_decision;
  logic              last_sign;
  logic signed [2:0] term [24];

  for (genvar j = 0; j < 24; j++) begin : g_symbol
    logic [1:0] decision;
    logic [1:0] decision_before;
    logic       sign;
    logic       sign_before;
    logic [1:0] lead;
    logic [1:0] lag;

    assign decision = err_decision[2*j +: 2];
    assign sign     = err_sign[j];

    if (j == 0) begin : g_first
      assign decision_before = last_decision;
      assign sign_before     = last_sign;
    end else begin : g_next
      assign decision_before = err_decision[2*j-2 +: 2];
      assign sign_before     = err_sign[j-1];
    end

    assign lead    = decision_before ^ {2{sign}};
    assign lag     = decision ^ {2{sign_before}};
    assign term[j] = signed'({1'b0, lead}) - signed'({1'b0, lag});
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic signed [3:0] sum_pair [12];
  logic signed [4:0] sum_quad [6];
  logic signed [5:0] sum_octet [3];
  logic signed [7:0] sum_word;

  for (genvar i = 0; i < 12; i++) begin : g_pair
    assign sum_pair[i] = 4'(term[2*i]) + 4'(term[2*i+1]);
  end

  for (genvar i = 0; i < 6; i++) begin : g_quad
    assign sum_quad[i] = 5'(sum_pair[2*i]) + 5'(sum_pair[2*i+1]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_octet
    assign sum_octet[i] = 6'(sum_quad[2*i]) + 6'(sum_quad[2*i+1]);
  end

  assign sum_word = 8'(sum_octet[0]) + 8'(sum_octet[1]) + 8'(sum_octet[2]);

  // ==========================================================================
  // Phase error register and history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phi_valid     <= 1'b0;
      phi           <= '0;
      last_decision <= '0;
      last_sign     <= 1'b0;
    end else begin
      phi_valid <= err_valid;
      if (err_valid) begin
        phi           <= {sum_word, 1'b0};
        last_decision <= err_decision[47:46];
        last_sign     <= err_sign[23];
      end
    end
  end

endmodule
