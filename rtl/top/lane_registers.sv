// ============================================================================
// lane_registers.sv
// Configuration registers of one lane
// ============================================================================

module lane_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Host access
  input  logic        write_en,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strb,
  input  logic        arm_en,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,

  // Engine update of the adapted coefficients
  input  logic        update_en,
  input  logic [31:0] update_ffe_coef,
  input  logic [7:0]  update_tap_h1,
  input  logic [31:0] update_tap_tail,
  input  logic [8:0]  update_dlev,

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

  logic        write_ffe;
  logic        write_h1;
  logic        write_tail;
  logic        write_thresh_low;
  logic        write_thresh_high;
  logic        write_dlev;
  logic        write_cdr;
  logic        write_stat_sel;
  logic [31:0] write_bit;

  assign write_ffe         = write_en && write_index == REG_FFE_COEF;
  assign write_h1          = write_en && write_index == REG_DFE_H1;
  assign write_tail        = write_en && write_index == REG_DFE_TAIL;
  assign write_thresh_low  = write_en && write_index == REG_THRESH_LOW;
  assign write_thresh_high = write_en && write_index == REG_THRESH_HIGH;
  assign write_dlev        = write_en && write_index == REG_DLEV;
  assign write_cdr         = write_en && write_index == REG_CDR_CTRL;
  assign write_stat_sel    = write_en && write_index == REG_STAT_SEL;

  // Byte strobe of each bit
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      write_bit[b] = write_strb[b / 8];
    end
  end

  // ==========================================================================
  // Adapted coefficients
  // ==========================================================================

  // A host write replaces the engine update of the same register in that
  // cycle, including the bytes that it does not strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ffe_coef <= 32'h0000_4000;
    end else if (write_ffe) begin
      for (int b = 0; b < 32; b++) begin
        if (write_bit[b]) begin
          cfg_ffe_coef[b] <= write_data[b];
        end
      end
    end else if (update_en) begin
      cfg_ffe_coef <= update_ffe_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tap_h1 <= 8'd0;
    end else if (write_h1) begin
      if (write_strb[0]) begin
        cfg_tap_h1 <= write_data[7:0];
      end
    end else if (update_en) begin
      cfg_tap_h1 <= update_tap_h1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tap_tail <= 32'd0;
    end else if (write_tail) begin
      for (int b = 0; b < 32; b++) begin
        if (write_bit[b]) begin
          cfg_tap_tail[b] <= write_data[b];
        end
      end
    end else if (update_en) begin
      cfg_tap_tail <= update_tap_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_dlev <= 9'd32;
    end else if (write_dlev) begin
      for (int b = 0; b < 9; b++) begin
        if (write_bit[b]) begin
          cfg_dlev[b] <= write_data[b];
        end
      end
    end else if (update_en) begin
      cfg_dlev <= update_dlev;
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
          cfg_thresh[b] <= write_data[b];
        end
        if (write_bit[16 + b]) begin
          cfg_thresh[10 + b] <= write_data[16 + b];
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
          cfg_thresh[20 + b] <= write_data[b];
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
      if (write_strb[0]) begin
        cfg_cdr_kp <= write_data[2:0];
        cfg_cdr_ki <= write_data[6:4];
      end
      if (write_strb[1]) begin
        cfg_cdr_hold <= write_data[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_sel <= 3'd0;
    end else if (write_stat_sel && write_strb[0]) begin
      stat_sel <= write_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_arm <= 1'b0;
    end else begin
      host_arm <= arm_en;
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The index is held between accesses, so no enable is needed.
  always_ff @(posedge clk) begin
    case (read_index)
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
      default:         read_data <= 32'd0;
    endcase
  end

endmodule
