// ============================================================================
// lane_prefix_resolve.sv
// Parallel-prefix composition of the decision maps
// ============================================================================

module lane_prefix_resolve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         map_valid,
  input  logic [191:0] map_data,
  output logic         prefix_valid,
  output logic [191:0] prefix_data
);

  localparam int SYMBOLS = 24;
  localparam int BLOCK   = 8;
  localparam int BLOCKS  = SYMBOLS / BLOCK;
  localparam int LEVELS  = 3;

  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;

  // Entry s of the result is outer[inner[s]], the map of inner followed by outer.
  function automatic logic [7:0] compose(input logic [7:0] outer, input logic [7:0] inner);
    logic [7:0] result;
    for (int s = 0; s < 4; s++) begin
      result[2*s +: 2] = outer[2*inner[2*s +: 2] +: 2];
    end
    return result;
  endfunction

  // ==========================================================================
  // Prefix within each block of 8 (edge N+7)
  // ==========================================================================

  logic [7:0] level_map [LEVELS + 1][SYMBOLS];
  logic [7:0] local_map [SYMBOLS];
  logic       local_valid;

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      level_map[0][j] = map_data[8*j +: 8];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        if (j % BLOCK >= (1 << level)) begin
          level_map[level + 1][j] = compose(level_map[level][j], level_map[level][j - (1 << level)]);
        end else begin
          level_map[level + 1][j] = level_map[level][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      local_map[j] <= level_map[LEVELS][j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= map_valid;
    end
  end

  // ==========================================================================
  // Block carries and complete maps (edge N+8)
  // ==========================================================================

  // Carry b maps the previous word's last decision to the decision just
  // before block b.
  logic [7:0] carry [BLOCKS];

  always_comb begin
    carry[0] = IDENTITY;
    for (int b = 1; b < BLOCKS; b++) begin
      carry[b] = compose(local_map[BLOCK*b - 1], carry[b - 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SYMBOLS; j++) begin
      prefix_data[8*j +: 8] <= compose(local_map[j], carry[j / BLOCK]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= local_valid;
    end
  end

endmodule
