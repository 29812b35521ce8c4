// Register file

module cec_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_up,
  input  logic            scan_en,
  input  logic            request_toggle,
  input  logic            request_write,
  input  logic [7:0]      request_address,
  input  logic [31:0]     request_wdata,
  input  logic [3:0]      request_wstrb,
  output logic            acknowledge_toggle,
  output logic [31:0]     acknowledge_rdata,
  output logic            acknowledge_error,
  output logic [19:0]     origin_x,
  output logic [19:0]     origin_y,
  output logic [3:0]      grid_shift,
  output logic [15:0]     tick_prescale,
  output logic [5:0]      expiry_index,
  output logic [9*12-1:0] kernel_x,
  output logic [9*12-1:0] kernel_y,
  output logic [1:0]      table_write_enable,
  output logic [5:0]      table_write_index,
  output logic [15:0]     table_write_data,
  output logic [5:0]      table_read_index,
  input  logic [15:0]     table_read_data,
  output logic            hold_request,
  input  logic            drained,
  output logic            clear_start,
  input  logic            clear_busy,
  input  logic            engine_idle,
  input  logic [11:0]     tick
);


  // Request fields, held in this domain
  // The AXI4-Lite side sets the fields and flips request_toggle at the same
  // edge, and keeps them until the request is answered. They are copied here
  // at the edge that sees the toggle flip, the same edge at which
  // request_seen takes it, so every decode below starts from flops of this
  // clock and the crossing is a single flop-to-flop step.
  logic        held_write;
  logic [7:0]  held_address;
  logic [19:0] held_wdata;
  logic [3:0]  held_wstrb;

  // Word addresses
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h01;
  localparam logic [7:0] ADDRESS_ORIGIN_X      = 8'h02;
  localparam logic [7:0] ADDRESS_ORIGIN_Y      = 8'h03;
  localparam logic [7:0] ADDRESS_GRID_SHIFT    = 8'h04;
  localparam logic [7:0] ADDRESS_TICK_PRESCALE = 8'h05;
  localparam logic [7:0] ADDRESS_EXPIRY_INDEX  = 8'h06;
  localparam logic [7:0] ADDRESS_TICK          = 8'h07;
  localparam logic [3:0] PAGE_KERNEL_X         = 4'h2;
  localparam logic [3:0] PAGE_KERNEL_Y         = 4'h3;
  localparam logic [1:0] PAGE_TABLE            = 2'b01;

  // Decode
  logic [3:0] coefficient;
  logic       select_control;
  logic       select_status;
  logic       select_origin_x;
  logic       select_origin_y;
  logic       select_grid_shift;
  logic       select_tick_prescale;
  logic       select_expiry_index;
  logic       select_tick;
  logic       select_kernel_x;
  logic       select_kernel_y;
  logic       select_table;
  logic       listed;

  assign coefficient = held_address[3:0];
  assign select_control = held_address == ADDRESS_CONTROL;
  assign select_status = held_address == ADDRESS_STATUS;
  assign select_origin_x = held_address == ADDRESS_ORIGIN_X;
  assign select_origin_y = held_address == ADDRESS_ORIGIN_Y;
  assign select_grid_shift = held_address == ADDRESS_GRID_SHIFT;
  assign select_tick_prescale = held_address == ADDRESS_TICK_PRESCALE;
  assign select_expiry_index = held_address == ADDRESS_EXPIRY_INDEX;
  assign select_tick = held_address == ADDRESS_TICK;
  assign select_kernel_x = held_address[7:4] == PAGE_KERNEL_X && coefficient < 4'd9;
  assign select_kernel_y = held_address[7:4] == PAGE_KERNEL_Y && coefficient < 4'd9;
  assign select_table = held_address[7:6] == PAGE_TABLE;
  assign listed = held_address[7:3] == 5'd0 || select_kernel_x || select_kernel_y || select_table;

  // Read value
  assign table_read_index = held_address[5:0];

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_status) begin
      read_value[1:0] = {engine_idle, clear_busy};
    end
    if (select_origin_x) begin
      read_value[19:0] = origin_x;
    end
    if (select_origin_y) begin
      read_value[19:0] = origin_y;
    end
    if (select_grid_shift) begin
      read_value[3:0] = grid_shift;
    end
    if (select_tick_prescale) begin
      read_value[15:0] = tick_prescale;
    end
    if (select_expiry_index) begin
      read_value[5:0] = expiry_index;
    end
    if (select_tick) begin
      read_value[11:0] = tick;
    end
    if (select_kernel_x) begin
      read_value = 32'($signed(kernel_x[12*coefficient +: 12]));
    end
    if (select_kernel_y) begin
      read_value = 32'($signed(kernel_y[12*coefficient +: 12]));
    end
    if (select_table) begin
      read_value[15:0] = table_read_data;
    end
  end

  // Merge the write data by byte lane
  // No writable field reaches beyond bit 19
  logic [19:0] byte_mask;
  logic [19:0] write_value;

  assign byte_mask = {{4{held_wstrb[2]}}, {8{held_wstrb[1]}}, {8{held_wstrb[0]}}};
  assign write_value = (held_wdata[19:0] & byte_mask) | (read_value[19:0] & ~byte_mask);

  // Request handshake
  // core_link is this domain's copy of the AXI side's link_up. It falls an
  // edge after either reset is asserted, so an AXI reset alone ends a pause
  // and clears this end of the handshake at an edge that every flop sees.
  // The AXI side changes request_toggle only at its own edges, and a toggle
  // that its reset clears is seen here one edge after core_link has fallen,
  // so it is never answered.
  logic core_link;
  logic request_seen;
  logic pending;
  logic clear_requested;
  logic pausing;
  logic land;
  logic respond;
  logic commit;

  assign pending = core_link && request_seen != acknowledge_toggle;
  assign clear_requested = select_control && held_wstrb[0] && held_wdata[0];
  assign pausing = held_write && (clear_requested || select_origin_x || select_origin_y || select_grid_shift
                                     || select_expiry_index || select_kernel_x || select_kernel_y || select_table);
  assign land = hold_request && drained && !clear_busy;
  assign respond = pending && (!pausing || land);
  assign commit = respond && held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_link <= 1'b0;
    end else begin
      core_link <= link_up;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_wdata <= '0;
      held_wstrb <= '0;
      acknowledge_toggle <= 1'b0;
      acknowledge_rdata <= '0;
      acknowledge_error <= 1'b0;
      hold_request <= 1'b0;
    end else if (!core_link) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      hold_request <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      if (request_toggle != request_seen) begin
        held_write <= request_write;
        held_address <= request_address;
        held_wdata <= request_wdata[19:0];
        held_wstrb <= request_wstrb;
      end
      if (respond) begin
        acknowledge_toggle <= request_seen;
        acknowledge_rdata <= read_value;
        acknowledge_error <= !listed;
      end
      if (land) begin
        hold_request <= 1'b0;
      end else if (pending && pausing) begin
        hold_request <= 1'b1;
      end
    end
  end

  // Grid clear and decay table strobes
  // Table and kernel writes enable each byte lane on its own, so that their
  // data comes straight from the request and not through the read mux. Both
  // are pausing writes, which commit exactly when they land, so their enables
  // use land and skip the pausing decode.
  logic landing_write;

  assign landing_write = pending && land && held_write;
  assign clear_start = commit && clear_requested;
  assign table_write_enable = {2{landing_write && select_table}} & held_wstrb[1:0];
  assign table_write_index = held_address[5:0];
  assign table_write_data = held_wdata[15:0];

  // Origin and prescaler, clock gated
  // Every clock gate is also open while rst_n is low. A reset that is low
  // from power-up gives the flops no edge, so in simulation they reset only
  // at a clock edge, and a closed gate would keep their start value.
  logic origin_x_clk;
  logic origin_y_clk;
  logic tick_prescale_clk;

  cec_clock_gate u_origin_x_gate (
    .clk       (clk),
    .enable    ((commit && select_origin_x) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (origin_x_clk)
  );

  cec_clock_gate u_origin_y_gate (
    .clk       (clk),
    .enable    ((commit && select_origin_y) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (origin_y_clk)
  );

  cec_clock_gate u_tick_prescale_gate (
    .clk       (clk),
    .enable    ((commit && select_tick_prescale) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tick_prescale_clk)
  );

  always_ff @(posedge origin_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= '0;
    end else begin
      origin_x <= write_value[19:0];
    end
  end

  always_ff @(posedge origin_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_y <= '0;
    end else begin
      origin_y <= write_value[19:0];
    end
  end

  always_ff @(posedge tick_prescale_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_prescale <= 16'd35;
    end else begin
      tick_prescale <= write_value[15:0];
    end
  end

  // Grid shift and expiry index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_shift <= 4'd10;
      expiry_index <= 6'd48;
    end else begin
      if (commit && select_grid_shift) begin
        grid_shift <= write_value[3:0];
      end
      if (commit && select_expiry_index) begin
        expiry_index <= write_value[5:0];
      end
    end
  end

  // Kernel coefficients, one clock gate per coefficient and byte lane
  // Lane 0 holds bits 7:0 and lane 1 bits 11:8.
  for (genvar k = 0; k < 9; k++) begin : g_kernel
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      localparam int LOW = 8 * lane;
      localparam int WIDTH = (lane == 0) ? 8 : 4;

      logic             kernel_x_clk;
      logic             kernel_y_clk;
      logic [WIDTH-1:0] coefficient_x;
      logic [WIDTH-1:0] coefficient_y;

      cec_clock_gate u_kernel_x_gate (
        .clk       (clk),
        .enable    ((landing_write && select_kernel_x && coefficient == 4'(k) && held_wstrb[lane]) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (kernel_x_clk)
      );

      cec_clock_gate u_kernel_y_gate (
        .clk       (clk),
        .enable    ((landing_write && select_kernel_y && coefficient == 4'(k) && held_wstrb[lane]) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (kernel_y_clk)
      );

      always_ff @(posedge kernel_x_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient_x <= '0;
        end else begin
          coefficient_x <= held_wdata[LOW +: WIDTH];
        end
      end

      always_ff @(posedge kernel_y_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient_y <= '0;
        end else begin
          coefficient_y <= held_wdata[LOW +: WIDTH];
        end
      end

      assign kernel_x[12*k+LOW +: WIDTH] = coefficient_x;
      assign kernel_y[12*k+LOW +: WIDTH] = coefficient_y;
    end
  end

endmodule
