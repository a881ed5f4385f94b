// ============================================================================
// lane_status.sv
// Lane status counters and status select
// ============================================================================

module lane_status #(
  parameter int FFE_TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               err_valid,
  input  logic [23:0]        err_sign,
  input  logic signed [8:0]  phi,
  input  logic signed [15:0] integ,
  input  logic [15:0]        phase,
  input  logic               cap_busy,
  input  logic               cap_full,
`ifdef REVISION_FINAL
  input  logic [15:0]        burst_status,
`endif
  input  logic [2:0]         select,
  output logic [31:0]        stat_data
);

`ifdef REVISION_FINAL
  localparam logic [3:0] REVISION = 4'd1;
`else
  localparam logic [3:0] REVISION = 4'd0;
`endif

  // ==========================================================================
  // Valid word counter
  // ==========================================================================

  // The input register stands at the south edge and the counter at the
  // north edge, so the count enable is registered once on the way. The
  // counter steps as two halves: the upper half takes the lower half's
  // carry from a register that holds whether the lower half is all ones,
  // so that no carry runs through all 32 bits. As one 32-bit increment,
  // the path from the enable register through the carry chain was the
  // lane's worst at global route (-48.5 ps at SS).
  logic        word_count_valid;
  logic [31:0] word_count;
  logic        word_low_ones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count_valid <= 1'b0;
    end else begin
      word_count_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count    <= '0;
      word_low_ones <= 1'b0;
    end else if (word_count_valid) begin
      word_count[15:0]  <= word_count[15:0] + 16'd1;
      word_count[31:16] <= word_count[31:16] + 16'(word_low_ones);
      word_low_ones     <= word_count[15:0] == 16'hfffe;
    end
  end

  // ==========================================================================
  // Error sign counter
  // ==========================================================================

  logic [1:0]  ones_pair [12];
  logic [2:0]  ones_quad [6];
  logic [3:0]  ones_octet [3];
  logic [4:0]  ones_word;
  logic        sign_count_valid;
  logic [4:0]  sign_count_word;
  logic [31:0] sign_count;

  for (genvar i = 0; i < 12; i++) begin : g_pair
    assign ones_pair[i] = 2'(err_sign[2*i]) + 2'(err_sign[2*i+1]);
  end

  for (genvar i = 0; i < 6; i++) begin : g_quad
    assign ones_quad[i] = 3'(ones_pair[2*i]) + 3'(ones_pair[2*i+1]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_octet
    assign ones_octet[i] = 4'(ones_quad[2*i]) + 4'(ones_quad[2*i+1]);
  end

  assign ones_word = 5'(ones_octet[0]) + 5'(ones_octet[1]) + 5'(ones_octet[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_count_valid <= 1'b0;
    end else begin
      sign_count_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    sign_count_word <= ones_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_count <= '0;
    end else if (sign_count_valid) begin
      sign_count <= sign_count + 32'(sign_count_word);
    end
  end

  // ==========================================================================
  // Status select register
  // ==========================================================================

  always_ff @(posedge clk) begin
    case (select)
      3'd0:    stat_data <= {integ, phase};
      3'd1:    stat_data <= word_count;
      3'd2:    stat_data <= sign_count;
      3'd3:    stat_data <= {30'd0, cap_full, cap_busy};
`ifdef REVISION_FINAL
      3'd4:    stat_data <= 32'(burst_status);
      3'd5:    stat_data <= 32'(burst_status);
`endif
      3'd6:    stat_data <= 32'(phi);
      3'd7:    stat_data <= {24'd0, REVISION, 4'(FFE_TAPS)};
      default: stat_data <= '0;
    endcase
  end

endmodule
