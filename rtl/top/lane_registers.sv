// ============================================================================
// lane_registers.sv
// Configuration registers of one lane
// ============================================================================

module lane_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus from the map
  input  logic        select,
  input  logic        write_en,
  input  logic [3:0]  index,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strb,
  input  logic        arm_en,
  output logic [31:0] read_data,

  // Engine steps of the adapted coefficients
  input  logic        update_en,
  input  logic [9:0]  step_up,
  input  logic [9:0]  step_down,

  // Lane
  input  logic [31:0] stat_data,
  input  logic        cap_busy,
  input  logic        cap_full,
  output logic [31:0] cfg_ffe_coef,
  output logic [7:0]  cfg_tap_h1,
  output logic [31:0] cfg_tap_tail,
  output logic [29:0] cfg_thresh,
  output logic [8:0]  cfg_dlev,
  output logic [2:0]  cfg_cdr_kp,
  output logic [2:0]  cfg_cdr_ki,
  output logic        cfg_cdr_hold,
  output logic [2:0]  stat_sel,
`ifdef REVISION_FINAL
  output logic        cfg_precode_en,
`endif
  output logic        host_arm
);

  localparam logic [3:0] REG_FFE_COEF    = 4'd0;
  localparam logic [3:0] REG_DFE_H1      = 4'd1;
  localparam logic [3:0] REG_DFE_TAIL    = 4'd2;
  localparam logic [3:0] REG_THRESH_LOW  = 4'd3;
  localparam logic [3:0] REG_THRESH_HIGH = 4'd4;
  localparam logic [3:0] REG_DLEV        = 4'd5;
  localparam logic [3:0] REG_CDR_CTRL    = 4'd6;
  localparam logic [3:0] REG_STAT_SEL    = 4'd7;
  localparam logic [3:0] REG_STAT_DATA   = 4'd8;
  localparam logic [3:0] REG_CAP_CTRL    = 4'd9;
`ifdef REVISION_FINAL
  localparam logic [3:0] REG_PRECODE     = 4'd10;
`endif

  localparam int FIELD_C    = 0;
  localparam int FIELD_H    = 4;
  localparam int FIELD_DLEV = 9;

  // ==========================================================================
  // Bus stage
  // ==========================================================================

  // The bus is registered where it enters the slice, so no path crosses the
  // strip and fans out in the same cycle. The copies of the index, data and
  // strobes are marked keep because synthesis would merge the eight slices'
  // registers into one.
  logic        bus_select;
  logic        bus_write;
  logic [3:0]  bus_index;
  logic [31:0] bus_data;
  logic [3:0]  bus_strb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_select <= 1'b0;
      bus_write  <= 1'b0;
    end else begin
      bus_select <= select;
      bus_write  <= write_en;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bus_index <= index;
    bus_data  <= write_data;
    bus_strb  <= write_strb;
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // The engine's strobe and step flags are broadcast from the centre of the
  // strip and are registered here like the bus. The flag copies are marked
  // keep for the same reason.
  logic        update_apply;
  logic [9:0]  step_up_q;
  logic [9:0]  step_down_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_apply <= 1'b0;
    end else begin
      update_apply <= update_en;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    step_up_q   <= step_up;
    step_down_q <= step_down;
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic        write_ffe;
  logic        write_h1;
  logic        write_tail;
  logic        write_thresh_low;
  logic        write_thresh_high;
  logic        write_dlev;
  logic        write_cdr;
  logic        write_stat_sel;
  logic [31:0] write_bit;

  assign write_ffe         = bus_write && bus_index == REG_FFE_COEF;
  assign write_h1          = bus_write && bus_index == REG_DFE_H1;
  assign write_tail        = bus_write && bus_index == REG_DFE_TAIL;
  assign write_thresh_low  = bus_write && bus_index == REG_THRESH_LOW;
  assign write_thresh_high = bus_write && bus_index == REG_THRESH_HIGH;
  assign write_dlev        = bus_write && bus_index == REG_DLEV;
  assign write_cdr         = bus_write && bus_index == REG_CDR_CTRL;
  assign write_stat_sel    = bus_write && bus_index == REG_STAT_SEL;

  // Byte strobe of each bit
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      write_bit[b] = bus_strb[b / 8];
    end
  end

  // ==========================================================================
  // Adapted coefficients
  // ==========================================================================

  function automatic logic [7:0] step_tap(input logic [7:0] value, input logic up, input logic down);
    logic [7:0] result;
    result = value;
    if (up && value != 8'h7F) begin
      result = value + 8'd1;
    end else if (down && value != 8'h80) begin
      result = value - 8'd1;
    end
    return result;
  endfunction

  function automatic logic [8:0] step_level(input logic [8:0] value, input logic up, input logic down);
    logic [8:0] result;
    result = value;
    if (up && value != 9'd511) begin
      result = value + 9'd1;
    end else if (down && value != 9'd0) begin
      result = value - 9'd1;
    end
    return result;
  endfunction

  // The step is applied to the register's present value two edges after the
  // engine decided it. A host write in the last two edges before the step
  // drops it, so the result is the step of the value that the engine saw.
  // A host write at the step's own edge replaces it, including the bytes
  // that it does not strobe.
  logic [1:0] ffe_written;
  logic [1:0] h1_written;
  logic [1:0] tail_written;
  logic [1:0] dlev_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ffe_written  <= 2'b00;
      h1_written   <= 2'b00;
      tail_written <= 2'b00;
      dlev_written <= 2'b00;
    end else begin
      ffe_written  <= {ffe_written[0], write_ffe};
      h1_written   <= {h1_written[0], write_h1};
      tail_written <= {tail_written[0], write_tail};
      dlev_written <= {dlev_written[0], write_dlev};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ffe_coef <= 32'h0000_4000;
    end else if (write_ffe) begin
      for (int b = 0; b < 32; b++) begin
        if (write_bit[b]) begin
          cfg_ffe_coef[b] <= bus_data[b];
        end
      end
    end else if (update_apply && ffe_written == 2'b00) begin
      for (int k = 0; k < 4; k++) begin
        cfg_ffe_coef[8*k +: 8] <= step_tap(cfg_ffe_coef[8*k +: 8], step_up_q[FIELD_C + k], step_down_q[FIELD_C + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tap_h1 <= 8'd0;
    end else if (write_h1) begin
      if (bus_strb[0]) begin
        cfg_tap_h1 <= bus_data[7:0];
      end
    end else if (update_apply && h1_written == 2'b00) begin
      cfg_tap_h1 <= step_tap(cfg_tap_h1, step_up_q[FIELD_H], step_down_q[FIELD_H]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tap_tail <= 32'd0;
    end else if (write_tail) begin
      for (int b = 0; b < 32; b++) begin
        if (write_bit[b]) begin
          cfg_tap_tail[b] <= bus_data[b];
        end
      end
    end else if (update_apply && tail_written == 2'b00) begin
      for (int k = 0; k < 4; k++) begin
        cfg_tap_tail[8*k +: 8] <= step_tap(cfg_tap_tail[8*k +: 8], step_up_q[FIELD_H + 1 + k], step_down_q[FIELD_H + 1 + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_dlev <= 9'd32;
    end else if (write_dlev) begin
      for (int b = 0; b < 9; b++) begin
        if (write_bit[b]) begin
          cfg_dlev[b] <= bus_data[b];
        end
      end
    end else if (update_apply && dlev_written == 2'b00) begin
      cfg_dlev <= step_level(cfg_dlev, step_up_q[FIELD_DLEV], step_down_q[FIELD_DLEV]);
    end
  end

  // ==========================================================================
  // Slicer, CDR and status settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_thresh[19:0] <= {10'd0, 10'h3C0};
    end else if (write_thresh_low) begin
      for (int b = 0; b < 10; b++) begin
        if (write_bit[b]) begin
          cfg_thresh[b] <= bus_data[b];
        end
        if (write_bit[16 + b]) begin
          cfg_thresh[10 + b] <= bus_data[16 + b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_thresh[29:20] <= 10'd64;
    end else if (write_thresh_high) begin
      for (int b = 0; b < 10; b++) begin
        if (write_bit[b]) begin
          cfg_thresh[20 + b] <= bus_data[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cdr_kp   <= 3'd2;
      cfg_cdr_ki   <= 3'd0;
      cfg_cdr_hold <= 1'b0;
    end else if (write_cdr) begin
      if (bus_strb[0]) begin
        cfg_cdr_kp <= bus_data[2:0];
        cfg_cdr_ki <= bus_data[6:4];
      end
      if (bus_strb[1]) begin
        cfg_cdr_hold <= bus_data[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_sel <= 3'd0;
    end else if (write_stat_sel && bus_strb[0]) begin
      stat_sel <= bus_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_arm <= 1'b0;
    end else begin
      host_arm <= arm_en;
    end
  end

`ifdef REVISION_FINAL
  // ==========================================================================
  // Precoding enable
  // ==========================================================================

  logic write_precode;

  assign write_precode = bus_write && bus_index == REG_PRECODE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_precode_en <= 1'b0;
    end else if (write_precode && bus_strb[0]) begin
      cfg_precode_en <= bus_data[0];
    end
  end
`endif

  // ==========================================================================
  // Read select
  // ==========================================================================

  // Only the selected slice returns data, so the map can OR the slices.
  always_ff @(posedge clk) begin
    if (!bus_select) begin
      read_data <= 32'd0;
    end else begin
      case (bus_index)
        REG_FFE_COEF:    read_data <= cfg_ffe_coef;
        REG_DFE_H1:      read_data <= {24'd0, cfg_tap_h1};
        REG_DFE_TAIL:    read_data <= cfg_tap_tail;
        REG_THRESH_LOW:  read_data <= {6'd0, cfg_thresh[19:10], 6'd0, cfg_thresh[9:0]};
        REG_THRESH_HIGH: read_data <= {22'd0, cfg_thresh[29:20]};
        REG_DLEV:        read_data <= {23'd0, cfg_dlev};
        REG_CDR_CTRL:    read_data <= {23'd0, cfg_cdr_hold, 1'b0, cfg_cdr_ki, 1'b0, cfg_cdr_kp};
        REG_STAT_SEL:    read_data <= {29'd0, stat_sel};
        REG_STAT_DATA:   read_data <= stat_data;
        REG_CAP_CTRL:    read_data <= {30'd0, cap_full, cap_busy};
`ifdef REVISION_FINAL
        REG_PRECODE:     read_data <= {31'd0, cfg_precode_en};
`endif
        default:         read_data <= 32'd0;
      endcase
    end
  end

endmodule
