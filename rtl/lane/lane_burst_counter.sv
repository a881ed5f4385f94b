// ============================================================================
// lane_burst_counter.sv
// Error-burst counters with held copies for status
// ============================================================================

module lane_burst_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flag_valid,
  input  logic [23:0] flag,
  input  logic [2:0]  select,
  output logic [15:0] burst_status
);

  localparam int SYMBOLS = 24;

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ==========================================================================
  // Runs within the word
  // ==========================================================================

  // window[k][j] is set when symbols j-k+1 to j are all flagged. Each length
  // is built from two shorter ones, so the depth grows with log2 of it.
  logic [SYMBOLS-1:0] window [1:SYMBOLS];

  always_comb begin
    window[1] = flag;
    for (int k = 2; k <= SYMBOLS; k++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        if (j >= k - 1) begin
          window[k][j] = window[k - k/2][j] & window[k/2][j - (k - k/2)];
        end else begin
          window[k][j] = 1'b0;
        end
      end
    end
  end

  // Leading, trailing and longest runs, each the longest length that holds
  logic [4:0] lead;
  logic [4:0] trail;
  logic [4:0] inner;

  always_comb begin
    lead  = '0;
    trail = '0;
    inner = '0;
    for (int k = 1; k <= SYMBOLS; k++) begin
      if (window[k][k - 1]) begin
        lead = 5'(k);
      end
      if (window[k][SYMBOLS - 1]) begin
        trail = 5'(k);
      end
      if (|window[k]) begin
        inner = 5'(k);
      end
    end
  end

  // Burst starts, symbol 0 against the last flag of the previous word
  logic       last_flag;
  logic [3:0] starts;

  always_comb begin
    starts = '0;
    for (int j = 0; j < SYMBOLS; j++) begin
      if (flag[j] && !(j == 0 ? last_flag : flag[j - 1])) begin
        starts = starts + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Word summary (edge N+11)
  // ==========================================================================

  logic       summary_valid;
  logic [3:0] summary_starts;
  logic [4:0] summary_lead;
  logic [4:0] summary_trail;
  logic [4:0] summary_inner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
      last_flag     <= 1'b0;
    end else begin
      summary_valid <= flag_valid;
      if (flag_valid) begin
        last_flag <= flag[SYMBOLS - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    summary_starts <= starts;
    summary_lead   <= lead;
    summary_trail  <= trail;
    summary_inner  <= inner;
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // A hold takes place when the select enters code 4 or 5 from another code.
  // The selected copy bypasses the held register at that edge, so stat_data
  // keeps its two-edge timing for these codes too.
  logic burst_code;
  logic selected;
  logic hold;

  assign burst_code = select == 3'd4 || select == 3'd5;
  assign hold       = burst_code && !selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= burst_code;
    end
  end

  // ==========================================================================
  // Counters (edge N+12)
  // ==========================================================================

  logic [15:0] run;
  logic [15:0] bursts;
  logic [15:0] longest;
  logic [15:0] held_bursts;
  logic [15:0] held_longest;
  logic [15:0] bursts_base;
  logic [15:0] longest_base;
  logic [15:0] reach;
  logic [15:0] longest_next;

  assign bursts_base  = hold ? 16'd0 : bursts;
  assign longest_base = hold ? 16'd0 : longest;

  // The run in progress reaches into the word only through its leading flags
  assign reach = (summary_lead == 5'd0) ? 16'd0 : saturate(17'(run) + 17'(summary_lead));

  always_comb begin
    longest_next = longest_base;
    if (16'(summary_inner) > longest_next) begin
      longest_next = 16'(summary_inner);
    end
    if (reach > longest_next) begin
      longest_next = reach;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
    end else if (summary_valid) begin
      run <= (summary_lead == 5'(SYMBOLS)) ? reach : 16'(summary_trail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts  <= '0;
      longest <= '0;
    end else if (summary_valid) begin
      bursts  <= saturate(17'(bursts_base) + 17'(summary_starts));
      longest <= longest_next;
    end else begin
      bursts  <= bursts_base;
      longest <= longest_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_bursts  <= '0;
      held_longest <= '0;
    end else if (hold) begin
      held_bursts  <= bursts;
      held_longest <= longest;
    end
  end

  // Code 5 has bit 0 set
  always_comb begin
    if (select[0]) begin
      burst_status = hold ? longest : held_longest;
    end else begin
      burst_status = hold ? bursts : held_bursts;
    end
  end

endmodule
