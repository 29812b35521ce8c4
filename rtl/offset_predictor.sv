// Offset predictor

module offset_predictor #(
  parameter int LANES = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [9*20-1:0]     neighbor_charge,
  input  logic [63:0]         in_record,
  input  logic                in_inside,
  input  logic [9*12-1:0]     kernel_x,
  input  logic [9*12-1:0]     kernel_y,
  output logic                out_valid,
  output logic signed [24:0]  scaled_x,
  output logic signed [24:0]  scaled_y,
  output logic [63:0]         out_record,
  output logic                out_inside
);

  localparam int INTERVAL = (18 + LANES - 1) / LANES;
  localparam int LAST = INTERVAL - 1;

  // Scale a kernel sum
  // The sum of nine products has 37 bits, so the scaled value has 25 and
  // loses nothing. The corrector clamps it to 20 bits, because the clamp does
  // not fit behind the adder tree in this cycle.
  function automatic logic signed [24:0] scale(input logic signed [36:0] sum);
    scale = 25'(sum >>> 12);
  endfunction

  // Phase of each shot
  // product_phase[p] is high in the cycle in which the lanes form the
  // products of phase p, sum_phase[p] in the cycle after.
  logic [INTERVAL-1:0] product_phase;
  logic [INTERVAL-1:0] sum_phase;

  assign product_phase = {sum_phase[INTERVAL-2:0], in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_phase <= '0;
      out_valid <= 1'b0;
    end else begin
      sum_phase <= product_phase;
      out_valid <= sum_phase[LAST];
    end
  end

  // Lanes
  // Lane l forms product j = p * LANES + l in phase p. Products 0 to 8 use
  // KERNEL_X and 9 to 17 use KERNEL_Y, both at position j mod 9. The
  // coefficient for the next cycle is selected one edge early, so the
  // multiplier starts from a flop. The kernels only change while no shot is
  // in flight.
  logic signed [32:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [19:0]        lane_charge;
    logic [11:0]        next_coefficient;
    logic signed [11:0] lane_coefficient;

    always_comb begin
      lane_charge = neighbor_charge[20*(lane % 9) +: 20];
      for (int phase = 1; phase < INTERVAL; phase++) begin
        if (product_phase[phase] && phase * LANES + lane < 18) begin
          lane_charge = neighbor_charge[20*((phase * LANES + lane) % 9) +: 20];
        end
      end
    end

    always_comb begin
      next_coefficient = kernel_x[12*(lane % 9) +: 12];
      for (int phase = 0; phase < LAST; phase++) begin
        if (product_phase[phase] && (phase + 1) * LANES + lane < 9) begin
          next_coefficient = kernel_x[12*(((phase + 1) * LANES + lane) % 9) +: 12];
        end else if (product_phase[phase] && (phase + 1) * LANES + lane < 18) begin
          next_coefficient = kernel_y[12*(((phase + 1) * LANES + lane) % 9) +: 12];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_coefficient <= '0;
        product[lane] <= '0;
      end else begin
        lane_coefficient <= next_coefficient;
        product[lane] <= $signed({1'b0, lane_charge}) * lane_coefficient;
      end
    end
  end

  // Record
  // The rotator holds the record for the whole interval, so it is taken on
  // the last product edge, one edge ahead of the offsets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_record <= '0;
      out_inside <= 1'b0;
    end else if (product_phase[LAST]) begin
      out_record <= in_record;
      out_inside <= in_inside;
    end
  end

  if (INTERVAL == 2) begin : g_shared_sum
    // One adder tree, X sum in the first cycle and Y in the second
    logic signed [36:0] sum;

    always_comb begin
      sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum = sum + 37'(product[lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled_x <= '0;
        scaled_y <= '0;
      end else begin
        if (sum_phase[0]) begin
          scaled_x <= in_inside ? scale(sum) : '0;
        end
        if (sum_phase[1]) begin
          scaled_y <= out_inside ? scale(sum) : '0;
        end
      end
    end
  end else begin : g_split_sum
    // Separate X and Y trees, because the middle phase mixes both kernels
    logic signed [36:0] accumulator_x;
    logic signed [36:0] accumulator_y;
    logic signed [36:0] sum_x;
    logic signed [36:0] sum_y;

    always_comb begin
      sum_x = sum_phase[0] ? '0 : accumulator_x;
      sum_y = sum_phase[0] ? '0 : accumulator_y;
      for (int phase = 0; phase < INTERVAL; phase++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (sum_phase[phase] && phase * LANES + lane < 9) begin
            sum_x = sum_x + 37'(product[lane]);
          end else if (sum_phase[phase] && phase * LANES + lane < 18) begin
            sum_y = sum_y + 37'(product[lane]);
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_x <= '0;
        accumulator_y <= '0;
        scaled_x <= '0;
        scaled_y <= '0;
      end else begin
        accumulator_x <= sum_x;
        accumulator_y <= sum_y;
        if (sum_phase[LAST]) begin
          scaled_x <= out_inside ? scale(sum_x) : '0;
          scaled_y <= out_inside ? scale(sum_y) : '0;
        end
      end
    end
  end

  // Check the shot spacing
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && |product_phase[LAST:1]));

endmodule
