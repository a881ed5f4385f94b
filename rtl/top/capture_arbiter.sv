// ============================================================================
// capture_arbiter.sv
// Shares one lane's capture read port
// ============================================================================

module capture_arbiter #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Engine request, taken first
  input  logic        engine_req,
  input  logic [6:0]  engine_word,
  input  logic [2:0]  engine_seg,
  output logic        engine_accept,
  output logic        engine_rsp,

  // Host request, one at a time
  input  logic        host_req,
  input  logic [6:0]  host_word,
  input  logic [2:0]  host_seg,
  output logic        host_rsp,

  // Lane read port
  output logic        cap_rd_req,
  output logic [6:0]  cap_rd_word,
  output logic [2:0]  cap_rd_seg,
  input  logic        cap_rd_ack
);

  logic                  host_pending;
  logic                  issue_engine;
  logic                  issue_host;
  logic [READ_LATENCY:0] engine_tag;

  // A host request that meets an engine request waits one cycle, and the
  // engine is held off in that cycle.
  assign issue_engine  = engine_req & ~host_pending;
  assign issue_host    = host_pending | (host_req & ~engine_req);
  assign engine_accept = issue_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= host_req & issue_engine;
    end
  end

  // ==========================================================================
  // Lane pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_rd_req <= 1'b0;
    end else begin
      cap_rd_req <= issue_engine | issue_host;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_engine) begin
      cap_rd_word <= engine_word;
      cap_rd_seg  <= engine_seg;
    end else if (issue_host) begin
      cap_rd_word <= host_word;
      cap_rd_seg  <= host_seg;
    end
  end

  // ==========================================================================
  // Response routing
  // ==========================================================================

  // The tag leaves with the request and reaches the last stage in the cycle
  // in which the lane presents the matching acknowledge.
  always_ff @(posedge clk) begin
    engine_tag <= {engine_tag[READ_LATENCY-1:0], issue_engine};
  end

  assign engine_rsp = cap_rd_ack & engine_tag[READ_LATENCY];
  assign host_rsp   = cap_rd_ack & ~engine_tag[READ_LATENCY];

endmodule
