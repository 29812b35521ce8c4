// Charging-effect correction engine

module cec_engine #(
  parameter int LANES = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  input  logic        shot_in_valid,
  output logic        shot_in_ready,
  input  logic [63:0] shot_in_data,
  output logic        shot_out_valid,
  input  logic        shot_out_ready,
  output logic [63:0] shot_out_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [9:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [9:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic axi_handshake_rst_n;
  logic both_rst_n;

  assign both_rst_n = core_rst_n & axi_aresetn;

  cec_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  cec_reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n_sync)
  );

  cec_reset_sync u_axi_handshake_reset (
    .clk       (axi_aclk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_handshake_rst_n)
  );

  // Register access
  logic        link_up;
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  axi_lite_slave u_axi (
    .clk                (axi_aclk),
    .rst_n              (axi_rst_n_sync),
    .handshake_rst_n    (axi_handshake_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .link_up            (link_up),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error)
  );

  logic [19:0]    origin_x;
  logic [19:0]    origin_y;
  logic [3:0]     grid_shift;
  logic [15:0]    tick_prescale;
  logic [5:0]     expiry_index;
  logic [9*12-1:0] kernel_x;
  logic [9*12-1:0] kernel_y;
  logic [1:0]     table_write_enable;
  logic [5:0]     table_write_index;
  logic [15:0]    table_write_data;
  logic [5:0]     table_read_index;
  logic [15:0]    table_read_data;
  logic           hold_request;
  logic           drained;
  logic           clear_start;
  logic           clear_busy;
  logic           engine_idle;
  logic [11:0]    tick;

  cec_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .link_up            (link_up),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .grid_shift         (grid_shift),
    .tick_prescale      (tick_prescale),
    .expiry_index       (expiry_index),
    .kernel_x           (kernel_x),
    .kernel_y           (kernel_y),
    .table_write_enable (table_write_enable),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .table_read_index   (table_read_index),
    .table_read_data    (table_read_data),
    .hold_request       (hold_request),
    .drained            (drained),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .engine_idle        (engine_idle),
    .tick               (tick)
  );

  // Intake
  logic        intake_enable;
  logic        head_valid;
  logic        head_single;
  logic [63:0] newest_record;
  logic [63:0] head_copy;
  logic        head_take;
  logic        intake_empty;

  shot_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .intake_enable (intake_enable),
    .shot_in_valid (shot_in_valid),
    .shot_in_data  (shot_in_data),
    .head_take     (head_take),
    .tick_prescale (tick_prescale),
    .shot_in_ready (shot_in_ready),
    .head_valid    (head_valid),
    .head_single   (head_single),
    .newest_record (newest_record),
    .head_copy     (head_copy),
    .tick          (tick),
    .empty         (intake_empty)
  );

  // Router
  logic           read_request;
  logic [9*9-1:0] read_word;
  logic [8:0]     read_half;
  logic [8:0]     read_inside;
  logic [8:0]     read_forward;
  logic [8:0]     read_substitute;
  logic [4:1]     stage_valid;
  logic [5:0]     read_epoch;
  logic [5:0]     substitute_index;
  logic [5:0]     forward_index;
  logic [15:0]    forward_lookup;
  logic [15:0]    forward_factor;
  logic [19:0]    shot_charge;
  logic [8:0]     write_request;
  logic [8:0]     request_word;
  logic           request_half;
  logic [11:0]    write_stamp;
  logic           clear_active;
  logic [8:0]     clear_word;
  logic           output_handshake;
  logic           rotate_valid;
  logic [1:0]     column_phase;
  logic [1:0]     row_phase;
  logic [63:0]    rotate_record;
  logic           rotate_inside;

  grid_router #(
    .LANES (LANES)
  ) u_router (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_single      (head_single),
    .newest_record    (newest_record),
    .head_copy        (head_copy),
    .tick             (tick),
    .intake_empty     (intake_empty),
    .head_take        (head_take),
    .intake_enable    (intake_enable),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .grid_shift       (grid_shift),
    .hold_request     (hold_request),
    .clear_start      (clear_start),
    .drained          (drained),
    .clear_busy       (clear_busy),
    .engine_idle      (engine_idle),
    .output_handshake (output_handshake),
    .read_request     (read_request),
    .read_word        (read_word),
    .read_half        (read_half),
    .read_inside      (read_inside),
    .read_forward     (read_forward),
    .read_substitute  (read_substitute),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_index    (forward_index),
    .forward_lookup   (forward_lookup),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .rotate_valid     (rotate_valid),
    .column_phase     (column_phase),
    .row_phase        (row_phase),
    .rotate_record    (rotate_record),
    .rotate_inside    (rotate_inside)
  );

  // Decay table
  logic [9*6-1:0]  bank_index;
  logic [9*16-1:0] bank_factor;

  decay_table u_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .write_enable   (table_write_enable),
    .write_index    (table_write_index),
    .write_data     (table_write_data),
    .bank_index     (bank_index),
    .bank_factor    (bank_factor),
    .forward_index  (forward_index),
    .forward_factor (forward_lookup),
    .read_index     (table_read_index),
    .read_data      (table_read_data)
  );

  // Charge banks
  logic [9*20-1:0] bank_charge;

  charge_bank u_bank_0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[8:0]),
    .read_half        (read_half[0]),
    .read_inside      (read_inside[0]),
    .read_forward     (read_forward[0]),
    .read_substitute  (read_substitute[0]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[0]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[5:0]),
    .table_factor     (bank_factor[15:0]),
    .decayed_charge   (bank_charge[19:0])
  );

  charge_bank u_bank_1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[17:9]),
    .read_half        (read_half[1]),
    .read_inside      (read_inside[1]),
    .read_forward     (read_forward[1]),
    .read_substitute  (read_substitute[1]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[1]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[11:6]),
    .table_factor     (bank_factor[31:16]),
    .decayed_charge   (bank_charge[39:20])
  );

  charge_bank u_bank_2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[26:18]),
    .read_half        (read_half[2]),
    .read_inside      (read_inside[2]),
    .read_forward     (read_forward[2]),
    .read_substitute  (read_substitute[2]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[2]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[17:12]),
    .table_factor     (bank_factor[47:32]),
    .decayed_charge   (bank_charge[59:40])
  );

  charge_bank u_bank_3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[35:27]),
    .read_half        (read_half[3]),
    .read_inside      (read_inside[3]),
    .read_forward     (read_forward[3]),
    .read_substitute  (read_substitute[3]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[3]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[23:18]),
    .table_factor     (bank_factor[63:48]),
    .decayed_charge   (bank_charge[79:60])
  );

  charge_bank u_bank_4 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[44:36]),
    .read_half        (read_half[4]),
    .read_inside      (read_inside[4]),
    .read_forward     (read_forward[4]),
    .read_substitute  (read_substitute[4]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[4]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[29:24]),
    .table_factor     (bank_factor[79:64]),
    .decayed_charge   (bank_charge[99:80])
  );

  charge_bank u_bank_5 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[53:45]),
    .read_half        (read_half[5]),
    .read_inside      (read_inside[5]),
    .read_forward     (read_forward[5]),
    .read_substitute  (read_substitute[5]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[5]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[35:30]),
    .table_factor     (bank_factor[95:80]),
    .decayed_charge   (bank_charge[119:100])
  );

  charge_bank u_bank_6 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[62:54]),
    .read_half        (read_half[6]),
    .read_inside      (read_inside[6]),
    .read_forward     (read_forward[6]),
    .read_substitute  (read_substitute[6]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[6]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[41:36]),
    .table_factor     (bank_factor[111:96]),
    .decayed_charge   (bank_charge[139:120])
  );

  charge_bank u_bank_7 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[71:63]),
    .read_half        (read_half[7]),
    .read_inside      (read_inside[7]),
    .read_forward     (read_forward[7]),
    .read_substitute  (read_substitute[7]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[7]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[47:42]),
    .table_factor     (bank_factor[127:112]),
    .decayed_charge   (bank_charge[159:140])
  );

  charge_bank u_bank_8 (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_word        (read_word[80:72]),
    .read_half        (read_half[8]),
    .read_inside      (read_inside[8]),
    .read_forward     (read_forward[8]),
    .read_substitute  (read_substitute[8]),
    .stage_valid      (stage_valid),
    .read_epoch       (read_epoch),
    .substitute_index (substitute_index),
    .forward_factor   (forward_factor),
    .shot_charge      (shot_charge),
    .write_request    (write_request[8]),
    .request_word     (request_word),
    .request_half     (request_half),
    .write_stamp      (write_stamp),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .tick             (tick),
    .expiry_index     (expiry_index),
    .table_index      (bank_index[53:48]),
    .table_factor     (bank_factor[143:128]),
    .decayed_charge   (bank_charge[179:160])
  );

  // Rotation, prediction and correction
  logic            neighbor_valid;
  logic [9*20-1:0] neighbor_charge;
  logic [63:0]     neighbor_record;
  logic            neighbor_inside;
  logic            offset_valid;
  logic [24:0]     scaled_x;
  logic [24:0]     scaled_y;
  logic [63:0]     offset_record;
  logic            offset_inside;
  logic            output_empty;

  neighborhood_rotator u_rotator (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .in_valid        (rotate_valid),
    .bank_charge     (bank_charge),
    .column_phase    (column_phase),
    .row_phase       (row_phase),
    .in_record       (rotate_record),
    .in_inside       (rotate_inside),
    .out_valid       (neighbor_valid),
    .neighbor_charge (neighbor_charge),
    .out_record      (neighbor_record),
    .out_inside      (neighbor_inside)
  );

  offset_predictor #(
    .LANES (LANES)
  ) u_predictor (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .in_valid        (neighbor_valid),
    .neighbor_charge (neighbor_charge),
    .in_record       (neighbor_record),
    .in_inside       (neighbor_inside),
    .kernel_x        (kernel_x),
    .kernel_y        (kernel_y),
    .out_valid       (offset_valid),
    .scaled_x        (scaled_x),
    .scaled_y        (scaled_y),
    .out_record      (offset_record),
    .out_inside      (offset_inside)
  );

  shot_corrector u_corrector (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .in_valid         (offset_valid),
    .in_record        (offset_record),
    .in_inside        (offset_inside),
    .scaled_x         (scaled_x),
    .scaled_y         (scaled_y),
    .shot_out_ready   (shot_out_ready),
    .shot_out_valid   (shot_out_valid),
    .shot_out_data    (shot_out_data),
    .output_handshake (output_handshake),
    .empty            (output_empty)
  );

  // Engine invariants
  always_ff @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      assert (!(engine_idle && !output_empty));
    end
  end

endmodule
