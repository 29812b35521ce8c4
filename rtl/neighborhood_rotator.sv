// Neighbourhood rotator

module neighborhood_rotator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [9*20-1:0] bank_charge,
  input  logic [1:0]    column_phase,
  input  logic [1:0]    row_phase,
  input  logic [63:0]   in_record,
  input  logic          in_inside,
  output logic          out_valid,
  output logic [9*20-1:0] neighbor_charge,
  output logic [63:0]   out_record,
  output logic          out_inside
);

  logic [19:0] column_aligned [3][3];
  logic [19:0] row_aligned [3][3];

  // Rotate columns within each bank row
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        case (column_phase)
          2'd0:    column_aligned[row][column] = bank_charge[20*(3*row + (column + 2) % 3) +: 20];
          2'd1:    column_aligned[row][column] = bank_charge[20*(3*row + column) +: 20];
          default: column_aligned[row][column] = bank_charge[20*(3*row + (column + 1) % 3) +: 20];
        endcase
      end
    end
  end

  // Rotate rows
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        case (row_phase)
          2'd0:    row_aligned[row][column] = column_aligned[(row + 2) % 3][column];
          2'd1:    row_aligned[row][column] = column_aligned[row][column];
          default: row_aligned[row][column] = column_aligned[(row + 1) % 3][column];
        endcase
      end
    end
  end

  // Register the neighbourhood
  // Data load only with in_valid and then hold, because the predictor reads
  // the same neighbourhood and record in every cycle of a shot's interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      neighbor_charge <= '0;
      out_record <= '0;
      out_inside <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        for (int position = 0; position < 9; position++) begin
          neighbor_charge[20*position +: 20] <= row_aligned[position / 3][position % 3];
        end
        out_record <= in_record;
        out_inside <= in_inside;
      end
    end
  end

endmodule
