// ============================================================================
// lane_precode_decoder.sv
// 1+D mod 4 decoder and decision output register
// ============================================================================

module lane_precode_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        precode_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        dec_valid,
  output logic [47:0] dec_data
);

  localparam int SYMBOLS = 24;

  // ==========================================================================
  // Resolved decisions
  // ==========================================================================

  logic [1:0] decision [SYMBOLS];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      decision[j] = {in_data[2*j + 1], in_data[2*j + 1] ^ in_data[2*j]};
    end
  end

  // The carried symbol is the resolved decision, never the decoded one, so a
  // change of precode_en does not disturb it.
  logic [1:0] carried;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried <= 2'd0;
    end else if (in_valid) begin
      carried <= decision[SYMBOLS - 1];
    end
  end

  // ==========================================================================
  // Decode (edge N+10)
  // ==========================================================================

  logic [1:0] symbol [SYMBOLS];

  always_comb begin
    symbol[0] = precode_en ? decision[0] + carried : decision[0];
    for (int j = 1; j < SYMBOLS; j++) begin
      symbol[j] = precode_en ? decision[j] + decision[j - 1] : decision[j];
    end
  end

  // Gray code and output register
  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      dec_data[2*j + 1] <= symbol[j][1];
      dec_data[2*j]     <= symbol[j][1] ^ symbol[j][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= in_valid;
    end
  end

endmodule
