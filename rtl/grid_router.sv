// Grid router and issue control

module grid_router #(
  parameter int LANES = 9
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          head_valid,
  input  logic          head_single,
  input  logic [63:0]   newest_record,
  input  logic [63:0]   head_copy,
  input  logic [11:0]   tick,
  input  logic          intake_empty,
  output logic          head_take,
  output logic          intake_enable,

  input  logic [19:0]   origin_x,
  input  logic [19:0]   origin_y,
  input  logic [3:0]    grid_shift,
  input  logic          hold_request,
  input  logic          clear_start,
  output logic          drained,
  output logic          clear_busy,
  output logic          engine_idle,
  input  logic          output_handshake,

  output logic          read_request,
  output logic [9*9-1:0] read_word,
  output logic [8:0]    read_half,
  output logic [8:0]    read_inside,
  output logic [8:0]    read_forward,
  output logic [8:0]    read_substitute,
  output logic [4:1]    stage_valid,
  output logic [5:0]    read_epoch,
  output logic [5:0]    substitute_index,
  output logic [5:0]    forward_index,
  input  logic [15:0]   forward_lookup,
  output logic [15:0]   forward_factor,
  output logic [19:0]   shot_charge,
  output logic [8:0]    write_request,
  output logic [8:0]    request_word,
  output logic          request_half,
  output logic [11:0]   write_stamp,
  output logic          clear_active,
  output logic [8:0]    clear_word,

  output logic          rotate_valid,
  output logic [1:0]    column_phase,
  output logic [1:0]    row_phase,
  output logic [63:0]   rotate_record,
  output logic          rotate_inside
);

  localparam int INTERVAL = (18 + LANES - 1) / LANES;

  // Edges from issue until the record enters the output buffer
  localparam int BUFFER_EDGE = (INTERVAL == 2) ? 10 : 11;
  localparam int CREDITS = 8;
  localparam int BUSY_LIMIT = 30;

  // Cell coordinate on one axis, with the inside flag on top
  // The range check compares the position with both grid edges, origin and
  // limit (origin + 96 << shift), so it runs beside the subtract and the
  // shift instead of after them.
  function automatic logic [7:0] locate(input logic [19:0] position, input logic [19:0] origin, input logic [21:0] limit, input logic [3:0] shift);
    logic [19:0] offset;
    offset = (position - origin) >> shift;
    locate[7] = position >= origin && 22'(position) < limit;
    locate[6:0] = offset[6:0];
  endfunction

  // Quotient by three, exact below 128
  function automatic logic [4:0] third(input logic [6:0] coordinate);
    logic [12:0] scaled;
    scaled = coordinate * 13'd43;
    return scaled[11:7];
  endfunction

  // Two cells at most one apart
  function automatic logic adjacent(input logic [6:0] a, input logic [6:0] b);
    return a == b || a == b + 7'd1 || a + 7'd1 == b;
  endfunction

  // Issue history
  // history[k] is high when a shot issued k + 1 edges before the edge that
  // ends this cycle, so the shot in stage R + k is valid with history[k + 1].
  logic [BUFFER_EDGE-1:0] history;
  logic [3:0]             in_flight;
  logic [4:0]             busy_run [9];
  logic [8:0]             write_valid;
  logic                   read_valid;
  logic                   runs_clear;
  logic                   spacing_clear;
  logic                   phase_clear;
  logic                   issue;

  always_comb begin
    runs_clear = 1'b1;
    for (int bank = 0; bank < 9; bank++) begin
      if (busy_run[bank] >= 5'(BUSY_LIMIT)) begin
        runs_clear = 1'b0;
      end
    end
  end

  assign spacing_clear = history[INTERVAL-2:0] == '0;

  // Keep the read phase at two-edge spacing
  // An issue three edges after the last one moves the reads onto the centre
  // write edges of the shots before it, and the write-edge rule (history[4])
  // would then hold every later issue three edges apart while shots wait.
  assign phase_clear = INTERVAL != 2 || !history[2];

  assign issue = head_valid && spacing_clear && phase_clear && !history[4] && in_flight < 4'(CREDITS) && !hold_request && !clear_active && !clear_start && runs_clear;
  assign head_take = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      in_flight <= '0;
    end else begin
      history <= {history[BUFFER_EDGE-2:0], issue};
      in_flight <= in_flight + 4'(issue) - 4'(output_handshake);
    end
  end

  assign read_request = issue;
  assign read_valid = history[0];
  assign stage_valid = history[4:1];

  // Drained once every issued shot has entered the output buffer
  // hold_request comes from a flip-flop, so this AND closes no loop through
  // the register file's landing logic.
  assign drained = hold_request && history == '0 && !clear_active;
  assign engine_idle = intake_empty && in_flight == '0;

  // Busy runs per bank
  for (genvar bank = 0; bank < 9; bank++) begin : g_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_run[bank] <= '0;
      end else if (read_valid || write_valid[bank]) begin
        busy_run[bank] <= (busy_run[bank] == 5'd31) ? 5'd31 : busy_run[bank] + 5'd1;
      end else begin
        busy_run[bank] <= '0;
      end
    end
  end

  // Grid clear
  // The reset state is a clear in progress, so every core reset clears the
  // grid before the intake opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_word <= '0;
      intake_enable <= 1'b0;
    end else if (clear_active) begin
      clear_word <= clear_word + 9'd1;
      if (clear_word == 9'd511) begin
        clear_active <= 1'b0;
        intake_enable <= 1'b1;
      end
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_word <= '0;
    end
  end

  assign clear_busy = clear_active;

  // Cell coordinates at the issue edge
  // Both candidates for the head are located side by side and the result is
  // selected last, because the intake is far from this unit and the select
  // would otherwise sit in front of the subtract.
  logic [63:0] head_record;
  logic [21:0] grid_span;
  logic [21:0] limit_x;
  logic [21:0] limit_y;
  logic [7:0]  newest_x;
  logic [7:0]  newest_y;
  logic [7:0]  held_x;
  logic [7:0]  held_y;
  logic [7:0]  located_x;
  logic [7:0]  located_y;

  assign head_record = head_single ? newest_record : head_copy;
  assign grid_span = 22'd96 << grid_shift;
  assign limit_x = 22'(origin_x) + grid_span;
  assign limit_y = 22'(origin_y) + grid_span;
  assign newest_x = locate(newest_record[63:44], origin_x, limit_x, grid_shift);
  assign newest_y = locate(newest_record[43:24], origin_y, limit_y, grid_shift);
  assign held_x = locate(head_copy[63:44], origin_x, limit_x, grid_shift);
  assign held_y = locate(head_copy[43:24], origin_y, limit_y, grid_shift);
  assign located_x = head_single ? newest_x : held_x;
  assign located_y = head_single ? newest_y : held_y;

  // Issue stage
  logic [63:0] issue_record;
  logic [15:0] issue_area;
  logic [11:0] issue_stamp;
  logic [6:0]  issue_x;
  logic [6:0]  issue_y;
  logic        issue_inside;
  logic        issue_clk;

  cec_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_record <= '0;
      issue_area <= '0;
      issue_stamp <= '0;
      issue_x <= '0;
      issue_y <= '0;
      issue_inside <= 1'b0;
    end else begin
      issue_record <= head_record;
      issue_area <= head_record[23:16] * head_record[15:8];
      issue_stamp <= tick;
      issue_x <= located_x[6:0];
      issue_y <= located_y[6:0];
      issue_inside <= located_x[7] & located_y[7];
    end
  end

  // Word and half of each bank
  // Bank column c holds whichever of cx - 1, cx and cx + 1 is c mod 3, so
  // its quotient by three differs from that of cx only at the phase ends.
  logic [4:0] quotient_x;
  logic [4:0] quotient_y;
  logic [1:0] phase_x;
  logic [1:0] phase_y;
  logic [4:0] column_quotient [3];
  logic [4:0] row_quotient [3];
  logic [2:0] column_inside;
  logic [2:0] row_inside;

  assign quotient_x = third(issue_x);
  assign quotient_y = third(issue_y);
  assign phase_x = 2'(issue_x - 7'(quotient_x) * 7'd3);
  assign phase_y = 2'(issue_y - 7'(quotient_y) * 7'd3);

  for (genvar part = 0; part < 3; part++) begin : g_part
    if (part == 0) begin : g_low
      assign column_quotient[part] = (phase_x == 2'd2) ? quotient_x + 5'd1 : quotient_x;
      assign row_quotient[part] = (phase_y == 2'd2) ? quotient_y + 5'd1 : quotient_y;
      assign column_inside[part] = !(phase_x == 2'd2 && quotient_x == 5'd31);
      assign row_inside[part] = !(phase_y == 2'd2 && quotient_y == 5'd31);
    end else if (part == 1) begin : g_middle
      assign column_quotient[part] = quotient_x;
      assign row_quotient[part] = quotient_y;
      assign column_inside[part] = 1'b1;
      assign row_inside[part] = 1'b1;
    end else begin : g_high
      assign column_quotient[part] = (phase_x == 2'd0) ? quotient_x - 5'd1 : quotient_x;
      assign row_quotient[part] = (phase_y == 2'd0) ? quotient_y - 5'd1 : quotient_y;
      assign column_inside[part] = !(phase_x == 2'd0 && quotient_x == 5'd0);
      assign row_inside[part] = !(phase_y == 2'd0 && quotient_y == 5'd0);
    end
  end

  // Shot fields carried from R to R + 4
  typedef struct packed {
    logic [63:0] record;
    logic [11:0] stamp;
    logic [6:0]  x;
    logic [6:0]  y;
    logic [1:0]  phase_x;
    logic [1:0]  phase_y;
    logic        in_grid;
    logic [8:0]  word;
    logic        half;
    logic [19:0] charge;
    logic        renews;
  } stage_t;

  stage_t stage [5];

  // Hazards against the shots two, three and four read edges ahead
  // A shot at distance d sits in stage d - 1 during this cycle.
  logic [4:2] near;
  logic [3:0] near_bank [2:4];

  for (genvar distance = 2; distance <= 4; distance++) begin : g_near
    stage_t ahead;

    assign ahead = stage[distance-1];
    assign near[distance] = history[distance] && ahead.in_grid && issue_inside && adjacent(ahead.x, issue_x) && adjacent(ahead.y, issue_y);
    assign near_bank[distance] = 4'(ahead.phase_y) * 4'd3 + 4'(ahead.phase_x);
  end

  for (genvar bank = 0; bank < 9; bank++) begin : g_bank
    assign read_word[9*bank +: 9] = {row_quotient[bank/3], column_quotient[bank%3][4:1]};
    assign read_half[bank] = column_quotient[bank%3][0];
    assign read_inside[bank] = issue_inside & column_inside[bank%3] & row_inside[bank/3];
    assign read_forward[bank] = near[2] && near_bank[2] == 4'(bank);
    assign read_substitute[bank] = (near[3] && near_bank[3] == 4'(bank)) || (near[4] && near_bank[4] == 4'(bank));
  end

  // Shot charge
  // Width times height is formed at the issue edge, so that each cycle holds
  // one of the two multiplies.
  logic [23:0] exposure;

  assign exposure = issue_area * issue_record[7:0];

  // Pipeline stages R to R + 4
  stage_t issued;

  assign issued.record = issue_record;
  assign issued.stamp = issue_stamp;
  assign issued.x = issue_x;
  assign issued.y = issue_y;
  assign issued.phase_x = phase_x;
  assign issued.phase_y = phase_y;
  assign issued.in_grid = issue_inside;
  assign issued.word = {quotient_y, quotient_x[4:1]};
  assign issued.half = quotient_x[0];
  assign issued.charge = 20'(exposure >> 4);
  assign issued.renews = history[2] && stage[1].in_grid && issue_inside && stage[1].x == issue_x && stage[1].y == issue_y;

  logic [4:0] stage_clk;

  for (genvar index = 0; index < 5; index++) begin : g_stage
    stage_t entering;
    stage_t held;

    if (index == 0) begin : g_first
      assign entering = issued;
    end else begin : g_next
      assign entering = stage[index-1];
    end

    cec_clock_gate u_gate (
      .clk       (clk),
      .enable    (history[index] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[index])
    );

    always_ff @(posedge stage_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= entering;
      end
    end

    assign stage[index] = held;
  end

  // Named stages
  stage_t at_read;
  stage_t at_capture;
  stage_t at_select;
  stage_t at_product;
  stage_t at_result;

  assign at_read = stage[0];
  assign at_capture = stage[1];
  assign at_select = stage[2];
  assign at_product = stage[3];
  assign at_result = stage[4];

  // Factor indices for forward and substitution
  // The stamps of both shots are known before the read returns, so these
  // indices leave the bank's own table round trip untouched. Every bank
  // registers its own substitution index at R + 1. The forward index is
  // formed at the read edge and its factor registered at R + 1, a cycle
  // ahead of use, so every bank can take its own copy at R + 2.
  logic [5:0] index_forward;

  assign index_forward = issue_stamp[11:6] - at_capture.stamp[11:6];
  assign substitute_index = at_read.stamp[11:6] - (history[4] ? at_product.stamp[11:6] : at_result.stamp[11:6]);

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      forward_index <= '0;
    end else begin
      forward_index <= index_forward;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      forward_factor <= '0;
    end else begin
      forward_factor <= forward_lookup;
    end
  end

  assign read_epoch = at_read.stamp[11:6];
  assign shot_charge = at_select.charge;

  // Centre write at R + 5
  // The bank, word and half are decoded from the product stage one edge
  // early, and every bank registers its own copy, so that the SRAM write
  // controls leave a flop next to the macro and not this decode.
  logic [3:0] centre_bank;

  assign centre_bank = 4'(at_product.phase_y) * 4'd3 + 4'(at_product.phase_x);

  // A shot two read edges behind with the same centre takes this result
  // through the forward and writes the cell itself, so this write is left
  // out. Shots on one cell then leave their bank every other edge free, and
  // the busy-run rule does not stop issue.
  logic superseded;

  assign superseded = history[2] && at_capture.renews;

  for (genvar bank = 0; bank < 9; bank++) begin : g_write
    assign write_request[bank] = history[4] && at_product.in_grid && !superseded && centre_bank == 4'(bank);
  end

  assign request_word = at_product.word;
  assign request_half = at_product.half;
  assign write_stamp = at_result.stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= write_request;
    end
  end

  // Rotator inputs at R + 4
  assign rotate_valid = history[5];
  assign column_phase = at_result.phase_x;
  assign row_phase = at_result.phase_y;
  assign rotate_record = at_result.record;
  assign rotate_inside = at_result.in_grid;

  // Issue invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (in_flight <= 4'(CREDITS));
      assert (!(issue && clear_active));
      assert (!(issue && !head_valid));
      assert (!(read_valid && (write_valid != '0)));
      assert (!(clear_active && history != '0));
      assert (!(output_handshake && in_flight == '0));
      assert (!(read_valid && INTERVAL > 2 && read_forward != '0));
    end
  end

endmodule
