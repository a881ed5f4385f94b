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
  output logic [31:0] engine_data,

  // Host request, one at a time
  input  logic        host_req,
  input  logic [6:0]  host_word,
  input  logic [2:0]  host_seg,
  output logic        host_rsp,
  output logic        host_valid,
  output logic [31:0] host_data,

  // Lane read port
  output logic        cap_rd_req,
  output logic [6:0]  cap_rd_word,
  output logic [2:0]  cap_rd_seg,
  input  logic        cap_rd_ack,
  input  logic        cap_rd_valid,
  input  logic [31:0] cap_rd_data
);

  logic                  host_request;
  logic [6:0]            host_request_word;
  logic [2:0]            host_request_seg;
  logic                  host_pending;
  logic                  issue_engine;
  logic                  issue_host;
  logic [READ_LATENCY:0] engine_tag;
  logic                  host_answer;
  logic                  engine_answer;

  // ==========================================================================
  // Host request stage
  // ==========================================================================

  // The host request comes from the west end of the strip and is registered
  // on entry to the slice. The word and segment copies are marked keep
  // because synthesis would merge the eight slices' registers into one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_request <= 1'b0;
    end else begin
      host_request <= host_req;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    host_request_word <= host_word;
    host_request_seg  <= host_seg;
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // A host request that meets an engine request waits one cycle, and the
  // engine is held off in that cycle.
  assign issue_engine  = engine_req & ~host_pending;
  assign issue_host    = host_pending | (host_request & ~engine_req);
  assign engine_accept = issue_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= host_request & issue_engine;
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
      cap_rd_word <= host_request_word;
      cap_rd_seg  <= host_request_seg;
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

  assign engine_answer = cap_rd_ack & engine_tag[READ_LATENCY];
  assign host_answer   = cap_rd_ack & ~engine_tag[READ_LATENCY];

  // The engine response is registered beside the lane as well. Taken
  // straight from the lane's pins to the engine in the middle of the strip,
  // the acknowledge of lane 6 missed setup by 46 ps at global route.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_rsp <= 1'b0;
    end else begin
      engine_rsp <= engine_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_answer) begin
      engine_data <= cap_rd_data;
    end
  end

  // The host response is registered in the slice and is 0 unless it answers,
  // so the map can OR the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp   <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      host_rsp   <= host_answer;
      host_valid <= host_answer & cap_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    host_data <= host_answer ? cap_rd_data : 32'd0;
  end

endmodule
