// Charge bank

module charge_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        read_request,
  input  logic [8:0]  read_word,
  input  logic        read_half,
  input  logic        read_inside,
  input  logic        read_forward,
  input  logic        read_substitute,
  input  logic [4:1]  stage_valid,
  input  logic [5:0]  read_epoch,
  input  logic [5:0]  substitute_index,
  input  logic [15:0] forward_factor,
  input  logic [19:0] shot_charge,

  input  logic        write_request,
  input  logic [8:0]  request_word,
  input  logic        request_half,
  input  logic [11:0] write_stamp,

  input  logic        clear_active,
  input  logic [8:0]  clear_word,
  input  logic [11:0] tick,
  input  logic [5:0]  expiry_index,

  output logic [5:0]  table_index,
  input  logic [15:0] table_factor,
  output logic [19:0] decayed_charge
);

  localparam logic [19:0] CHARGE_MAX = 20'hFFFFF;
  localparam logic [63:0] EVEN_BITS = {32{2'b01}};
  localparam logic [63:0] ODD_BITS = {32{2'b10}};

  // Booth sign correction, the sum of -2^(21 + 2i) over rows 0 to 7 modulo 2^36
  localparam logic [35:0] SIGN_CORRECTION = 36'h5_5560_0000;

  // Spread a cell over both halves of a word
  function automatic logic [63:0] spread(input logic [31:0] value);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      spread[2*bit_index] = value[bit_index];
      spread[2*bit_index+1] = value[bit_index];
    end
  endfunction

  // Take one half of a word
  function automatic logic [31:0] half_of(input logic [63:0] word, input logic half);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      half_of[bit_index] = word[2*bit_index+half];
    end
  endfunction

  // Carry-save adder, carries shifted up one place
  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // SRAM port
  logic        sram_read;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;

  cec_sram u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (sram_read),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .write_mask   (sram_write_mask),
    .read_data    (sram_read_data)
  );

  // Flags of the shot read, one edge per stage
  logic half_read;
  logic inside_read;
  logic forward_read;
  logic substitute_read;
  logic half_capture;
  logic inside_capture;
  logic forward_capture;
  logic substitute_capture;
  logic forward_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_read <= 1'b0;
      inside_read <= 1'b0;
      forward_read <= 1'b0;
      substitute_read <= 1'b0;
      half_capture <= 1'b0;
      inside_capture <= 1'b0;
      forward_capture <= 1'b0;
      substitute_capture <= 1'b0;
      forward_select <= 1'b0;
    end else begin
      half_read <= read_half;
      inside_read <= read_inside;
      forward_read <= read_forward;
      substitute_read <= read_substitute;
      half_capture <= half_read;
      inside_capture <= inside_read;
      forward_capture <= forward_read;
      substitute_capture <= substitute_read;
      forward_select <= forward_capture;
    end
  end

  // Centre write controls
  // Registered here from the router's decode one edge ahead, so the SRAM
  // enable, address and mask leave flops beside the macro.
  logic       write_valid;
  logic [8:0] write_word;
  logic       write_half;
  logic       write_clk;

  cec_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_request | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Shot access of this bank
  // The read and write requests are registered together here, so that the
  // SRAM enable, the address select and the sweep's free edges come from a
  // flop of this bank and not from the router's read flop, which drives every
  // bank. A shot read never shares an edge with a centre write.
  logic shot_access;
  logic read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      shot_access <= 1'b0;
    end else begin
      write_valid <= write_request;
      shot_access <= read_request | write_request;
    end
  end

  assign read_valid = shot_access & !write_valid;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_half <= 1'b0;
    end else begin
      write_word <= request_word;
      write_half <= request_half;
    end
  end

  // Sweep state
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_CAPTURE,
    SWEEP_EVALUATE,
    SWEEP_PENDING
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [8:0]   sweep_word;
  logic [11:0]  sweep_tick;
  logic [1:0]   sweep_expired;
  logic [1:0]   sweep_dropped;
  logic [1:0]   expired_now;
  logic [1:0]   sweep_mask;
  logic         edge_free;
  logic         sweep_read;
  logic         sweep_write;

  // Read capture
  // DOUT arrives late, so it goes straight into this register and the half
  // select follows it. The epoch, the substitution index and the table
  // index selects are captured on the same gated clock, apart from the charge
  // selects. Its enable differs from bank to bank, so synthesis keeps these
  // copies in every bank with a small load, instead of merging equal flags
  // across the die.
  logic [63:0] captured_word;
  logic [5:0]  shot_epoch;
  logic [5:0]  shot_substitute_index;
  logic        index_half;
  logic        index_substitute;
  logic        capture_clk;

  cec_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (stage_valid[1] | (sweep_state == SWEEP_CAPTURE) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_word <= '0;
      shot_epoch <= '0;
      shot_substitute_index <= '0;
      index_half <= 1'b0;
      index_substitute <= 1'b0;
    end else begin
      captured_word <= sram_read_data;
      shot_epoch <= read_epoch;
      shot_substitute_index <= substitute_index;
      index_half <= half_read;
      index_substitute <= substitute_read;
    end
  end

  // Half select, substitution and table index
  logic [31:0] cell_even;
  logic [31:0] cell_odd;
  logic [5:0]  index_even;
  logic [5:0]  index_odd;
  logic [19:0] result_charge;
  logic [19:0] cell_charge;

  assign cell_even = half_of(captured_word, 1'b0);
  assign cell_odd = half_of(captured_word, 1'b1);
  assign index_even = shot_epoch - cell_even[31:26];
  assign index_odd = shot_epoch - cell_odd[31:26];
  assign table_index = index_substitute ? shot_substitute_index : (index_half ? index_odd : index_even);
  assign cell_charge = substitute_capture ? result_charge : (half_capture ? cell_odd[19:0] : cell_even[19:0]);

  // Selected cell and its factor
  // The forwarded factor is copied beside the multiplier, and
  // forward_factor_select repeats forward_select on this gated clock, so each
  // of the two loop muxes has its own select flop. The factor select is also
  // held inverted for the upper byte, to keep the load of each flop small.
  logic [19:0] selected_charge;
  logic [15:0] selected_factor;
  logic [15:0] loop_factor;
  logic        forward_factor_select;
  logic        forward_factor_select_inverted;
  logic        select_clk;

  cec_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (stage_valid[2] | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_charge <= '0;
      selected_factor <= '0;
      loop_factor <= '0;
      forward_factor_select <= 1'b0;
      forward_factor_select_inverted <= 1'b1;
    end else begin
      selected_charge <= inside_capture ? cell_charge : '0;
      selected_factor <= table_factor;
      loop_factor <= forward_factor;
      forward_factor_select <= forward_capture;
      forward_factor_select_inverted <= !forward_capture;
    end
  end

  // Loop forward
  // A shot two read edges behind the last centre update takes the result
  // register straight into the multiplier, with a factor looked up early.
  logic [19:0] multiplicand;
  logic [15:0] multiplier;

  assign multiplicand = forward_select ? result_charge : selected_charge;
  assign multiplier[7:0] = forward_factor_select ? loop_factor[7:0] : selected_factor[7:0];
  assign multiplier[15:8] = forward_factor_select_inverted ? selected_factor[15:8] : loop_factor[15:8];

  // Booth radix-4 partial products
  // Each row holds its pattern with the sign bit inverted, and the row above
  // carries its negation bit. SIGN_CORRECTION restores the sign extension.
  logic [18:0] booth_bits;
  logic [35:0] rows [10];
  logic [8:0]  negate;

  assign booth_bits = {2'b00, multiplier, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [20:0] magnitude;
    logic [20:0] pattern;
    logic [35:0] row;

    assign triplet = booth_bits[2*digit +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & !triplet[1] & !triplet[0]) | (!triplet[2] & triplet[1] & triplet[0]);
    assign negate[digit] = triplet[2];
    assign magnitude = one ? {1'b0, multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign pattern = magnitude ^ {21{triplet[2]}};
    assign row = 36'({!triplet[2], pattern}) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = row;
    end else begin : g_next
      assign rows[digit] = row | (36'(negate[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[9] = SIGN_CORRECTION;

  // Carry-save tree, ten rows to two
  logic [71:0] level1 [3];
  logic [71:0] level2 [2];
  logic [71:0] level3;
  logic [71:0] level4;
  logic [71:0] level5;

  assign level1[0] = carry_save(rows[0], rows[1], rows[2]);
  assign level1[1] = carry_save(rows[3], rows[4], rows[5]);
  assign level1[2] = carry_save(rows[6], rows[7], rows[8]);
  assign level2[0] = carry_save(level1[0][35:0], level1[0][71:36], level1[1][35:0]);
  assign level2[1] = carry_save(level1[1][71:36], level1[2][35:0], level1[2][71:36]);
  assign level3 = carry_save(level2[0][35:0], level2[0][71:36], level2[1][35:0]);
  assign level4 = carry_save(level3[35:0], level3[71:36], level2[1][71:36]);
  assign level5 = carry_save(level4[35:0], level4[71:36], rows[9]);

  // Product register
  logic [35:0] product_sum;
  logic [35:0] product_carry;
  logic [19:0] product_charge;
  logic        product_clk;

  cec_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[3] | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
      product_charge <= '0;
    end else begin
      product_sum <= level5[35:0];
      product_carry <= level5[71:36];
      product_charge <= shot_charge;
    end
  end

  // Decay and charge add
  // Both sums are formed side by side. The carry-save pair can wrap once past
  // 2^36, and the wrap out of the product adder corrects bit 36 of the total.
  logic [36:0] product_wide;
  logic [36:0] charge_wide;
  logic [36:0] total_sum;
  logic [36:0] total_majority;
  logic [36:0] total_carry;
  logic [36:0] total;
  logic        total_overflow;
  logic [19:0] decayed_next;
  logic [19:0] result_next;

  assign product_wide = {1'b0, product_sum} + {1'b0, product_carry};
  assign charge_wide = {2'b00, product_charge, 15'd0};
  assign total_sum = {1'b0, product_sum} ^ {1'b0, product_carry} ^ charge_wide;
  assign total_majority = ({1'b0, product_sum} & {1'b0, product_carry}) | ({1'b0, product_sum} & charge_wide) | ({1'b0, product_carry} & charge_wide);
  assign total_carry = {total_majority[35:0], 1'b0};
  assign total = total_sum + total_carry;
  assign total_overflow = (total[36] ^ product_wide[36]) | total[35];
  assign decayed_next = product_wide[35] ? CHARGE_MAX : product_wide[34:15];
  assign result_next = total_overflow ? CHARGE_MAX : total[34:15];

  // Result register
  logic result_clk;

  cec_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_valid[4] | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      decayed_charge <= '0;
      result_charge <= '0;
    end else begin
      decayed_charge <= decayed_next;
      result_charge <= result_next;
    end
  end

  // Expiry sweep
  // The sweep uses only edges that carry no shot access and no clear. The
  // expired mask is registered before the write, so the SRAM enable and bit
  // mask come from flops; the SRAM wants 1.3 ns of enable setup at slow.
  assign edge_free = !clear_active & !shot_access;
  assign expired_now[0] = (sweep_tick[11:6] - cell_even[31:26]) >= expiry_index;
  assign expired_now[1] = (sweep_tick[11:6] - cell_odd[31:26]) >= expiry_index;
  assign sweep_mask = sweep_expired & ~sweep_dropped;
  assign sweep_read = edge_free & (sweep_state == SWEEP_IDLE);
  assign sweep_write = edge_free & (sweep_state == SWEEP_PENDING) & (|sweep_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_word <= '0;
      sweep_tick <= '0;
      sweep_expired <= '0;
      sweep_dropped <= '0;
    end else if (clear_active) begin
      sweep_state <= SWEEP_IDLE;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (edge_free) begin
            sweep_state <= SWEEP_CAPTURE;
            sweep_tick <= tick;
            sweep_dropped <= '0;
          end
        end
        SWEEP_CAPTURE: begin
          sweep_state <= SWEEP_EVALUATE;
        end
        SWEEP_EVALUATE: begin
          sweep_expired <= expired_now;
          if (expired_now == 2'b00) begin
            sweep_state <= SWEEP_IDLE;
            sweep_word <= sweep_word + 9'd1;
          end else begin
            sweep_state <= SWEEP_PENDING;
          end
        end
        default: begin
          if (sweep_mask == 2'b00 || edge_free) begin
            sweep_state <= SWEEP_IDLE;
            sweep_word <= sweep_word + 9'd1;
          end
        end
      endcase

      // Drop cells that a centre write renews after the read
      if (sweep_state != SWEEP_IDLE && write_valid && write_word == sweep_word) begin
        sweep_dropped[write_half] <= 1'b1;
      end
    end
  end

  // SRAM access
  // Shot reads, centre writes, sweep and clear never meet on one edge, so the
  // late shot read address is placed last in the select.
  logic [8:0]  other_address;
  logic [31:0] centre_cell;

  assign centre_cell = {write_stamp, result_charge};
  assign other_address = clear_active ? clear_word : (write_valid ? write_word : sweep_word);
  assign sram_address = read_valid ? read_word : other_address;
  assign sram_read = read_valid | sweep_read;
  assign sram_write = clear_active | write_valid | sweep_write;

  always_comb begin
    if (clear_active) begin
      sram_write_data = '0;
      sram_write_mask = '1;
    end else if (write_valid) begin
      sram_write_data = spread(centre_cell);
      sram_write_mask = write_half ? ODD_BITS : EVEN_BITS;
    end else begin
      sram_write_data = spread({sweep_tick, 20'd0});
      sram_write_mask = ({64{sweep_mask[0]}} & EVEN_BITS) | ({64{sweep_mask[1]}} & ODD_BITS);
    end
  end

  // Access invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sram_read && sram_write));
      assert (!(shot_access && clear_active));
      assert (!(write_valid && clear_active));
      assert (!(sweep_write && (read_valid || write_valid || clear_active)));
      assert (!(sweep_read && (read_valid || write_valid || clear_active)));
      assert (!(stage_valid[1] && sweep_state == SWEEP_CAPTURE));
    end
  end

endmodule
