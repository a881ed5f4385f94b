// ============================================================================
// icg_cells.v
// Behavioural ASAP7 clock gates for netlist simulation
// ============================================================================

// Yosys read_liberty leaves the ICG cells out, because their latch is given
// as a statetable. The enable is latched while CLK is low.
`define ICG_CELL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA, SE, CLK; \
  reg    enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx1_ASAP7_75t_SL)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_SL)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_SL)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_SL)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_SL)
