// Shot corrector and output buffer

module shot_corrector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_record,
  input  logic        in_inside,
  input  logic [24:0] scaled_x,
  input  logic [24:0] scaled_y,
  input  logic        shot_out_ready,
  output logic        shot_out_valid,
  output logic [63:0] shot_out_data,
  output logic        output_handshake,
  output logic        empty
);

  // The head register and seven queue entries make the eight entries of the
  // buffer, so the port is driven straight from the head register.
  localparam int QUEUE_DEPTH = 7;

  // Clamp a scaled offset to 20 bits
  function automatic logic signed [19:0] saturate(input logic signed [24:0] scaled);
    if (scaled > 25'sd524287) begin
      saturate = 20'sh7FFFF;
    end else if (scaled < -25'sd524288) begin
      saturate = 20'sh80000;
    end else begin
      saturate = scaled[19:0];
    end
  endfunction

  // Correct X and Y
  // The predictor already returns zero offsets outside the grid, so
  // in_inside is not needed here.
  logic signed [19:0] offset_x;
  logic signed [19:0] offset_y;
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic [19:0]        corrected_x;
  logic [19:0]        corrected_y;
  logic [63:0]        corrected_record;

  assign offset_x = saturate(scaled_x);
  assign offset_y = saturate(scaled_y);
  assign sum_x = $signed({2'b00, in_record[63:44]}) + $signed({{2{offset_x[19]}}, offset_x});
  assign sum_y = $signed({2'b00, in_record[43:24]}) + $signed({{2{offset_y[19]}}, offset_y});
  assign corrected_x = sum_x[21] ? 20'h00000 : (sum_x[20] ? 20'hFFFFF : sum_x[19:0]);
  assign corrected_y = sum_y[21] ? 20'h00000 : (sum_y[20] ? 20'hFFFFF : sum_y[19:0]);
  assign corrected_record = {corrected_x, corrected_y, in_record[23:0]};

  // Queue control
  logic [63:0] queue [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        head_free;
  logic        head_load;
  logic        push;
  logic        pop;
  logic        head_clk;

  assign queue_empty = queue_count == 3'd0;
  assign head_free = !shot_out_valid || shot_out_ready;
  assign head_load = head_free && (!queue_empty || in_valid);
  assign pop = head_free && !queue_empty;
  assign push = in_valid && !(head_free && queue_empty);
  assign output_handshake = shot_out_valid & shot_out_ready;
  assign empty = !shot_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      shot_out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
      shot_out_valid <= !head_free || !queue_empty || in_valid;
    end
  end

  // Queue entries
  // Every clock gate is also open while rst_n is low. A reset that is low
  // from power-up gives the flops no edge, so in simulation they reset only
  // at a clock edge, and a closed gate would keep their start value.
  // Every incoming record is written at the write pointer. The pointer only
  // moves when the record stays in the queue, so a record that goes straight
  // to the head is overwritten later.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    cec_clock_gate u_gate (
      .clk       (clk),
      .enable    ((in_valid && write_pointer == 3'(i)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= corrected_record;
      end
    end

    assign queue[i] = stored;
  end

  // Head register
  cec_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_out_data <= '0;
    end else begin
      shot_out_data <= queue_empty ? corrected_record : queue[read_pointer];
    end
  end

  // Check the credit limit
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && queue_count == 3'(QUEUE_DEPTH)));

endmodule
