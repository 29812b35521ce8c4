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
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   link_up;
  logic   acknowledge_seen;
  logic   acknowledge_event;

  // AWREADY and WREADY come from one flop, so they are always high together
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // Observe the core side
  // link_up is the only flop that samples the handshake reset for the
  // transaction state, so the SLVERR decision is taken once.
  assign acknowledge_event = acknowledge_toggle != acknowledge_seen;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_toggle;
    end
  end

  // Send a request
  // The toggle sits in the handshake reset domain, so a reset of either
  // domain clears it together with the core's copy.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (state == WRITE_ADDRESS || state == READ_ADDRESS) begin
      request_toggle <= !request_toggle;
    end
  end

  // Transaction state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      link_up <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      link_up <= handshake_rst_n;
      case (state)
        IDLE: begin
          if (handshake_rst_n && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= WRITE_ADDRESS;
          end else if (handshake_rst_n && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= READ_ADDRESS;
          end
        end

        // The ready pulse is high in this cycle, so the transfer happens at
        // the edge that ends it.
        WRITE_ADDRESS: begin
          write_ready <= 1'b0;
          request_write <= 1'b1;
          request_address <= s_axi_awaddr[9:2];
          request_wdata <= s_axi_wdata;
          request_wstrb <= s_axi_wstrb;
          state <= WAIT_CORE;
        end

        READ_ADDRESS: begin
          read_ready <= 1'b0;
          request_write <= 1'b0;
          request_address <= s_axi_araddr[9:2];
          state <= WAIT_CORE;
        end

        WAIT_CORE: begin
          if (!link_up || acknowledge_event) begin
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (!link_up || acknowledge_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (!link_up || acknowledge_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
              s_axi_rdata <= link_up ? acknowledge_rdata : '0;
            end
            state <= RESPOND;
          end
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
