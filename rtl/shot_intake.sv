// Shot intake buffer and tick counter

module shot_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        intake_enable,
  input  logic        shot_in_valid,
  input  logic [63:0] shot_in_data,
  input  logic        head_take,
  input  logic [15:0] tick_prescale,
  output logic        shot_in_ready,
  output logic        head_valid,
  output logic        head_single,
  output logic [63:0] newest_record,
  output logic [63:0] head_copy,
  output logic [11:0] tick,
  output logic        empty
);

  localparam int DEPTH = 8;

  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       occupancy;
  logic             accept;

  assign accept = shot_in_valid & shot_in_ready;

  // Entries
  // The port data goes straight to the entry flops. write_slot already
  // carries shot_in_ready, so shot_in_valid passes one AND-OR gate to the
  // gate enable and nothing else, because the port leaves under 2.8 ns.
  // The gates also open while rst_n is low. A reset that is low from
  // power-up gives the flops no edge, so in simulation they reset only at a
  // clock edge, and a closed gate would keep their start value.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    cec_clock_gate u_gate (
      .clk       (clk),
      .enable    ((shot_in_valid & write_slot[i]) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= shot_in_data;
      end
    end

    assign entry[i] = stored;
  end

  // Occupancy and ready
  // Every next-state value is prepared for both outcomes of accept, so the
  // port input only selects between them. The prepared values are kept as
  // nets, because synthesis otherwise folds the late port input deep into
  // the occupancy logic.
  (* keep *) logic [3:0]       occupancy_kept;
  (* keep *) logic [3:0]       occupancy_if_accept;
  (* keep *) logic             ready_if_accept;
  (* keep *) logic             ready_if_idle;
  (* keep *) logic [2:0]       pointer_if_accept;
  (* keep *) logic [DEPTH-1:0] slot_if_accept;
  (* keep *) logic [DEPTH-1:0] slot_if_idle;
  (* keep *) logic             single_if_accept;
  (* keep *) logic             single_if_idle;
  logic [3:0]                  occupancy_next;
  logic                        ready_next;
  logic [2:0]                  write_pointer_next;
  logic [DEPTH-1:0]            write_slot_next;
  logic                        single_next;

  assign occupancy_kept = occupancy - {3'b000, head_take};
  assign occupancy_if_accept = occupancy_kept + 4'd1;
  assign ready_if_accept = intake_enable & (occupancy_kept < 4'd7);
  assign ready_if_idle = intake_enable & (occupancy_kept < 4'd8);
  assign pointer_if_accept = write_pointer + 3'd1;
  assign slot_if_accept = ready_if_accept ? DEPTH'(1) << pointer_if_accept : '0;
  assign slot_if_idle = ready_if_idle ? DEPTH'(1) << write_pointer : '0;
  assign single_if_accept = occupancy_kept == 4'd0;
  assign single_if_idle = occupancy_kept == 4'd1;

  assign occupancy_next = accept ? occupancy_if_accept : occupancy_kept;
  assign ready_next = accept ? ready_if_accept : ready_if_idle;
  assign write_pointer_next = accept ? pointer_if_accept : write_pointer;
  assign write_slot_next = accept ? slot_if_accept : slot_if_idle;
  assign single_next = accept ? single_if_accept : single_if_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      shot_in_ready <= 1'b0;
      write_pointer <= '0;
      write_slot <= '0;
      read_pointer <= '0;
      head_single <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      shot_in_ready <= ready_next;
      write_pointer <= write_pointer_next;
      write_slot <= write_slot_next;
      read_pointer <= read_pointer + {2'b00, head_take};
      head_single <= single_next;
    end
  end

  // Head of the buffer
  // The router's coordinate logic starts from a flop, never from the 8:1
  // entry mux. newest_record holds the last accepted record and is the head
  // whenever the buffer holds one record (head_single), which covers an issue
  // at the edge after acceptance. head_copy holds the head whenever the
  // buffer holds more, because that head was written at least one edge
  // before it is loaded.
  logic newest_clk;

  cec_clock_gate u_newest_gate (
    .clk       (clk),
    .enable    ((shot_in_valid & shot_in_ready) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_record <= '0;
    end else begin
      newest_record <= shot_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_copy <= '0;
    end else if (head_take) begin
      head_copy <= entry[read_pointer + 3'd1];
    end else begin
      head_copy <= entry[read_pointer];
    end
  end

  assign head_valid = occupancy != 4'd0;
  assign empty = occupancy == 4'd0;

  // Tick counter
  // The count stays at zero until the first cycle with shot_in_ready high,
  // and runs from the edge that ends that cycle.
  logic        tick_running;
  logic [15:0] prescale_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_running <= 1'b0;
      prescale_count <= '0;
      tick <= '0;
    end else if (tick_running | shot_in_ready) begin
      tick_running <= 1'b1;
      if (prescale_count >= tick_prescale) begin
        prescale_count <= '0;
        tick <= tick + 12'd1;
      end else begin
        prescale_count <= prescale_count + 16'd1;
      end
    end
  end

  // Check the router's take and the head copies
  assert property (@(posedge clk) disable iff (!rst_n) !head_take || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head_single == (occupancy == 4'd1));
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid || (head_single ? newest_record : head_copy) == entry[read_pointer]);

endmodule
