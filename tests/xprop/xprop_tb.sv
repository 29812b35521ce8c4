// Control outputs after reset, four-state

`timescale 1ns / 10ps

module xprop_tb;

  localparam real CorePeriod = 8.695;
  localparam int ResetCycles = 8;
  localparam int IdleCycles = 1200;
  localparam int TrafficCycles = 300;

  // Core clock, and the AXI4-Lite clock at half its rate with rising edges aligned
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(CorePeriod) axi_aclk = ~axi_aclk;

  logic        core_rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        shot_in_valid = 1'b0;
  logic        shot_in_ready;
  logic [63:0] shot_in_data = '0;
  logic        shot_out_valid;
  logic        shot_out_ready = 1'b1;
  logic [63:0] shot_out_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [9:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [9:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cec_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .shot_in_valid  (shot_in_valid),
    .shot_in_ready  (shot_in_ready),
    .shot_in_data   (shot_in_data),
    .shot_out_valid (shot_out_valid),
    .shot_out_ready (shot_out_ready),
    .shot_out_data  (shot_out_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire [6:0] controls = {shot_in_ready, shot_out_valid, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  string names [7] = '{"shot_in_ready", "shot_out_valid", "s_axi_awready", "s_axi_wready",
                       "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  logic checking = 1'b0;
  int misses = 0;
  int checks = 0;
  int high_cycles [7] = '{0, 0, 0, 0, 0, 0, 0};

  // Check every control output just before each rising core_clk edge
  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        logic value;
        value = controls[6 - bit_index];
        if (value === 1'b1) begin
          high_cycles[bit_index]++;
        end
        if (value !== 1'b0 && value !== 1'b1) begin
          if (misses < 20) begin
            $display("xprop: MISS %s is %b at %0.1f ns", names[bit_index], value, $realtime);
          end
          misses++;
        end
      end
    end
  end

  initial begin
    // Assert both resets, then release them on a falling edge
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    $display("xprop: both resets asserted");
    repeat (ResetCycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $display("xprop: resets released at %0.1f ns, idle for %0d cycles", $realtime, IdleCycles);
    repeat (IdleCycles) @(negedge core_clk);
    $display("xprop: %0d misses after the grid clear", misses);

    // Offer shots and register accesses
    $display("xprop: shots and register accesses for %0d cycles", TrafficCycles);
    for (int cycle = 0; cycle < TrafficCycles; cycle++) begin
      @(negedge core_clk);
      shot_in_valid = cycle % 3 == 0;
      shot_in_data = {20'(cycle * 1031), 20'(cycle * 977), 8'(cycle), 8'd3, 8'd5};
      if (cycle == 40) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = 10'h014;
        s_axi_wdata = 32'd35;
        s_axi_wstrb = 4'hf;
      end
      if (cycle > 40 && s_axi_awready === 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (cycle == 120) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 10'h004;
      end
      if (cycle > 120 && s_axi_arready === 1'b1) begin
        s_axi_arvalid = 1'b0;
      end
    end
    shot_in_valid = 1'b0;
    repeat (40) @(negedge core_clk);

    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      $display("xprop: %-14s high in %0d of %0d cycles", names[bit_index], high_cycles[bit_index], checks);
    end
    $display("xprop: %0d cycles checked, %0d misses", checks, misses);
    if (misses != 0) begin
      $display("XPROP FAIL");
      $fatal(1, "xprop: control outputs unknown after reset");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
