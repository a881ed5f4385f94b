// ============================================================================
// axi_clock_divider.sv
// Half-rate AXI clock gated from the core clock
// ============================================================================

module axi_clock_divider (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_clk
);

  logic phase_q;
  logic slip;
  logic axi_enable;

  // Phase realignment
  always_ff @(posedge core_clk) begin
    phase_q <= axi_phase;
  end

  always_ff @(posedge core_clk) begin
    slip <= phase_q & axi_enable;
  end

  // During the core reset the enable locks to the registered phase, so the
  // AXI clock keeps running while the core domain is held.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_enable <= phase_q & ~axi_enable;
    end else begin
      axi_enable <= ~axi_enable & ~slip;
    end
  end

  // AXI clock gate, opened by scan_en in shift mode
  clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
