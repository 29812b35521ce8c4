// Clock gate wrapper

// Callers open the gate while their reset is asserted. A gated flop then also
// resets in simulation when the reset is already low before the first edge.
module cec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
