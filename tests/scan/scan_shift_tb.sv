// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxLength = 4000;
  localparam int PatternBits = 600;
  localparam real Period = 40.0;

  // Tester clocks, both pins in phase
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  always #(Period / 2) begin
    core_clk = ~core_clk;
    axi_aclk = ~axi_aclk;
  end

  logic        core_rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic        shot_in_valid = 1'b0;
  logic        shot_in_ready;
  logic [63:0] shot_in_data = '0;
  logic        shot_out_valid;
  logic        shot_out_ready = 1'b0;
  logic [63:0] shot_out_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [9:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [9:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  int expected_flops;
  int length [Chains];
  int misses;

  // Shift one bit into every chain and return what leaves them
  // Each call starts on a falling edge, where the inputs change, and reads the outputs on the next one.
  task automatic shift(input logic [7:0] bits, output logic [7:0] leaving);
    scan_in = bits;
    @(negedge core_clk);
    leaving = scan_out;
  endtask

  // Next bit of a chain's own pseudo-random pattern
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    logic [7:0] leaving;
    logic [15:0] state [Chains];
    logic sent [Chains][$];
    int found;
    int total;
    int shortest;
    int longest;

    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $fatal(1, "scan: give the netlist's scan flop count as +flops=N");
    end
    misses = 0;

    // Clear every chain
    @(negedge core_clk);
    $display("scan: flushing zeros for %0d cycles", MaxLength);
    for (int cycle = 0; cycle < MaxLength; cycle++) begin
      shift(8'h00, leaving);
    end
    if (leaving !== 8'h00) begin
      $display("scan: MISS chains %b still give ones after the flush", leaving);
      misses++;
    end

    // Measure each chain with a single one
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = 0;
    end
    found = 0;
    for (int cycle = 1; cycle <= MaxLength && found < Chains; cycle++) begin
      shift(cycle == 1 ? 8'hff : 8'h00, leaving);
      for (int chain = 0; chain < Chains; chain++) begin
        if (leaving[chain] === 1'b1 && length[chain] == 0) begin
          length[chain] = cycle;
          found++;
          $display("scan: chain %0d is %0d flops long", chain, cycle);
        end else if (leaving[chain] !== 1'b0 && length[chain] != 0) begin
          $display("scan: MISS chain %0d gives %b after its marker, cycle %0d", chain, leaving[chain], cycle);
          misses++;
        end
      end
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (length[chain] == 0) begin
        $display("scan: MISS chain %0d never passes its marker in %0d cycles", chain, MaxLength);
        misses++;
      end
    end
    if (misses != 0) begin
      $fatal(1, "scan: FAIL, %0d misses while measuring the chains", misses);
    end

    // Check the chain lengths against the netlist
    total = 0;
    shortest = MaxLength;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      total += length[chain];
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $display("scan: %0d flops on the chains, %0d in the netlist, %0d to %0d a chain", total, expected_flops, shortest, longest);
    if (total != expected_flops) begin
      $display("scan: MISS the chains hold %0d flops and the netlist %0d", total, expected_flops);
      misses++;
    end
    if (longest - shortest > 1) begin
      $display("scan: MISS chain lengths differ by %0d", longest - shortest);
      misses++;
    end

    // Shift a pattern through every chain and check each bit that leaves
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 16'hace1 + 16'(chain * 1237);
    end
    for (int cycle = 1; cycle <= longest + PatternBits; cycle++) begin
      logic [7:0] bits;
      for (int chain = 0; chain < Chains; chain++) begin
        bits[chain] = 1'b0;
        if (cycle <= PatternBits) begin
          state[chain] = lfsr_step(state[chain]);
          bits[chain] = state[chain][0];
          sent[chain].push_back(bits[chain]);
        end
      end
      shift(bits, leaving);
      for (int chain = 0; chain < Chains; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PatternBits) begin
          if (leaving[chain] !== sent[chain][index]) begin
            if (misses < 20) begin
              $display("scan: MISS chain %0d bit %0d gives %b, %b was shifted in", chain, index, leaving[chain], sent[chain][index]);
            end
            misses++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan: pattern cycle %0d of %0d, %0d misses", cycle, longest + PatternBits, misses);
      end
    end

    if (misses != 0) begin
      $fatal(1, "scan: FAIL, %0d misses", misses);
    end
    $display("scan: %0d chains, %0d pattern bits each, every bit back", Chains, PatternBits);
    $display("SCAN PASS");
    $finish;
  end

endmodule
