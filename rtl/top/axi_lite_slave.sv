// ============================================================================
// axi_lite_slave.sv
// AXI4-Lite slave handing transfers to the register map
// ============================================================================

module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register map, core clock
  input  logic        core_ready,
  output logic        host_req,
  output logic        host_write,
  output logic [15:2] host_addr,
  output logic [31:0] host_wdata,
  output logic [3:0]  host_wstrb,
  input  logic        host_ack,
  input  logic [1:0]  host_resp,
  input  logic [31:0] host_rdata
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ACCEPT  = 2'd1,
    WAIT    = 2'd2,
    RESPOND = 2'd3
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        write_offered;
  logic        response_taken;
  logic [1:0]  resp;
  logic [31:0] rdata;
  logic        unused_byte_offset;

  assign write_offered  = s_axi_awvalid & s_axi_wvalid;
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  // The ready outputs are registered pulses raised one cycle after the valids
  // are seen, so awready and wready rise together and a write offered next to
  // a read is taken first. The master holds its valids until the handshake.
  // A transfer is taken only while core_ready is 1. The core reset reaches
  // the register map long enough after core_ready falls that every transfer
  // taken is answered (Sentosa-DFE Specification, section 2.2).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      host_req     <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_ready && write_offered) begin
            write_ready <= 1'b1;
            state       <= ACCEPT;
          end else if (core_ready && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state      <= ACCEPT;
          end
        end
        ACCEPT: begin
          write_ready <= 1'b0;
          read_ready  <= 1'b0;
          host_req    <= 1'b1;
          state       <= WAIT;
        end
        WAIT: begin
          if (host_ack) begin
            host_req     <= 1'b0;
            s_axi_bvalid <= host_write;
            s_axi_rvalid <= ~host_write;
            state        <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request and response data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      host_write <= write_ready;
      host_addr  <= write_ready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCEPT && write_ready) begin
      host_wdata <= s_axi_wdata;
      host_wstrb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp <= 2'b00;
    end else if (state == WAIT && host_ack) begin
      resp <= host_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (state == WAIT && !host_write && host_ack) begin
      rdata <= host_rdata;
    end
  end

  // Registers are word aligned
  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = resp;
  assign s_axi_rresp   = resp;
  assign s_axi_rdata   = rdata;

endmodule
