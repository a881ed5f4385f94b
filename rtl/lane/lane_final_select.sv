// ============================================================================
// lane_final_select.sv
// Resolves decisions from the last-decision register
// ============================================================================

module lane_final_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prefix_valid,
  input  logic [191:0] prefix_data,
  output logic         dec_valid,
  output logic [47:0]  dec_data,
  output logic [1:0]   dec_previous
);

  localparam int SYMBOLS = 24;

  // ==========================================================================
  // Final select (edge N+9)
  // ==========================================================================

  // This is the lane's only feedback loop. Keep it to the register, one 4:1
  // select and the enable.
  logic [1:0] last_decision;
  logic [1:0] selected [SYMBOLS];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      selected[j] = prefix_data[8*j + 2*last_decision +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_decision <= 2'd0;
    end else if (prefix_valid) begin
      last_decision <= selected[SYMBOLS - 1];
    end
  end

  // Gray code and output register
  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      dec_data[2*j + 1] <= selected[j][1];
      dec_data[2*j]     <= selected[j][1] ^ selected[j][0];
    end
  end

  // D[m-1] of symbol 0, for the error slicer
  always_ff @(posedge clk) begin
    dec_previous <= last_decision;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= prefix_valid;
    end
  end

endmodule
