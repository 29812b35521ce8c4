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

  // Booth sign correction, the sum of -2^(21 + 2i) over rows 0 to 5 modulo 2^33
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_5560_0000;

  // Radix-4 Booth digits of a signed coefficient, as one, two and negate
  function automatic logic [17:0] booth_digits(input logic [11:0] coefficient);
    logic [12:0] bits;
    logic [2:0]  triplet;
    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      triplet = bits[2*digit +: 3];
      booth_digits[3*digit] = triplet[1] ^ triplet[0];
      booth_digits[3*digit+1] = (triplet[2] & !triplet[1] & !triplet[0]) | (!triplet[2] & triplet[1] & triplet[0]);
      booth_digits[3*digit+2] = triplet[2];
    end
  endfunction

  // Carry-save adders, carries shifted up one place
  function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [73:0] carry_save_wide(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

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
  // coefficient for the next cycle is selected and Booth coded one edge
  // early, so the partial products start from flops. The digits are also
  // held inverted, and the upper half of every row takes its controls from
  // that copy, so no digit flop drives more than half a row. The kernels only
  // change while no shot is in flight.
  logic signed [32:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [19:0] lane_charge;
    logic [11:0] next_coefficient;
    logic [17:0] lane_digits;
    logic [17:0] lane_digits_inverted;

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

    // Partial products
    // Each row holds its pattern with the sign bit inverted, and the row above
    // carries its negation bit. The correction row restores the sign
    // extension and carries the top row's negation bit.
    logic [32:0] rows [7];

    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic        one_low;
      logic        two_low;
      logic        negate_low;
      logic        one_high;
      logic        two_high;
      logic        negate_high;
      logic [20:0] single;
      logic [20:0] double;
      logic [20:0] pattern;
      logic [32:0] row;

      assign one_low = lane_digits[3*digit];
      assign two_low = lane_digits[3*digit+1];
      assign negate_low = lane_digits[3*digit+2];
      assign one_high = !lane_digits_inverted[3*digit];
      assign two_high = !lane_digits_inverted[3*digit+1];
      assign negate_high = !lane_digits_inverted[3*digit+2];
      assign single = {1'b0, lane_charge};
      assign double = {lane_charge, 1'b0};
      assign pattern[10:0] = (one_low ? single[10:0] : (two_low ? double[10:0] : '0)) ^ {11{negate_low}};
      assign pattern[20:11] = (one_high ? single[20:11] : (two_high ? double[20:11] : '0)) ^ {10{negate_high}};
      assign row = 33'({!negate_high, pattern}) << (2 * digit);

      if (digit == 0) begin : g_first
        assign rows[digit] = row;
      end else begin : g_next
        assign rows[digit] = row | (33'(lane_digits[3*digit-1]) << (2 * digit - 2));
      end
    end

    assign rows[6] = SIGN_CORRECTION | (33'(lane_digits[17]) << 10);

    // Carry-save tree, seven rows to two
    logic [65:0] level1 [2];
    logic [65:0] level2;
    logic [65:0] level3;
    logic [65:0] level4;

    assign level1[0] = carry_save(rows[0], rows[1], rows[2]);
    assign level1[1] = carry_save(rows[3], rows[4], rows[5]);
    assign level2 = carry_save(level1[0][32:0], level1[0][65:33], level1[1][32:0]);
    assign level3 = carry_save(level2[32:0], level2[65:33], level1[1][65:33]);
    assign level4 = carry_save(level3[32:0], level3[65:33], rows[6]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_digits <= '0;
        lane_digits_inverted <= '1;
        product[lane] <= '0;
      end else begin
        lane_digits <= booth_digits(next_coefficient);
        lane_digits_inverted <= ~booth_digits(next_coefficient);
        product[lane] <= level4[32:0] + level4[65:33];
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
    // The nine products go through an explicit carry-save tree, because the
    // generic sum of nine terms maps to a ripple adder in the last stage.
    logic [36:0]        addend [9];
    logic [73:0]        level1 [3];
    logic [73:0]        level2 [2];
    logic [73:0]        level3;
    logic [73:0]        level4;
    logic signed [36:0] sum;

    for (genvar lane = 0; lane < 9; lane++) begin : g_addend
      assign addend[lane] = 37'(product[lane]);
    end

    assign level1[0] = carry_save_wide(addend[0], addend[1], addend[2]);
    assign level1[1] = carry_save_wide(addend[3], addend[4], addend[5]);
    assign level1[2] = carry_save_wide(addend[6], addend[7], addend[8]);
    assign level2[0] = carry_save_wide(level1[0][36:0], level1[0][73:37], level1[1][36:0]);
    assign level2[1] = carry_save_wide(level1[1][73:37], level1[2][36:0], level1[2][73:37]);
    assign level3 = carry_save_wide(level2[0][36:0], level2[0][73:37], level2[1][36:0]);
    assign level4 = carry_save_wide(level3[36:0], level3[73:37], level2[1][73:37]);
    assign sum = level4[36:0] + level4[73:37];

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
