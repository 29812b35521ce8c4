// AXI4-Lite register port

module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [9:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [9:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        link_up,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    READ_ADDRESS,
    CONFIRM,
    WAIT_CORE,
    SETTLE,
    CHECK,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        acknowledge_seen;
  logic        acknowledge_event;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // AWREADY and WREADY come from one flop, so they are always high together
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // Ready pulses
  // The handshake reset clears them at once, so no ready is high while
  // either domain is in reset. The state machine never reads them.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= state == IDLE && link_up && s_axi_awvalid && s_axi_wvalid;
      read_ready <= state == IDLE && link_up && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;
    end
  end

  // Link state
  // link_up is the only flop that samples the handshake reset. Every decision
  // of this port and of the core's end of the handshake is taken from it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= handshake_rst_n;
    end
  end

  // Request toggle and fields
  // These have no asynchronous reset, so the core sees them change only at
  // an edge, and a request that an AXI reset cuts off never reaches it half
  // cleared. The toggle is cleared while the link is down.
  always_ff @(posedge clk) begin
    if (!link_up) begin
      request_toggle <= 1'b0;
    end else if (state == WRITE_ADDRESS || state == READ_ADDRESS) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_ADDRESS) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[9:2];
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
    if (state == READ_ADDRESS) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[9:2];
    end
  end

  // Observe the core side
  // A core reset clears the core's answer flops at any point of the cycle, so
  // an answer is captured first and only given once link_up, sampled an edge
  // after the capture, shows that no reset came before it.
  assign acknowledge_event = acknowledge_toggle != acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_toggle;
    end
  end

  // Transaction state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      answer_error <= 1'b0;
      answer_rdata <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (link_up && s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ADDRESS;
          end else if (link_up && s_axi_arvalid) begin
            state <= READ_ADDRESS;
          end
        end

        // The ready pulse is high in this cycle, so the transfer happens at
        // the edge that ends it, unless the handshake reset took the ready.
        WRITE_ADDRESS, READ_ADDRESS: begin
          state <= CONFIRM;
        end

        // link_up holds the handshake reset as it was at the transfer edge,
        // which is also what cleared the ready
        CONFIRM: begin
          state <= link_up ? WAIT_CORE : IDLE;
        end

        // Cut off by a reset: SLVERR with read data zero
        WAIT_CORE: begin
          if (!link_up) begin
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESPONSE_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= RESPONSE_SLVERR;
              s_axi_rdata <= '0;
            end
            state <= RESPOND;
          end else if (acknowledge_event) begin
            answer_error <= acknowledge_error;
            answer_rdata <= acknowledge_rdata;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= CHECK;
        end

        CHECK: begin
          if (request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (!link_up || answer_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= (!link_up || answer_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rdata <= link_up ? answer_rdata : '0;
          end
          state <= RESPOND;
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
