// Clock gate cell model

// The kit's Liberty describes sg13g2_slgcp_1 as an integrated clock gate without a function that
// Yosys can read, so the cell is modelled here: a latch open while CLK is low, ANDed with CLK.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
