// ============================================================================
// capture_sram.sv
// Capture buffer memory of two 64x256 macros
// ============================================================================

module capture_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   row,
  input  logic [215:0] write_data,
  output logic [255:0] read_data
);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [255:0] row_data;
  logic [255:0] read_lo;
  logic [255:0] read_hi;

  assign row_data = {40'd0, write_data};

  fakeram7_64x256 u_sram_lo (
    .clk     (clk),
    .ce_in   (enable && !row[6]),
    .we_in   (write),
    .addr_in (row[5:0]),
    .wd_in   (row_data),
    .rd_out  (read_lo)
  );

  fakeram7_64x256 u_sram_hi (
    .clk     (clk),
    .ce_in   (enable && row[6]),
    .we_in   (write),
    .addr_in (row[5:0]),
    .wd_in   (row_data),
    .rd_out  (read_hi)
  );

  // ==========================================================================
  // Read select
  // ==========================================================================

  logic read_from_hi;

  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_from_hi <= row[6];
    end
  end

  assign read_data = read_from_hi ? read_hi : read_lo;

endmodule
