// ============================================================================
// word_counter_tb.sv
// Valid word counter of the lane status block against a 32-bit reference
// ============================================================================

// The lane status block steps its word counter as two 16-bit halves with a
// registered carry. This bench drives in_valid with gaps over enough cycles
// for the lower half to wrap four times, reads the counter through status
// select 1 on every edge, and compares it with a plain 32-bit counter timed
// like the block: the enable registered once, the count, then the status
// register. The upper half's top bits are not reached (2^32 words). It
// prints TEST PASS or TEST FAIL.

`timescale 1ns/1ps

module word_counter_tb;

  localparam int CYCLES = 300000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] stat_data;

  always #0.5 clk = ~clk;

  lane_status dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .err_valid    (1'b0),
    .err_sign     ('0),
    .phi          ('0),
    .integ        ('0),
    .phase        ('0),
    .cap_busy     (1'b0),
    .cap_full     (1'b0),
`ifdef REVISION_FINAL
    .burst_status ('0),
`endif
    .select       (3'd1),
    .stat_data    (stat_data)
  );

  // Reference: the block's timing with a 32-bit increment
  logic        ref_valid;
  logic [31:0] ref_count;
  logic [31:0] ref_stat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_count <= '0;
    end else begin
      ref_valid <= in_valid;
      if (ref_valid) ref_count <= ref_count + 32'd1;
    end
    ref_stat <= ref_count;
  end

  int errors = 0;
  int checked = 0;
  int wraps = 0;
  logic [15:0] last_low = '0;

  always @(negedge clk) begin
    if (rst_n && ref_valid !== 1'bx) begin
      checked++;
      if (stat_data !== ref_stat) begin
        if (errors < 5) $display("mismatch at %0t: counter %h, reference %h", $time, stat_data, ref_stat);
        errors++;
      end
      if (ref_stat[15:0] < last_low) wraps++;
      last_low = ref_stat[15:0];
    end
  end

  int unsigned seed = 1;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    // Valid with gaps: about seven words in eight
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      in_valid <= ($urandom(seed) % 8) != 0;
      seed = seed + 1;
    end
    in_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (errors == 0 && wraps < 3) begin
      $display("only %0d wraps of the lower half were reached", wraps);
      errors++;
    end
    $display("%0d edges compared, %0d wraps of the lower half, %0d mismatches", checked, wraps, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
