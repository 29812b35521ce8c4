// Charge grid reference model

package cec_model_pkg;

  localparam int GRID_SIZE = 96;
  localparam int CELLS = GRID_SIZE * GRID_SIZE;
  localparam longint CHARGE_MAX = (64'sd1 << 20) - 1;
  localparam longint COORD_MAX = (64'sd1 << 20) - 1;
  localparam longint OFFSET_MIN = -(64'sd1 << 19);
  localparam longint OFFSET_MAX = (64'sd1 << 19) - 1;

  // Register offsets
  localparam bit [9:0] ADDR_CONTROL = 10'h000;
  localparam bit [9:0] ADDR_STATUS = 10'h004;
  localparam bit [9:0] ADDR_ORIGIN_X = 10'h008;
  localparam bit [9:0] ADDR_ORIGIN_Y = 10'h00C;
  localparam bit [9:0] ADDR_GRID_SHIFT = 10'h010;
  localparam bit [9:0] ADDR_TICK_PRESCALE = 10'h014;
  localparam bit [9:0] ADDR_EXPIRY_INDEX = 10'h018;
  localparam bit [9:0] ADDR_TICK = 10'h01C;
  localparam bit [9:0] ADDR_KERNEL_X = 10'h080;
  localparam bit [9:0] ADDR_KERNEL_Y = 10'h0C0;
  localparam bit [9:0] ADDR_DECAY_TABLE = 10'h100;

  localparam int RESET_GRID_SHIFT = 10;
  localparam int RESET_TICK_PRESCALE = 35;
  localparam int RESET_EXPIRY_INDEX = 48;

  // Record fields
  function automatic int unsigned field_x(bit [63:0] record);
    return record[63:44];
  endfunction

  function automatic int unsigned field_y(bit [63:0] record);
    return record[43:24];
  endfunction

  function automatic bit [63:0] make_record(int unsigned x, int unsigned y, int unsigned width,
                                            int unsigned height, int unsigned dose);
    bit [63:0] record;
    record[63:44] = x[19:0];
    record[43:24] = y[19:0];
    record[23:16] = width[7:0];
    record[15:8] = height[7:0];
    record[7:0] = dose[7:0];
    return record;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Cell placement in banks
  function automatic int cell_bank(int column, int row);
    return 3 * (row % 3) + (column % 3);
  endfunction

  function automatic int cell_word(int column, int row);
    return 16 * (row / 3) + ((column / 3) / 2);
  endfunction

  function automatic int cell_half(int column, int row);
    return (column / 3) % 2;
  endfunction

  // Address classes
  function automatic bit address_listed(bit [9:0] address);
    int unsigned word = address[9:2];
    if (word <= 7) return 1;
    if (word >= 'h20 && word <= 'h28) return 1;
    if (word >= 'h30 && word <= 'h38) return 1;
    if (word >= 'h40 && word <= 'h7F) return 1;
    return 0;
  endfunction

  function automatic bit address_pauses(bit [9:0] address);
    int unsigned word = address[9:2];
    if (!address_listed(address)) return 0;
    return !(word == 1 || word == 5 || word == 7);
  endfunction

  class cec_model;

    // Registers as stored
    int unsigned origin_x;
    int unsigned origin_y;
    int unsigned grid_shift;
    int unsigned tick_prescale;
    int unsigned expiry_index;
    int unsigned kernel_x_raw[9];
    int unsigned kernel_y_raw[9];
    int unsigned decay_table[64];

    // Grid with unbounded stamps
    longint charge[CELLS];
    longint stamp[CELLS];

    // Saturation events seen so far
    int product_saturations;
    int charge_saturations;
    int offset_saturations_high;
    int offset_saturations_low;
    int coordinate_saturations_high;
    int coordinate_saturations_low;

    function new();
      reset_registers();
      clear_grid();
      product_saturations = 0;
      charge_saturations = 0;
      offset_saturations_high = 0;
      offset_saturations_low = 0;
      coordinate_saturations_high = 0;
      coordinate_saturations_low = 0;
    endfunction

    function void reset_registers();
      origin_x = 0;
      origin_y = 0;
      grid_shift = RESET_GRID_SHIFT;
      tick_prescale = RESET_TICK_PRESCALE;
      expiry_index = RESET_EXPIRY_INDEX;
      foreach (kernel_x_raw[k]) kernel_x_raw[k] = 0;
      foreach (kernel_y_raw[k]) kernel_y_raw[k] = 0;
      foreach (decay_table[i]) decay_table[i] = 0;
    endfunction

    function void clear_grid();
      foreach (charge[i]) begin
        charge[i] = 0;
        stamp[i] = 0;
      end
    endfunction

    function cec_model copy();
      cec_model twin = new();
      twin.origin_x = origin_x;
      twin.origin_y = origin_y;
      twin.grid_shift = grid_shift;
      twin.tick_prescale = tick_prescale;
      twin.expiry_index = expiry_index;
      twin.kernel_x_raw = kernel_x_raw;
      twin.kernel_y_raw = kernel_y_raw;
      twin.decay_table = decay_table;
      twin.charge = charge;
      twin.stamp = stamp;
      twin.product_saturations = product_saturations;
      twin.charge_saturations = charge_saturations;
      twin.offset_saturations_high = offset_saturations_high;
      twin.offset_saturations_low = offset_saturations_low;
      twin.coordinate_saturations_high = coordinate_saturations_high;
      twin.coordinate_saturations_low = coordinate_saturations_low;
      return twin;
    endfunction

    function longint kernel_x(int k);
      return longint'(signed'(kernel_x_raw[k][11:0]));
    endfunction

    function longint kernel_y(int k);
      return longint'(signed'(kernel_y_raw[k][11:0]));
    endfunction

    // Register port semantics
    function bit [31:0] read_register(bit [9:0] address);
      int unsigned word = address[9:2];
      if (word == 2) return origin_x;
      if (word == 3) return origin_y;
      if (word == 4) return grid_shift;
      if (word == 5) return tick_prescale;
      if (word == 6) return expiry_index;
      if (word >= 'h20 && word <= 'h28) return 32'(signed'(kernel_x_raw[word - 'h20][11:0]));
      if (word >= 'h30 && word <= 'h38) return 32'(signed'(kernel_y_raw[word - 'h30][11:0]));
      if (word >= 'h40 && word <= 'h7F) return decay_table[word - 'h40];
      return 0;
    endfunction

    // Return 1 when the write starts a grid clear
    function bit write_register(bit [9:0] address, bit [31:0] data, bit [3:0] strobe);
      int unsigned word = address[9:2];
      bit [31:0] lanes;
      bit [31:0] merged;
      for (int b = 0; b < 4; b++) lanes[8*b +: 8] = {8{strobe[b]}};
      merged = (read_register(address) & ~lanes) | (data & lanes);
      if (word == 0) return strobe[0] && data[0];
      if (word == 2) origin_x = merged[19:0];
      if (word == 3) origin_y = merged[19:0];
      if (word == 4) grid_shift = merged[3:0];
      if (word == 5) tick_prescale = merged[15:0];
      if (word == 6) expiry_index = merged[5:0];
      if (word >= 'h20 && word <= 'h28) kernel_x_raw[word - 'h20] = merged[11:0];
      if (word >= 'h30 && word <= 'h38) kernel_y_raw[word - 'h30] = merged[11:0];
      if (word >= 'h40 && word <= 'h7F) decay_table[word - 'h40] = merged[15:0];
      return 0;
    endfunction

    // Centre cell of a record, column and row set to -1 outside the grid
    function void centre_cell(bit [63:0] record, output int column, output int row);
      longint x = field_x(record);
      longint y = field_y(record);
      longint cx;
      longint cy;
      column = -1;
      row = -1;
      if (x < origin_x || y < origin_y) return;
      cx = (x - origin_x) >> grid_shift;
      cy = (y - origin_y) >> grid_shift;
      if (cx > GRID_SIZE - 1 || cy > GRID_SIZE - 1) return;
      column = int'(cx);
      row = int'(cy);
    endfunction

    function longint decay_factor(longint shot_stamp, longint cell_stamp);
      longint index = (shot_stamp / 64) - (cell_stamp / 64);
      if (index < 0) $fatal(1, "model: cell stamp %0d later than shot stamp %0d", cell_stamp, shot_stamp);
      if (index >= 64) return 0;
      return decay_table[index];
    endfunction

    function longint decayed_charge(int column, int row, longint shot_stamp);
      int position;
      longint product;
      if (column < 0 || column >= GRID_SIZE || row < 0 || row >= GRID_SIZE) return 0;
      position = row * GRID_SIZE + column;
      product = (charge[position] * decay_factor(shot_stamp, stamp[position])) >>> 15;
      if (product > CHARGE_MAX) product_saturations++;
      return clamp(product, 0, CHARGE_MAX);
    endfunction

    // Correct one shot and update its centre cell
    function bit [63:0] shot(bit [63:0] record, longint shot_stamp);
      int column;
      int row;
      longint charge_in;
      longint sum_x = 0;
      longint sum_y = 0;
      longint centre_decayed = 0;
      longint offset_x;
      longint offset_y;
      bit [63:0] result = record;

      centre_cell(record, column, row);
      if (column < 0) return record;

      for (int k = 0; k < 9; k++) begin
        longint decayed = decayed_charge(column + (k % 3) - 1, row + (k / 3) - 1, shot_stamp);
        sum_x += kernel_x(k) * decayed;
        sum_y += kernel_y(k) * decayed;
        if (k == 4) centre_decayed = decayed;
      end
      offset_x = clamp(sum_x >>> 12, OFFSET_MIN, OFFSET_MAX);
      offset_y = clamp(sum_y >>> 12, OFFSET_MIN, OFFSET_MAX);
      result[63:44] = 20'(clamp(longint'(field_x(record)) + offset_x, 0, COORD_MAX));
      result[43:24] = 20'(clamp(longint'(field_y(record)) + offset_y, 0, COORD_MAX));
      if ((sum_x >>> 12) > OFFSET_MAX || (sum_y >>> 12) > OFFSET_MAX) offset_saturations_high++;
      if ((sum_x >>> 12) < OFFSET_MIN || (sum_y >>> 12) < OFFSET_MIN) offset_saturations_low++;
      if (longint'(field_x(record)) + offset_x > COORD_MAX || longint'(field_y(record)) + offset_y > COORD_MAX)
        coordinate_saturations_high++;
      if (longint'(field_x(record)) + offset_x < 0 || longint'(field_y(record)) + offset_y < 0) coordinate_saturations_low++;

      charge_in = (longint'(record[23:16]) * longint'(record[15:8]) * longint'(record[7:0])) >> 4;
      if (centre_decayed + charge_in > CHARGE_MAX) charge_saturations++;
      charge[row * GRID_SIZE + column] = clamp(centre_decayed + charge_in, 0, CHARGE_MAX);
      stamp[row * GRID_SIZE + column] = shot_stamp;
      return result;
    endfunction

  endclass

endpackage
