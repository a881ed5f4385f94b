// ============================================================================
// lane_cdr_filter.sv
// CDR loop filter and phase code register
// ============================================================================

module lane_cdr_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phi_valid,
  input  logic signed [8:0]  phi,
  input  logic [2:0]         kp,
  input  logic [2:0]         ki,
  input  logic               hold,
  output logic signed [15:0] integ,
  output logic [15:0]        phase,
  output logic [6:0]         cdr_code
);

  // ==========================================================================
  // Loop filter arithmetic
  // ==========================================================================

  // Phi shifted by 7 stays below 2^15, so the gains never overflow 16 bits.
  // The integrator shift sits in its own signal because an unsigned
  // neighbour in the sum would turn it into a logical shift.
  logic signed [15:0] phi_wide;
  logic signed [15:0] proportional;
  logic signed [15:0] integral_step;
  logic signed [15:0] integ_shifted;
  logic [15:0]        phase_next;
  logic signed [16:0] integ_sum;
  logic signed [15:0] integ_next;

  assign phi_wide      = 16'(phi);
  assign proportional  = phi_wide <<< kp;
  assign integral_step = phi_wide <<< ki;
  assign integ_shifted = integ >>> 4;
  assign phase_next    = phase + proportional + integ_shifted;
  assign integ_sum     = 17'(integ) + 17'(integral_step);

  always_comb begin
    if (integ_sum[16] != integ_sum[15]) begin
      integ_next = integ_sum[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      integ_next = integ_sum[15:0];
    end
  end

  // ==========================================================================
  // State and output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integ <= '0;
      phase <= '0;
    end else if (phi_valid && !hold) begin
      integ <= integ_next;
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cdr_code <= '0;
    end else begin
      cdr_code <= phase[15:9];
    end
  end

endmodule
