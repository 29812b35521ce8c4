// Correction engine testbench

`timescale 1ns/1ps

module cec_engine_tb;

  import cec_model_pkg::*;

  // Ports
  logic core_clk;
  logic axi_aclk;
  logic core_rst_n;
  logic axi_aresetn;
  logic shot_in_valid;
  wire shot_in_ready;
  logic [63:0] shot_in_data;
  wire shot_out_valid;
  logic shot_out_ready;
  wire [63:0] shot_out_data;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [9:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [9:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  cec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .shot_in_data(shot_in_data),
    .shot_out_valid(shot_out_valid),
    .shot_out_ready(shot_out_ready),
    .shot_out_data(shot_out_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int INTERVAL = 2;
  localparam int OUTPUT_DELAY = 11;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  longint watchdog_cycles;
  int errors;
  bit finished;

  // Clocks
  // Both clocks change in one time step, so axi_aclk rises with every second core_clk rising edge.
  // Outputs are sampled three quarters into each core cycle, after the stimulus has settled at the falling edge.
  event sample_point;
  longint cyc;

  initial begin
    core_clk = 0;
    axi_aclk = 0;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("core_clk period %0.3f ns, axi_aclk period %0.3f ns", period_ns, 2 * period_ns);
    #(period_ns / 4.0);
    forever begin
      #(period_ns / 4.0);
      core_clk = 1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 4.0);
      ->sample_point;
    end
  end

  // Reporting
  function automatic void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (finished) return;
    $display("[%0d] ERROR %s", cyc, text);
    if (errors >= 12 && !finished) begin
      finished = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Shot bookkeeping
  typedef struct {
    bit [63:0] record;
    longint accept;
    longint issue;
    bit issue_known;
    bit predicted;
    longint handover;
    bit handed;
    bit flushed;
    longint flush_cycle;
    bit [63:0] seen;
    int epoch;
    int centre_bank;
  } shot_t;

  shot_t shots[$];
  int next_issue;
  int next_enter;
  int next_handover;
  int next_model;
  int issue_ring[32];
  int busy_run[9];
  longint last_issue_cycle;
  int busy_holds;
  bit last_accept;
  bit last_handover;

  // Tick epochs, one for each core reset
  typedef struct {
    longint start;
    longint prescale;
    bit frozen;
    longint freeze_cycle;
    longint freeze_tick;
  } epoch_t;

  epoch_t epochs[$];
  bit epoch_live;
  bit core_in_reset;
  longint core_release_cycle;
  int core_resets;

  // Issue knowledge
  bit exact_mode;
  int lost_holds;
  int clear_holds;
  longint lost_start;

  // Cycle records for the checks made after the run
  bit record_ready[$];
  bit record_valid[$];
  bit record_out_ready[$];
  bit record_check[$];
  int unchecked_cycles;

  // Register events in shot order
  typedef struct {
    bit is_reset;
    bit [9:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int low;
    int high;
    bit closed;
    bit cut;
    bit droppable;
    bit landed_known;
    bit landed;
  } reg_event_t;

  reg_event_t reg_events[$];
  int event_head;
  int windows_resolved;

  cec_model model;
  cec_model registers;

  // Tick of a cycle
  function automatic longint tick_at(int epoch, longint cycle);
    if (epochs[epoch].frozen && cycle >= epochs[epoch].freeze_cycle) return epochs[epoch].freeze_tick;
    if (cycle < epochs[epoch].start) return 0;
    return (cycle - epochs[epoch].start) / (epochs[epoch].prescale + 1);
  endfunction

  function automatic longint shot_stamp(int k);
    return tick_at(shots[k].epoch, shots[k].issue);
  endfunction

  function automatic string describe(bit [63:0] record);
    return $sformatf("X %0d Y %0d W %0d H %0d D %0d", record[63:44], record[43:24], record[23:16], record[15:8], record[7:0]);
  endfunction

  // Model stepping
  function automatic void apply_event(cec_model target, reg_event_t item);
    if (item.is_reset) begin
      target.reset_registers();
      target.clear_grid();
    end else if (target.write_register(item.address, item.data, item.strobe)) begin
      target.clear_grid();
    end
  endfunction

  function automatic void check_shot(int k);
    bit [63:0] expected;
    longint stamp = shot_stamp(k);
    expected = model.shot(shots[k].record, stamp);
    if (expected !== shots[k].seen)
      fail($sformatf("shot %0d (accepted %0d, issued %0d, stamp %0d, %s): expected X %0d Y %0d, seen %s",
                     k, shots[k].accept, shots[k].issue, stamp, describe(shots[k].record),
                     expected[63:44], expected[43:24], describe(shots[k].seen)));
  endfunction

  // Find the one boundary at which a write took effect
  function automatic void resolve_window(reg_event_t item);
    int match_count = 0;
    int boundary = -1;
    cec_model winner;
    string misses = "";
    for (int b = item.low; b <= item.high; b++) begin
      cec_model trial = model.copy();
      int first_miss = -1;
      for (int k = item.low; k < item.high; k++) begin
        if (k == b) apply_event(trial, item);
        if (shots[k].flushed) continue;
        if (trial.shot(shots[k].record, shot_stamp(k)) !== shots[k].seen && first_miss < 0) first_miss = k;
      end
      if (b == item.high) apply_event(trial, item);
      if (first_miss < 0) begin
        match_count++;
        boundary = b;
        winner = trial;
      end else begin
        misses = {misses, $sformatf(" %0d:%0d", b, first_miss)};
      end
    end
    if (item.cut && match_count > 0) begin
      model = winner;
      note($sformatf("register 0x%03h = 0x%08h cut off by a core reset, outputs of shots %0d to %0d consistent with it",
                     item.address, item.data, item.low, item.high));
    end else if (match_count == 1) begin
      model = winner;
      windows_resolved++;
      note($sformatf("register 0x%03h = 0x%08h took effect before shot %0d (window %0d to %0d)",
                     item.address, item.data, boundary, item.low, item.high));
    end else begin
      fail($sformatf("register 0x%03h = 0x%08h: %0d boundaries in shots %0d to %0d match the outputs, expected exactly one (boundary:first mismatch%s)",
                     item.address, item.data, match_count, item.low, item.high, misses));
      apply_event(model, item);
      for (int k = item.low; k < item.high; k++)
        if (!shots[k].flushed) void'(model.shot(shots[k].record, shot_stamp(k)));
    end
  endfunction

  function automatic void advance_model();
    forever begin
      if (event_head < reg_events.size() && reg_events[event_head].low <= next_model) begin
        reg_event_t item = reg_events[event_head];
        if (!item.closed) return;
        if (item.droppable && !item.landed_known) return;
        if (item.high > next_handover) return;
        if (item.droppable && !item.landed) begin
          note($sformatf("register 0x%03h = 0x%08h was dropped", item.address, item.data));
        end else if (item.low == item.high) begin
          apply_event(model, item);
        end else begin
          resolve_window(item);
          next_model = item.high;
        end
        event_head++;
        continue;
      end
      if (next_model >= shots.size()) return;
      if (shots[next_model].flushed) begin
        next_model++;
        continue;
      end
      if (!shots[next_model].handed) return;
      check_shot(next_model);
      next_model++;
    end
  endfunction

  // Issue rule
  function automatic bit issue_allowed(longint c);
    int in_flight;
    if (next_issue >= shots.size()) return 0;
    if (shots[next_issue].accept > c - 1) return 0;
    if (last_issue_cycle > c - INTERVAL) return 0;
    if (issue_ring[(c - 5) % 32] >= 0) return 0;
    in_flight = next_issue - next_handover;
    if (in_flight >= 8) return 0;
    foreach (busy_run[b])
      if (busy_run[b] >= 30) begin
        busy_holds++;
        return 0;
      end
    return 1;
  endfunction

  function automatic int centre_bank_of(bit [63:0] record);
    int column;
    int row;
    registers.centre_cell(record, column, row);
    if (column < 0) return -1;
    return cell_bank(column, row);
  endfunction

  function automatic void update_busy(longint c);
    int read_shot = issue_ring[(c - 1) % 32];
    int write_shot = issue_ring[(c - 6) % 32];
    foreach (busy_run[b]) begin
      bit busy = read_shot >= 0;
      if (write_shot >= 0 && shots[write_shot].centre_bank == b) busy = 1;
      busy_run[b] = busy ? busy_run[b] + 1 : 0;
    end
  endfunction

  function automatic void clear_issue_state();
    foreach (issue_ring[i]) issue_ring[i] = -1;
    foreach (busy_run[b]) busy_run[b] = 0;
  endfunction

  function automatic void go_lost();
    if (exact_mode) begin
      exact_mode = 0;
      lost_start = cyc;
    end
  endfunction

  // Core reset seen at the sample point
  function automatic void core_reset_begins(longint c);
    for (int k = next_handover; k < shots.size(); k++) begin
      shots[k].flushed = 1;
      shots[k].flush_cycle = c;
    end
    for (int e = event_head; e < reg_events.size(); e++) begin
      if (!reg_events[e].closed) begin
        reg_events[e].high = next_handover;
        reg_events[e].closed = 1;
        reg_events[e].cut = 1;
      end
    end
    reg_events.push_back('{is_reset: 1, low: shots.size(), high: shots.size(), closed: 1, default: 0});
    if (!exact_mode) begin
      for (longint x = lost_start; x < c; x++) begin
        if (record_check[x]) unchecked_cycles++;
        record_check[x] = 0;
      end
    end
    registers.reset_registers();
    exact_mode = 1;
    lost_holds = 0;
    clear_holds = 0;
    epoch_live = 0;
    next_issue = shots.size();
    next_enter = shots.size();
    next_handover = shots.size();
    last_issue_cycle = -1000;
    clear_issue_state();
    core_resets++;
    advance_model();
  endfunction

  // Per-cycle checker, at the end of every core cycle
  always @(sample_point) begin
    longint c;
    logic in_ready;
    logic out_valid;
    logic [63:0] out_data;
    bit in_valid;
    bit [63:0] in_data;
    bit out_ready;
    bit accept;
    bit handover;
    bit issue;
    bit checkable;
    c = cyc;
    in_ready = shot_in_ready;
    out_valid = shot_out_valid;
    out_data = shot_out_data;
    in_valid = shot_in_valid;
    in_data = shot_in_data;
    out_ready = shot_out_ready;
    accept = 0;
    handover = 0;
    issue = 0;
    checkable = 0;

    if (c > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_begins(c);
      end
      if (in_ready !== 1'b0) fail("shot_in_ready is not low during a core reset");
      if (out_valid !== 1'b0) fail("shot_out_valid is not low during a core reset");
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_cycle = c;
      end
      if (!epoch_live) begin
        if (out_valid !== 1'b0) fail("shot_out_valid high before the first shot after a reset");
        if (in_ready === 1'b1) begin
          if (c - core_release_cycle < 512)
            fail($sformatf("shot_in_ready rose %0d cycles after the core reset ended, before a 512-cycle grid clear", c - core_release_cycle));
          epoch_live = 1;
          epochs.push_back('{start: c, prescale: registers.tick_prescale, default: 0});
          note($sformatf("shot_in_ready high %0d cycles after the core reset ended, tick prescaler %0d", c - core_release_cycle, registers.tick_prescale));
        end else if (in_ready !== 1'b0) begin
          fail("shot_in_ready unknown after reset");
        end else if (c - core_release_cycle > 2000) begin
          fail("shot_in_ready still low 2000 cycles after the core reset ended");
          finished = 1;
          $display("BENCH FAIL");
          $finish;
        end
      end
    end

    if (epoch_live && core_rst_n) begin

      // Return to cycle-exact checking once drained
      if (!exact_mode && lost_holds == 0 && clear_holds == 0 && next_handover == shots.size()) begin
        exact_mode = 1;
        next_issue = shots.size();
        next_enter = shots.size();
        clear_issue_state();
        last_issue_cycle = (shots.size() > 0 && shots[$].epoch == epochs.size() - 1) ? shots[$].issue : -1000;
      end

      if (^{in_ready, out_valid} === 1'bx) fail("shot_in_ready or shot_out_valid unknown");
      if (out_valid && ^out_data === 1'bx) fail("shot_out_data unknown while valid");

      // Expected port levels in this cycle
      if (exact_mode) begin
        bit expect_ready;
        bit expect_valid;
        while (next_enter < next_issue && shots[next_enter].issue + 10 <= c - 1) next_enter++;
        expect_ready = (shots.size() - next_issue) < 8;
        expect_valid = (next_enter - next_handover) > 0;
        if (in_ready !== expect_ready)
          fail($sformatf("shot_in_ready %b, expected %b (%0d shots waiting)", in_ready, expect_ready, shots.size() - next_issue));
        if (out_valid !== expect_valid)
          fail($sformatf("shot_out_valid %b, expected %b (shot %0d issued at %0d)", out_valid, expect_valid,
                         next_handover, next_handover < next_issue ? shots[next_handover].issue : -1));
      end else begin
        checkable = 1;
        if (out_ready !== 1'b1) fail("testbench: shot_out_ready low while issue edges are inferred");
      end

      accept = in_valid && in_ready;
      handover = out_valid && out_ready;
      if (exact_mode) issue = issue_allowed(c);

      // Hand over
      if (handover) begin
        if (next_handover >= shots.size()) begin
          fail($sformatf("record handed over with no shot outstanding: %s", describe(out_data)));
        end else begin
          int k;
          k = next_handover;
          if (!shots[k].issue_known) begin
            shots[k].issue = c - OUTPUT_DELAY;
            shots[k].issue_known = 1;
          end else if (c < shots[k].issue + OUTPUT_DELAY) begin
            fail($sformatf("shot %0d handed over at %0d, issued at %0d", k, c, shots[k].issue));
          end
          shots[k].handover = c;
          shots[k].handed = 1;
          shots[k].seen = out_data;
          next_handover++;
        end
      end

      // Accept
      if (accept) begin
        shot_t item;
        item.record = in_data;
        item.accept = c;
        item.issue = -1;
        item.handover = -1;
        item.epoch = epochs.size() - 1;
        item.centre_bank = -1;
        shots.push_back(item);
      end

      // Issue
      issue_ring[c % 32] = -1;
      if (issue) begin
        int k;
        k = next_issue;
        shots[k].issue = c;
        shots[k].issue_known = 1;
        shots[k].predicted = 1;
        shots[k].centre_bank = centre_bank_of(shots[k].record);
        issue_ring[c % 32] = k;
        last_issue_cycle = c;
        next_issue++;
      end
      if (exact_mode) update_busy(c);

      if (handover) advance_model();
    end

    last_accept = accept;
    last_handover = handover;
    record_ready.push_back(in_ready);
    record_valid.push_back(out_valid);
    record_out_ready.push_back(out_ready);
    record_check.push_back(checkable);
    cyc = c + 1;
  end

  // Checks of inferred issue edges and port levels over the whole run
  function automatic void check_after_run();
    longint cycles = record_ready.size();
    int accepts[];
    int issues[];
    int enters[];
    int handovers[];
    longint waiting = 0;
    longint buffered = 0;
    int checked = 0;
    accepts = new[cycles + 32];
    issues = new[cycles + 32];
    enters = new[cycles + 32];
    handovers = new[cycles + 32];
    foreach (shots[k]) begin
      longint issue_cycle = shots[k].issue;
      longint enter_cycle = shots[k].issue + 10;
      longint hand_cycle = shots[k].handover;
      if (shots[k].flushed) begin
        if (!shots[k].issue_known || issue_cycle > shots[k].flush_cycle) issue_cycle = shots[k].flush_cycle;
        if (enter_cycle > shots[k].flush_cycle || !shots[k].issue_known) enter_cycle = shots[k].flush_cycle;
        hand_cycle = shots[k].flush_cycle;
      end else if (!shots[k].handed) begin
        fail($sformatf("shot %0d (%s) accepted at %0d was never handed over", k, describe(shots[k].record), shots[k].accept));
        continue;
      end
      accepts[shots[k].accept]++;
      issues[issue_cycle]++;
      enters[enter_cycle]++;
      handovers[hand_cycle]++;
      if (!shots[k].flushed && !shots[k].predicted) begin
        int in_flight = 0;
        if (issue_cycle < shots[k].accept + 1) fail($sformatf("shot %0d issued at %0d, accepted at %0d", k, issue_cycle, shots[k].accept));
        for (int j = k - 1; j >= 0 && j >= k - 12; j--) begin
          if (shots[j].flushed || shots[j].epoch != shots[k].epoch) break;
          if (issue_cycle - shots[j].issue < INTERVAL) fail($sformatf("shots %0d and %0d issued at %0d and %0d", j, k, shots[j].issue, issue_cycle));
          if (issue_cycle - shots[j].issue == 5) fail($sformatf("shot %0d issued at %0d, five cycles after shot %0d", k, issue_cycle, j));
          if (shots[j].issue < issue_cycle && shots[j].handover >= issue_cycle) in_flight++;
        end
        if (in_flight >= 8) fail($sformatf("shot %0d issued at %0d with %0d shots in flight", k, issue_cycle, in_flight));
      end
    end
    for (longint c = 0; c < cycles; c++) begin
      if (c > 0) begin
        waiting += accepts[c - 1] - issues[c - 1];
        buffered += enters[c - 1] - handovers[c - 1];
      end
      if (record_check[c]) begin
        checked++;
        if (record_ready[c] != (waiting < 8))
          fail($sformatf("cycle %0d: shot_in_ready %b with %0d shots waiting", c, record_ready[c], waiting));
        if (record_valid[c] != (buffered > 0))
          fail($sformatf("cycle %0d: shot_out_valid %b with %0d records buffered", c, record_valid[c], buffered));
      end
    end
    note($sformatf("port levels of %0d cycles with inferred issue edges checked, %0d cut off by a core reset left unchecked", checked, unchecked_cycles));
  endfunction

  // Shot source
  longint offer_timeout;

  task automatic offer(input bit [63:0] record);
    longint start = cyc;
    shot_in_data = record;
    shot_in_valid = 1;
    forever begin
      @(negedge core_clk);
      if (last_accept) break;
      if (cyc - start > offer_timeout) begin
        fail($sformatf("shot %s offered for %0d cycles and never accepted", describe(record), offer_timeout));
        start = cyc;
      end
    end
    shot_in_valid = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint cycle);
    while (cyc < cycle) @(negedge core_clk);
  endtask

  // Wait until every accepted shot has been handed over and the model has caught up
  task automatic drain();
    longint start = cyc;
    while (!(next_handover == shots.size() && exact_mode && !shot_in_valid && event_head == reg_events.size() && epoch_live)) begin
      @(negedge core_clk);
      if (cyc - start > 20000) begin
        fail($sformatf("engine not drained after 20000 cycles: %0d shots accepted, %0d handed over", shots.size(), next_handover));
        finished = 1;
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  bit background_done;

  // Output ready source
  int ready_mode;
  int ready_percent;

  always @(negedge core_clk) begin
    case (ready_mode)
      0: shot_out_ready = 1;
      1: shot_out_ready = 0;
      default: shot_out_ready = $urandom_range(99) < ready_percent;
    endcase
  end

  // AXI4-Lite master
  int axi_bready_percent;
  int axi_timeout;
  longint aw_handshakes;
  longint ar_handshakes;
  longint last_aw_cycle;
  longint last_ar_cycle;
  longint last_response_cycle;
  bit axi_reset_seen;

  task automatic axi_edge();
    @(negedge core_clk);
    while (axi_aclk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic axi_align();
    if (!(core_clk === 1'b0 && axi_aclk === 1'b1)) axi_edge();
  endtask

  function automatic bit master_ready();
    return $urandom_range(99) < axi_bready_percent;
  endfunction

  task automatic axi_write_now(input bit [9:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit answered, output bit valid_before_reset);
    bit address_done = 0;
    bit data_done = 0;
    bit pauses = address_pauses(address) || !address_listed(address);
    bit idle;
    bit during_clear = 0;
    int item = -1;
    int resets = core_resets;
    longint start;
    longint handshake_cycle = -1;
    longint response_cycle = -1;
    int shots_at_response = -1;
    answered = 0;
    response = 2'bxx;
    valid_before_reset = 0;
    axi_align();
    axi_reset_seen = 0;

    // Pausing writes make the issue edges uncertain until they are answered, a grid clear until it ends
    if (pauses) begin
      go_lost();
      lost_holds++;
    end
    if (address[9:2] == 0 && strobe[0] && data[0]) clear_holds++;
    idle = next_handover == shots.size();
    if (address_listed(address) && address_pauses(address)) begin
      item = reg_events.size();
      reg_events.push_back('{address: address, data: data, strobe: strobe, low: idle ? shots.size() : next_handover,
                             high: -1, default: 0});
    end

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    start = cyc;
    while (!(address_done && data_done)) begin
      axi_edge();
      if (axi_reset_seen) break;
      if (edge_address) begin
        address_done = 1;
        s_axi_awvalid = 0;
        handshake_cycle = edge_cycle;
        during_clear = !epoch_live;
        aw_handshakes++;
        last_aw_cycle = edge_cycle;
      end
      if (edge_data) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end
      if (cyc - start > axi_timeout) begin
        fail($sformatf("AXI write to 0x%03h not accepted in %0d cycles", address, axi_timeout));
        break;
      end
    end

    // Response
    if (address_done && data_done && !axi_reset_seen) begin
      start = cyc;
      s_axi_bready = master_ready();
      forever begin
        axi_edge();
        if (axi_reset_seen) break;
        if (edge_bvalid && shots_at_response < 0) begin
          shots_at_response = shots.size();
          response_cycle = edge_cycle;
          last_response_cycle = edge_cycle;
          if (resets == core_resets && edge_core_live) valid_before_reset = 1;
        end
        if (edge_response) begin
          response = edge_bresp;
          answered = 1;
          break;
        end
        s_axi_bready = master_ready();
        if (cyc - start > axi_timeout) begin
          fail($sformatf("AXI write to 0x%03h not answered in %0d cycles", address, axi_timeout));
          break;
        end
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;

    // Bookkeeping
    if (resets != core_resets) begin
      if (answered && !valid_before_reset && response != RESP_SLVERR)
        fail($sformatf("AXI write to 0x%03h cut off by a core reset answered %0d, expected SLVERR", address, response));
      if (answered && valid_before_reset && response != RESP_OKAY && address_listed(address))
        fail($sformatf("AXI write to 0x%03h answered %0d before a core reset, expected OKAY", address, response));
      return;
    end
    if (axi_reset_seen) begin
      if (item >= 0) begin
        reg_events[item].high = shots.size();
        reg_events[item].closed = 1;
        reg_events[item].droppable = 1;
      end
      if (pauses) lost_holds--;
      return;
    end
    if (answered && response == RESP_OKAY) void'(registers.write_register(address, data, strobe));
    if (item >= 0) begin
      // A write made while idle lands before later shots when none was accepted before its response, or when it
      // was accepted during the post-reset clear, which holds every shot back until the write has landed
      bit fixed = idle;
      for (int k = reg_events[item].low; k < shots.size(); k++)
        if (shots[k].accept < response_cycle && !(during_clear && shots[k].accept > handshake_cycle + 32)) fixed = 0;
      reg_events[item].high = fixed ? reg_events[item].low : (shots_at_response < 0 ? shots.size() : shots_at_response);
      reg_events[item].closed = 1;
      if (!answered || response != RESP_OKAY) begin
        reg_events[item].droppable = 1;
        reg_events[item].landed_known = 1;
        reg_events[item].landed = 0;
      end
    end
    if (pauses) lost_holds--;
    advance_model();
  endtask

  task automatic axi_read_now(input bit [9:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit answered, output bit valid_before_reset, output longint accept_cycle,
                          output longint answer_cycle);
    bit address_done = 0;
    int resets = core_resets;
    longint start;
    answered = 0;
    data = 0;
    response = 2'bxx;
    valid_before_reset = 0;
    accept_cycle = -1;
    answer_cycle = -1;
    axi_align();
    axi_reset_seen = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    start = cyc;
    while (!address_done) begin
      axi_edge();
      if (axi_reset_seen) break;
      if (edge_read_address) begin
        address_done = 1;
        s_axi_arvalid = 0;
        accept_cycle = edge_cycle;
        ar_handshakes++;
        last_ar_cycle = edge_cycle;
      end
      if (cyc - start > axi_timeout) begin
        fail($sformatf("AXI read of 0x%03h not accepted in %0d cycles", address, axi_timeout));
        break;
      end
    end
    if (address_done && !axi_reset_seen) begin
      start = cyc;
      s_axi_rready = master_ready();
      forever begin
        axi_edge();
        if (axi_reset_seen) break;
        if (edge_rvalid && resets == core_resets && edge_core_live) valid_before_reset = 1;
        if (edge_read_data) begin
          data = edge_rdata;
          response = edge_rresp;
          answer_cycle = edge_cycle;
          answered = 1;
          break;
        end
        s_axi_rready = master_ready();
        if (cyc - start > axi_timeout) begin
          fail($sformatf("AXI read of 0x%03h not answered in %0d cycles", address, axi_timeout));
          break;
        end
      end
    end
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (resets != core_resets && answered) begin
      if (!valid_before_reset && (response != RESP_SLVERR || data != 0))
        fail($sformatf("AXI read of 0x%03h cut off by a core reset answered %0d with 0x%08h, expected SLVERR and zero", address, response, data));
    end
  endtask

  // One process drives each direction, so that the tests only post requests and wait
  // The simulator copies a task into every process that calls it, so one agent keeps the bench small.
  typedef struct {
    bit [9:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int writes_posted;
  int writes_done;
  int reads_posted;
  int reads_done;
  event write_posted;
  event write_finished;
  event read_posted;
  event read_finished;
  bit [1:0] write_result_response;
  bit write_result_answered;
  bit write_result_early;
  bit [31:0] read_result_data;
  bit [1:0] read_result_response;
  bit read_result_answered;
  bit read_result_early;
  longint read_result_accept;
  longint read_result_answer;

  initial begin
    axi_request_t request;
    forever begin
      while (write_requests.size() == 0) @(write_posted);
      request = write_requests.pop_front();
      axi_write_now(request.address, request.data, request.strobe, write_result_response, write_result_answered, write_result_early);
      writes_done++;
      ->write_finished;
    end
  end

  initial begin
    axi_request_t request;
    forever begin
      while (read_requests.size() == 0) @(read_posted);
      request = read_requests.pop_front();
      axi_read_now(request.address, read_result_data, read_result_response, read_result_answered, read_result_early,
                   read_result_accept, read_result_answer);
      reads_done++;
      ->read_finished;
    end
  end

  task automatic axi_write(input bit [9:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit answered, output bit valid_before_reset);
    int ticket = writes_posted;
    writes_posted++;
    write_requests.push_back('{address, data, strobe});
    ->write_posted;
    while (writes_done <= ticket) @(write_finished);
    response = write_result_response;
    answered = write_result_answered;
    valid_before_reset = write_result_early;
  endtask

  task automatic axi_read(input bit [9:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit answered, output bit valid_before_reset, output longint accept_cycle,
                          output longint answer_cycle);
    int ticket = reads_posted;
    reads_posted++;
    read_requests.push_back('{address, 0, 0});
    ->read_posted;
    while (reads_done <= ticket) @(read_finished);
    data = read_result_data;
    response = read_result_response;
    answered = read_result_answered;
    valid_before_reset = read_result_early;
    accept_cycle = read_result_accept;
    answer_cycle = read_result_answer;
  endtask

  // Register access with checks
  task automatic write_reg(input bit [9:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit answered;
    bit early;
    int expected = address_listed(address) ? RESP_OKAY : RESP_SLVERR;
    axi_write(address, data, strobe, response, answered, early);
    if (answered && response != expected)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  function automatic bit [31:0] expected_read(bit [9:0] address);
    return registers.read_register(address);
  endfunction

  task automatic read_reg(input bit [9:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit answered;
    bit early;
    longint accept_cycle;
    longint answer_cycle;
    axi_read(address, data, response, answered, early, accept_cycle, answer_cycle);
    if (!answered) fail($sformatf("read of 0x%03h not answered", address));
    if (response != (address_listed(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic check_reg(input bit [9:0] address);
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    bit early;
    longint accept_cycle;
    longint answer_cycle;
    axi_read(address, data, response, answered, early, accept_cycle, answer_cycle);
    if (!answered) begin
      fail($sformatf("read of 0x%03h not answered", address));
    end else if (!address_listed(address)) begin
      if (response != RESP_SLVERR || data !== 0)
        fail($sformatf("read of unlisted 0x%03h answered %0d with 0x%08h, expected SLVERR and zero", address, response, data));
    end else if (address[9:2] == ADDR_TICK[9:2]) begin
      longint low = tick_at(epochs.size() - 1, accept_cycle) % 4096;
      longint high = tick_at(epochs.size() - 1, answer_cycle) % 4096;
      bit in_range = (low <= high) ? (data >= low && data <= high) : (data >= low || data <= high);
      if (response != RESP_OKAY || !in_range || data > 4095)
        fail($sformatf("TICK read %0d (response %0d), expected %0d to %0d", data, response, low, high));
    end else if (address[9:2] == ADDR_STATUS[9:2]) begin
      if (response != RESP_OKAY) fail($sformatf("STATUS read answered %0d", response));
    end else if (response != RESP_OKAY || data !== expected_read(address)) begin
      fail($sformatf("read of 0x%03h answered %0d with 0x%08h, expected OKAY and 0x%08h", address, response, data, expected_read(address)));
    end
  endtask

  // Poll STATUS until a grid clear has ended
  // The clear starts at most a few cycles before its write response and lasts 512 cycles, so a read accepted
  // 500 cycles after the response may still see it running, and one accepted 540 cycles after must not.
  task automatic wait_clear_done();
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    bit early;
    longint accept_cycle;
    longint answer_cycle;
    longint started = last_response_cycle;
    forever begin
      axi_read(ADDR_STATUS, data, response, answered, early, accept_cycle, answer_cycle);
      if (!answered || response != RESP_OKAY) fail("STATUS read not answered OKAY");
      if (data[0] && accept_cycle > started + 540)
        fail($sformatf("STATUS.CLEAR_BUSY still high %0d cycles after the clear was answered", accept_cycle - started));
      if (!data[0]) begin
        if (accept_cycle < started + 500)
          fail($sformatf("STATUS.CLEAR_BUSY low %0d cycles after the clear was answered", accept_cycle - started));
        break;
      end
      if (accept_cycle > started + 2000) break;
    end
    note($sformatf("grid clear ended, STATUS.CLEAR_BUSY low %0d cycles after the response", accept_cycle - started));
    clear_holds--;
  endtask

  task automatic check_status(input bit [1:0] expected, input bit [1:0] mask = 2'b11);
    bit [31:0] data;
    read_reg(ADDR_STATUS, data);
    if ((data[1:0] & mask) != (expected & mask) || data[31:2] != 0)
      fail($sformatf("STATUS read 0x%08h, expected bits 0x%0h under mask 0x%0h", data, expected, mask));
  endtask

  // AXI4-Lite protocol monitor on the slave's outputs
  int axi_outstanding;
  bit previous_bvalid;
  bit previous_bready;
  bit [1:0] previous_bresp;
  bit previous_rvalid;
  bit previous_rready;
  bit [1:0] previous_rresp;
  bit [31:0] previous_rdata;

  // Transfers at the coming axi_aclk edge, for the master
  bit edge_address;
  bit edge_data;
  bit edge_bvalid;
  bit edge_response;
  bit [1:0] edge_bresp;
  bit edge_read_address;
  bit edge_rvalid;
  bit edge_read_data;
  bit [31:0] edge_rdata;
  bit [1:0] edge_rresp;
  bit edge_core_live;
  longint edge_cycle;

  always @(sample_point) begin
    if (!core_rst_n || !axi_aresetn) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("an AXI4-Lite ready is high while a domain is in reset");
    end
    if (!axi_aresetn) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("an AXI4-Lite response is valid during an AXI reset");
      {edge_address, edge_data, edge_bvalid, edge_response, edge_read_address, edge_rvalid, edge_read_data} = 0;
      axi_outstanding = 0;
      previous_bvalid = 0;
      previous_rvalid = 0;
    end else if (axi_aclk === 1'b0) begin
      bit write_now;
      bit read_now;
      write_now = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      read_now = s_axi_arvalid && s_axi_arready;
      edge_address = s_axi_awvalid && s_axi_awready;
      edge_data = s_axi_wvalid && s_axi_wready;
      edge_bvalid = s_axi_bvalid;
      edge_response = s_axi_bvalid && s_axi_bready;
      edge_bresp = s_axi_bresp;
      edge_read_address = read_now;
      edge_rvalid = s_axi_rvalid;
      edge_read_data = s_axi_rvalid && s_axi_rready;
      edge_rdata = s_axi_rdata;
      edge_rresp = s_axi_rresp;
      edge_core_live = core_rst_n;
      edge_cycle = cyc;
      if (^{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 1'bx)
        fail("an AXI4-Lite output is unknown");
      if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
      if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
        fail("write response dropped or changed before it was taken");
      if (previous_rvalid && !previous_rready && (!s_axi_rvalid || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
        fail("read response dropped or changed before it was taken");
      if (s_axi_bvalid && axi_outstanding != 1) fail("write response with no write outstanding");
      if (s_axi_rvalid && axi_outstanding != 2) fail("read response with no read outstanding");
      if (s_axi_bvalid && s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR) fail($sformatf("write response code %0d", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR) fail($sformatf("read response code %0d", s_axi_rresp));
      if (s_axi_rvalid && s_axi_rresp == RESP_SLVERR && s_axi_rdata !== 0) fail("SLVERR read with non-zero data");
      if (s_axi_bvalid && s_axi_bready) axi_outstanding = 0;
      if (s_axi_rvalid && s_axi_rready) axi_outstanding = 0;
      if (write_now) begin
        if (axi_outstanding != 0) fail("write accepted while a transaction is outstanding");
        axi_outstanding = 1;
      end
      if (read_now) begin
        if (axi_outstanding != 0 || write_now) fail("read accepted while a transaction is outstanding");
        axi_outstanding = 2;
      end
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
    end
  end

  // Resets from the testbench
  task automatic assert_core_reset(int cycles);
    core_rst_n = 0;
    wait_cycles(cycles);
    core_rst_n = 1;
  endtask

  task automatic assert_axi_reset(int cycles);
    axi_aresetn = 0;
    axi_reset_seen = 1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    wait_cycles(cycles);
    axi_aresetn = 1;
  endtask

  // Start-up: both resets, then the tick prescaler while the grid clear runs
  // The tick and its prescale count are held at zero until the clear ends, so a prescaler written and
  // answered before shot_in_ready rises applies from the first tick, and tick(n) = n div (prescale + 1).
  task automatic bring_up(input int prescale, input int expiry = RESET_EXPIRY_INDEX);
    #1;
    core_rst_n = 0;
    axi_aresetn = 0;
    wait_cycles(10);
    core_rst_n = 1;
    axi_aresetn = 1;
    if (prescale != RESET_TICK_PRESCALE) begin
      write_reg(ADDR_TICK_PRESCALE, prescale);
      if (epoch_live) fail("testbench: tick prescaler answered after the grid clear ended");
    end
    if (expiry != RESET_EXPIRY_INDEX) write_reg(ADDR_EXPIRY_INDEX, expiry);
    while (!epoch_live) @(negedge core_clk);
    note($sformatf("engine ready, tick prescaler %0d, expiry index %0d", prescale, expiry));
  endtask

  // Register programming
  task automatic program_table_geometric(input real ratio, input int entries);
    real factor = 32768.0;
    for (int i = 0; i < entries; i++) begin
      write_reg(ADDR_DECAY_TABLE + 10'(4 * i), 32'($rtoi(factor + 0.5)));
      factor = factor * ratio;
    end
  endtask

  task automatic program_kernels(input int kernel_x[9], input int kernel_y[9]);
    for (int k = 0; k < 9; k++) begin
      write_reg(ADDR_KERNEL_X + 10'(4 * k), 32'(kernel_x[k]));
      write_reg(ADDR_KERNEL_Y + 10'(4 * k), 32'(kernel_y[k]));
    end
  endtask

  // Shot records
  function automatic bit [63:0] shot_at(int column, int row, int width, int height, int dose);
    longint step = 64'd1 << registers.grid_shift;
    longint x = registers.origin_x + column * step + $urandom_range(int'(step - 1));
    longint y = registers.origin_y + row * step + $urandom_range(int'(step - 1));
    return make_record(int'(clamp(x, 0, COORD_MAX)), int'(clamp(y, 0, COORD_MAX)), width, height, dose);
  endfunction

  function automatic bit [63:0] random_shot_at(int column, int row);
    return shot_at(column, row, 60 + $urandom_range(195), 60 + $urandom_range(195), 20 + $urandom_range(100));
  endfunction

  // Background stream over a list of cells, one shot every stream_gap cycles
  int hot_columns[$];
  int hot_rows[$];
  bit stream_run;
  bit stream_busy;
  int stream_gap;
  int stream_position;

  task automatic stream_task();
    stream_busy = 1;
    while (stream_run) begin
      int index = stream_position % hot_columns.size();
      offer(random_shot_at(hot_columns[index], hot_rows[index]));
      stream_position++;
      if (stream_gap > 1) wait_cycles(stream_gap - 1);
    end
    stream_busy = 0;
  endtask

  task automatic stream_start(int gap);
    stream_gap = gap;
    stream_run = 1;
    stream_busy = 1;
    fork
      stream_task();
    join_none
    @(negedge core_clk);
  endtask

  task automatic stream_stop();
    stream_run = 0;
    while (stream_busy) @(negedge core_clk);
  endtask

  task automatic hot_block(int column, int row, int columns, int rows);
    hot_columns.delete();
    hot_rows.delete();
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < columns; c++) begin
        hot_columns.push_back(column + c);
        hot_rows.push_back(row + r);
      end
    // Visit the cells in a scattered order so that no centre repeats within a window
    for (int i = hot_columns.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i);
      int column_swap = hot_columns[i];
      int row_swap = hot_rows[i];
      hot_columns[i] = hot_columns[j];
      hot_rows[i] = hot_rows[j];
      hot_columns[j] = column_swap;
      hot_rows[j] = row_swap;
    end
  endtask

  task automatic charge_hot_cells(int passes);
    for (int p = 0; p < passes; p++)
      foreach (hot_columns[i]) begin
        offer(shot_at(hot_columns[i], hot_rows[i], 200 + $urandom_range(55), 200 + $urandom_range(55), 100 + $urandom_range(100)));
        wait_cycles(1);
      end
    drain();
  endtask

  // Write a register while the stream runs, then let the engine drain
  task automatic write_during_traffic(input bit [9:0] address, input bit [31:0] data);
    stream_start(2);
    wait_cycles(40 + $urandom_range(20));
    write_reg(address, data);
    wait_cycles(10 + $urandom_range(20));
    stream_stop();
    drain();
  endtask

  //--------------------------------------------------------------------------
  // workload: sustained raster of a pattern, one shot offered every two cycles

  task automatic run_workload();
    int kernel_x[9] = '{-37, 5, 41, -83, 7, 79, -35, 3, 39};
    int kernel_y[9] = '{-36, -81, -40, 4, 9, 6, 38, 77, 42};
    bit [63:0] plan[$];
    int total = 4000;
    int stripe = 0;
    int streak_bank = -2;
    int streak = 0;
    int first;
    int last;
    longint latency_max = 0;
    real interval;

    bring_up(RESET_TICK_PRESCALE);
    program_table_geometric(0.93, RESET_EXPIRY_INDEX);
    program_kernels(kernel_x, kernel_y);
    write_reg(ADDR_ORIGIN_X, 32'h10000);
    write_reg(ADDR_ORIGIN_Y, 32'h20000);

    // Fracture random features stripe by stripe
    while (plan.size() < total) begin
      int features = 2 + $urandom_range(3);
      int stripe_y = 32'h20000 - 1024 + (stripe % 48) * 2048;
      int starts[$];
      for (int f = 0; f < features; f++) starts.push_back(32'h10000 - 1500 + $urandom_range(98304 + 1000));
      starts.sort();
      foreach (starts[f]) begin
        int feature_width = 300 + $urandom_range(5000);
        int feature_height = 200 + $urandom_range(1800);
        int feature_y = stripe_y + $urandom_range(1500);
        int size = 128 + $urandom_range(127);
        int dose = 8 + $urandom_range(48);
        for (int y = feature_y; y < feature_y + feature_height; y += size)
          for (int x = starts[f]; x < starts[f] + feature_width; x += size) begin
            int width = (starts[f] + feature_width - x < size) ? starts[f] + feature_width - x : size;
            int height = (feature_y + feature_height - y < size) ? feature_y + feature_height - y : size;
            plan.push_back(make_record(x, y, width, height, dose + $urandom_range(3)));
          end
      end
      stripe++;
    end
    while (plan.size() > total) void'(plan.pop_back());

    // Break long runs of centres in one bank, which a fractured pattern does not produce
    for (int i = 0; i < plan.size(); i++) begin
      int bank = centre_bank_of(plan[i]);
      if (bank >= 0 && bank == streak_bank && streak >= 8) begin
        for (int j = i + 1; j < plan.size() && j < i + 64; j++)
          if (centre_bank_of(plan[j]) != bank) begin
            bit [63:0] moved = plan[j];
            plan.delete(j);
            plan.insert(i, moved);
            break;
          end
        bank = centre_bank_of(plan[i]);
      end
      if (bank == streak_bank) streak++;
      else begin
        streak_bank = bank;
        streak = 1;
      end
    end

    // Offer exactly one shot every two cycles
    note($sformatf("workload of %0d shots", plan.size()));
    first = shots.size();
    foreach (plan[i]) begin
      offer(plan[i]);
      wait_cycles(1);
      if (i % 1000 == 999) note($sformatf("%0d workload shots offered", i + 1));
    end
    drain();
    last = shots.size() - 1;

    // Figures over the steady state
    for (int k = first; k <= last; k++)
      if (shots[k].handover - shots[k].accept > latency_max) latency_max = shots[k].handover - shots[k].accept;
    interval = real'(shots[last - 50].handover - shots[first + 50].handover) / real'(last - first - 100);
    $display("FIGURE shot_interval_cycles %0.3f", interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (interval > 2.0) fail($sformatf("shot interval %0.3f cycles, more than 2.0", interval));
    if (latency_max > 14) fail($sformatf("latency %0d cycles, more than 14", latency_max));
  endtask

  //--------------------------------------------------------------------------
  // hazards: read distances between shots that share a bank

  int pair_first[$];
  int pair_second[$];
  int pair_distance[$];

  // Offer two shots d cycles apart to an idle engine, and a third on the second's cell two cycles later
  task automatic hazard_pair(bit [63:0] first, bit [63:0] second, int distance, longint first_offer = -1);
    int index;
    drain();
    if (first_offer >= 0) begin
      if (cyc > first_offer) fail("testbench: a pair missed its tick boundary");
      wait_until(first_offer);
    end
    index = shots.size();
    offer(first);
    if (distance > 1) wait_cycles(distance - 1);
    offer(second);
    wait_cycles(1);
    offer(second ^ 64'h5);
    pair_first.push_back(index);
    pair_second.push_back(index + 1);
    pair_distance.push_back(distance == 5 ? 6 : distance);
  endtask

  task automatic run_hazards();
    int kernel_x[9] = '{-101, 23, 113, -211, 37, 199, -97, 17, 107};
    int kernel_y[9] = '{-103, -205, -99, 19, 41, 29, 109, 193, 89};
    int relation_column[12] = '{0, 3, 6, 0, -1, 0, 1, -1, 1, -1, 0, 1};
    int relation_row[12] = '{0, 0, 0, 3, -1, -1, -1, 0, 0, 1, 1, 1};
    int distances[5] = '{2, 3, 4, 5, 6};
    int base = 0;
    int run_gaps[4] = '{1, 3, 4, 0};

    bring_up(11, 16);
    program_table_geometric(0.85, 16);
    program_kernels(kernel_x, kernel_y);

    // Every relation at every distance, on fresh cells
    for (int relation = 0; relation < 12; relation++)
      foreach (distances[d]) begin
        int column = 8 + 12 * (base % 7);
        int row = 8 + 12 * ((base / 7) % 7);
        int other_column = column + relation_column[relation];
        if (relation == 1 && (column / 3) % 2 == 1) other_column = column - 3;
        base++;
        offer(random_shot_at(column, row));
        offer(random_shot_at(other_column, row + relation_row[relation]));
        hazard_pair(random_shot_at(column, row), random_shot_at(other_column, row + relation_row[relation]), distances[d]);
      end
    note("hazard pairs inside one tick period done");

    // Pairs that straddle a 64-tick boundary, so the forwarded cell is decayed by one step
    for (int relation = 0; relation < 5; relation++)
      foreach (distances[d]) begin
        int column = 20 + 10 * relation;
        int row = 30 + 10 * d;
        longint period = 64 * (epochs[0].prescale + 1);
        longint boundary = epochs[0].start + ((cyc + 60 - epochs[0].start) / period + 1) * period;
        offer(random_shot_at(column, row));
        offer(random_shot_at(column + relation_column[relation], row + relation_row[relation]));
        hazard_pair(random_shot_at(column, row), random_shot_at(column + relation_column[relation], row + relation_row[relation]),
                    distances[d], boundary - 2 - (distances[d] > 2 ? distances[d] / 2 : 0));
      end
    note("hazard pairs across tick boundaries done");

    // Long runs on one cell: back to back, every three and four cycles, and random gaps
    foreach (run_gaps[g]) begin
      drain();
      for (int i = 0; i < 48; i++) begin
        int gap = run_gaps[g] > 0 ? run_gaps[g] : 1 + $urandom_range(6);
        offer(shot_at(50, 50, 20 + $urandom_range(40), 20 + $urandom_range(40), 10 + $urandom_range(30)));
        if (gap > 1) wait_cycles(gap - 1);
      end
    end
    drain();
    note($sformatf("issue held %0d times by a busy run", busy_holds));

    // The intended read distances
    foreach (pair_first[p]) begin
      longint distance = shots[pair_second[p]].issue - shots[pair_first[p]].issue;
      if (distance != pair_distance[p])
        fail($sformatf("shots %0d and %0d read %0d cycles apart, intended %0d", pair_first[p], pair_second[p], distance, pair_distance[p]));
    end
    note($sformatf("%0d hazard pairs read at their intended distances", pair_first.size()));
  endtask

  //--------------------------------------------------------------------------
  // edges: grid borders, outside shots and saturation

  task automatic offer_list(bit [63:0] list[$]);
    foreach (list[i]) begin
      offer(list[i]);
      wait_cycles($urandom_range(3));
    end
    drain();
  endtask

  task automatic run_edges();
    int kernel_x[9] = '{-150, 60, 170, -310, 90, 290, -140, 50, 160};
    int kernel_y[9] = '{-160, -300, -130, 70, 80, 40, 150, 280, 170};
    int kernel_max[9] = '{2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047};
    int kernel_min[9] = '{-2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048};
    int corner_column[12] = '{0, 95, 0, 95, 0, 95, 47, 47, 1, 94, 0, 1};
    int corner_row[12] = '{0, 0, 95, 95, 47, 47, 0, 95, 1, 94, 1, 0};
    bit [63:0] list[$];

    // The prescaler is the largest, so every stamp is tick zero and only DECAY_TABLE[0] is used
    bring_up(65535);
    write_reg(ADDR_DECAY_TABLE, 32'h7000);
    program_kernels(kernel_x, kernel_y);

    // Corners and borders
    for (int pass = 0; pass < 3; pass++)
      foreach (corner_column[i]) begin
        list.push_back(random_shot_at(corner_column[i], corner_row[i]));
        list.push_back(make_record(corner_column[i] * 1024 + (pass == 0 ? 0 : 1023), corner_row[i] * 1024 + (pass == 1 ? 0 : 1023), 255, 255, 90));
      end
    offer_list(list);
    list.delete();
    note("corners and borders done");

    // Outside the grid on every side, mixed with shots just inside
    write_reg(ADDR_ORIGIN_X, 3000);
    write_reg(ADDR_ORIGIN_Y, 5000);
    for (int pass = 0; pass < 2; pass++) begin
      list.push_back(make_record(2999, 5000 + 40 * 1024, 200, 200, 200));
      list.push_back(make_record(3000 + 40 * 1024, 4999, 200, 200, 200));
      list.push_back(make_record(0, 0, 255, 255, 255));
      list.push_back(make_record(3000 + 96 * 1024, 5000 + 10 * 1024, 200, 200, 200));
      list.push_back(make_record(3000 + 10 * 1024, 5000 + 96 * 1024, 200, 200, 200));
      list.push_back(make_record(20'hFFFFF, 20'hFFFFF, 255, 255, 255));
      list.push_back(make_record(3000 + 96 * 1024 - 1, 5000 + 96 * 1024 - 1, 200, 200, 200));
      list.push_back(make_record(3000, 5000, 200, 200, 200));
      list.push_back(make_record(3000 + 95 * 1024 + 1000, 5000 + 200, 180, 180, 150));
      list.push_back(make_record(3000 + 96 * 1024 + 5, 5000 + 300, 180, 180, 150));
      list.push_back(make_record(3000 + 300, 5000 + 96 * 1024 + 5, 180, 180, 150));
      list.push_back(make_record(2000, 5000 + 96 * 1024 + 5, 180, 180, 150));
      list.push_back(random_shot_at(0, 0));
      list.push_back(random_shot_at(95, 95));
      list.push_back(random_shot_at(0, 95));
      list.push_back(random_shot_at(95, 0));
    end
    offer_list(list);
    list.delete();
    note("outside shots done");

    // Charge saturation, then decay products above 1.0
    write_reg(ADDR_ORIGIN_X, 0);
    write_reg(ADDR_ORIGIN_Y, 0);
    for (int i = 0; i < 4; i++) begin
      list.push_back(shot_at(50, 50, 255, 255, 255));
      list.push_back(shot_at(51, 50, 255, 255, 255));
      list.push_back(shot_at(50, 51, 255, 255, 255));
    end
    offer_list(list);
    list.delete();
    write_reg(ADDR_DECAY_TABLE, 32'hFFFF);
    for (int i = 0; i < 4; i++) begin
      list.push_back(shot_at(50, 50, 10, 10, 10));
      list.push_back(shot_at(49, 49, 100, 100, 100));
      list.push_back(shot_at(51, 51, 100, 100, 100));
    end
    offer_list(list);
    list.delete();
    note("charge and decay saturation done");

    // Offset saturation both ways, with Y clamped at zero
    program_kernels(kernel_max, kernel_min);
    for (int i = 0; i < 3; i++) begin
      list.push_back(shot_at(50, 50, 30, 30, 30));
      list.push_back(shot_at(50, 0, 255, 255, 255));
      list.push_back(shot_at(50, 1, 30, 30, 30));
    end
    offer_list(list);
    list.delete();
    note("offset saturation done");

    // Grid shift 15: X and Y at both ends of their range
    write_reg(ADDR_GRID_SHIFT, 15);
    write_reg(ADDR_DECAY_TABLE, 32'h8000);
    for (int i = 0; i < 3; i++) begin
      list.push_back(make_record(20'hFFFFF, 20'hFFFFF - i, 255, 255, 255));
      list.push_back(make_record(20'hFFF00 + i, 20'hFFFFF, 255, 255, 255));
      list.push_back(make_record(i, 5, 255, 255, 255));
      list.push_back(make_record(7, i, 255, 255, 255));
    end
    offer_list(list);
    list.delete();
    program_kernels(kernel_min, kernel_max);
    for (int i = 0; i < 3; i++) begin
      list.push_back(make_record(20'hFFFFF, 20'hFFFFF - i, 5, 5, 5));
      list.push_back(make_record(i, 5, 5, 5, 5));
      list.push_back(make_record(7, i, 5, 5, 5));
    end
    offer_list(list);
    list.delete();
    note("grid shift 15 and coordinate saturation done");

    // Grid shift 0: one unit per cell
    program_kernels(kernel_x, kernel_y);
    write_reg(ADDR_GRID_SHIFT, 0);
    write_reg(ADDR_ORIGIN_X, 1000);
    write_reg(ADDR_ORIGIN_Y, 2000);
    for (int i = 0; i < 4; i++) begin
      list.push_back(make_record(1000 + 95, 2000 + 95, 100, 100, 100));
      list.push_back(make_record(1000 + 96, 2000 + 95, 100, 100, 100));
      list.push_back(make_record(1000 + 94, 2000 + 96, 100, 100, 100));
      list.push_back(make_record(1000, 2000, 100, 100, 100));
      list.push_back(make_record(999, 2000, 100, 100, 100));
      list.push_back(make_record(1000 + i, 2001, 100, 100, 100));
    end
    offer_list(list);
    list.delete();
    note("grid shift 0 done");

    // Every saturation must have been reached
    note($sformatf("saturations: decay product %0d, charge %0d, offset high %0d, offset low %0d, coordinate high %0d, coordinate low %0d",
                   model.product_saturations, model.charge_saturations, model.offset_saturations_high,
                   model.offset_saturations_low, model.coordinate_saturations_high, model.coordinate_saturations_low));
    if (model.product_saturations == 0 || model.charge_saturations == 0 || model.offset_saturations_high == 0 ||
        model.offset_saturations_low == 0 || model.coordinate_saturations_high == 0 || model.coordinate_saturations_low == 0)
      fail("testbench: a saturation case of the edges run was not reached");
  endtask

  //--------------------------------------------------------------------------
  // backpressure: output stalls, bursts and stamps of waiting shots

  task automatic run_backpressure();
    int kernel_x[9] = '{-90, 20, 100, -190, 30, 180, -80, 10, 95};
    int kernel_y[9] = '{-95, -185, -85, 15, 35, 25, 100, 175, 80};
    int burst_start;
    int crossed = 0;

    bring_up(11, 16);
    program_table_geometric(0.85, 16);
    program_kernels(kernel_x, kernel_y);
    hot_block(30, 30, 6, 6);
    charge_hot_cells(1);

    // Bursts offered every cycle to an idle engine
    foreach (hot_columns[b]) begin
      if (b >= 6) break;
      drain();
      wait_cycles(20);
      burst_start = shots.size();
      for (int j = 0; j < 8; j++) offer(random_shot_at(hot_columns[(b + j) % hot_columns.size()], hot_rows[(b + j) % hot_rows.size()]));
      drain();
      for (int j = 0; j < 8; j++) begin
        longint latency = shots[burst_start + j].handover - shots[burst_start + j].accept;
        if (latency != 12 + j) fail($sformatf("burst shot %0d handed over after %0d cycles, expected %0d", j, latency, 12 + j));
      end
    end
    note("burst latencies checked");

    // Long stall across tick boundaries with both buffers full
    burst_start = shots.size();
    ready_mode = 1;
    background_done = 0;
    fork
      begin
        for (int j = 0; j < 24; j++) offer(random_shot_at(hot_columns[j % hot_columns.size()], hot_rows[j % hot_rows.size()]));
        background_done = 1;
      end
    join_none
    wait_cycles(1800);
    ready_mode = 0;
    while (!background_done) @(negedge core_clk);
    drain();
    for (int k = burst_start; k < shots.size(); k++)
      if (tick_at(shots[k].epoch, shots[k].issue) / 64 != tick_at(shots[k].epoch, shots[k].accept) / 64) crossed++;
    if (crossed == 0) fail("testbench: no waiting shot crossed a tick boundary");
    note($sformatf("stall done, %0d waiting shots stamped in a later tick period than their acceptance", crossed));

    // Random output ready with random offers
    foreach (hot_columns[i]) begin
      if (i >= 3) break;
      ready_mode = 2;
      ready_percent = i == 0 ? 50 : (i == 1 ? 15 : 85);
      for (int j = 0; j < 400; j++) begin
        offer(random_shot_at(hot_columns[$urandom_range(hot_columns.size() - 1)], hot_rows[$urandom_range(hot_rows.size() - 1)]));
        wait_cycles($urandom_range(2));
      end
      ready_mode = 0;
      drain();
      note($sformatf("random output ready at %0d percent done", ready_percent));
    end

    // Stretches of output ready low
    background_done = 0;
    fork
      begin
        for (int j = 0; j < 600; j++) begin
          int index = $urandom_range(hot_columns.size() - 1);
          offer(random_shot_at(hot_columns[index], hot_rows[index]));
        end
        background_done = 1;
      end
    join_none
    for (int s = 0; s < 12; s++) begin
      ready_mode = 1;
      wait_cycles(20 + $urandom_range(280));
      ready_mode = 0;
      wait_cycles(10 + $urandom_range(100));
    end
    while (!background_done) @(negedge core_clk);
    drain();
    note("output stalls done");
  endtask

  //--------------------------------------------------------------------------
  // registers: reset values, strobes, address decoding and writes during traffic

  task automatic run_registers();
    int kernel_x[9] = '{-60, 15, 70, -130, 300, 120, -55, 10, 65};
    int kernel_y[9] = '{-65, -125, -50, 12, 280, 16, 60, 115, 55};
    bit [9:0] unlisted[10] = '{10'h020, 10'h03C, 10'h07C, 10'h0A4, 10'h0BC, 10'h0E4, 10'h0FC, 10'h200, 10'h2A8, 10'h3FC};
    bit [31:0] data;
    bit [31:0] frozen_tick;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit write_answered;
    bit read_answered;
    bit early;
    bit [31:0] read_data;
    longint read_accept;
    longint read_answer;
    longint write_accept;

    bring_up(RESET_TICK_PRESCALE);

    // Reset values of every register
    for (int word = 0; word < 128; word++)
      if (address_listed(10'(4 * word)) && word != 1) check_reg(10'(4 * word));
    check_status(2'b10);
    foreach (unlisted[i]) check_reg(unlisted[i]);
    note("reset values and unlisted reads checked");

    // Freeze the tick: with the largest prescaler the count cannot reach it again in this run
    write_reg(ADDR_TICK_PRESCALE, 65535);
    read_reg(ADDR_TICK, frozen_tick);
    epochs[$].frozen = 1;
    epochs[$].freeze_cycle = cyc;
    epochs[$].freeze_tick = frozen_tick;
    check_reg(ADDR_TICK);
    note($sformatf("tick held at %0d", frozen_tick));

    // Every register written and read back, with partial strobes
    for (int word = 2; word < 128; word++) begin
      bit [9:0] address = 10'(4 * word);
      if (!address_listed(address) || word == 5 || word == 7) continue;
      write_reg(address, 32'hFFFF_FFFF);
      check_reg(address);
      write_reg(address, 32'h1234_5678, 4'b0101);
      check_reg(address);
      write_reg(address, 32'hA5C3_0F96, 4'b1010);
      check_reg(address);
      write_reg(address, 32'h0000_0800, 4'b0010);
      check_reg(address);
    end
    write_reg(ADDR_TICK_PRESCALE, 32'h0000_F0AB, 4'b0011);
    check_reg(ADDR_TICK_PRESCALE);
    write_reg(ADDR_TICK_PRESCALE, 32'hFFFF_00CD, 4'b0001);
    check_reg(ADDR_TICK_PRESCALE);
    write_reg(ADDR_TICK_PRESCALE, 32'h00FF_FF00, 4'b0110);
    check_reg(ADDR_TICK_PRESCALE);
    write_reg(ADDR_TICK_PRESCALE, 32'h0000_FFFF);
    check_reg(ADDR_TICK_PRESCALE);
    note("read and write of every register checked");

    // Read-only registers, low address bits, strobes on CONTROL and unlisted writes
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_TICK, 32'hFFFF_FFFF);
    check_reg(ADDR_TICK);
    check_status(2'b10);
    write_reg(ADDR_CONTROL, 32'h0000_0000);
    write_reg(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    check_status(2'b10);
    check_reg(ADDR_CONTROL);
    write_reg(ADDR_ORIGIN_X | 10'h3, 32'h0000_1234);
    check_reg(ADDR_ORIGIN_X | 10'h2);
    foreach (unlisted[i]) write_reg(unlisted[i], 32'hFFFF_FFFF);
    for (int word = 0; word < 128; word++)
      if (address_listed(10'(4 * word)) && word != 1) check_reg(10'(4 * word));
    note("read-only, address and unlisted writes checked");

    // A write and a read offered together: the write goes first
    write_accept = -1;
    fork
      begin
        axi_write(ADDR_GRID_SHIFT, 9, 4'hF, write_response, write_answered, early);
        write_accept = last_aw_cycle;
      end
      axi_read(ADDR_GRID_SHIFT, read_data, read_response, read_answered, early, read_accept, read_answer);
    join
    if (!write_answered || !read_answered || write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail("write and read offered together were not both answered OKAY");
    if (read_accept <= write_accept || read_data != 9)
      fail($sformatf("read offered with a write accepted at %0d, write accepted at %0d, read 0x%08h, expected the write first and 9",
                     read_accept, write_accept, read_data));

    // Working registers
    write_reg(ADDR_EXPIRY_INDEX, RESET_EXPIRY_INDEX);
    write_reg(ADDR_GRID_SHIFT, 10);
    write_reg(ADDR_ORIGIN_X, 2048);
    write_reg(ADDR_ORIGIN_Y, 4096);
    for (int i = 1; i < 64; i++) write_reg(ADDR_DECAY_TABLE + 10'(4 * i), 0);
    write_reg(ADDR_DECAY_TABLE, 32'h6000);
    program_kernels(kernel_x, kernel_y);
    write_reg(ADDR_CONTROL, 1);
    wait_clear_done();
    hot_block(20, 20, 8, 8);
    charge_hot_cells(2);
    note("hot cells charged");

    // Pausing writes during traffic
    write_during_traffic(ADDR_KERNEL_X + 16, 200);
    write_during_traffic(ADDR_DECAY_TABLE, 32'h5000);
    write_during_traffic(ADDR_KERNEL_Y + 16, 32'hFFFF_FF00);
    write_during_traffic(ADDR_ORIGIN_X, 1024);
    write_during_traffic(ADDR_KERNEL_X + 16, 90);

    // Grid clear during traffic
    stream_start(2);
    wait_cycles(50);
    write_reg(ADDR_CONTROL, 1);
    read_reg(ADDR_STATUS, data);
    if (!data[0]) fail("STATUS.CLEAR_BUSY low right after a grid clear was answered");
    wait_clear_done();
    wait_cycles(100);
    stream_stop();
    drain();
    note("grid clear during traffic done");

    // STATUS.IDLE with shots held in the engine
    ready_mode = 1;
    for (int i = 0; i < 3; i++) offer(random_shot_at(hot_columns[i], hot_rows[i]));
    wait_cycles(30);
    check_status(2'b00);
    ready_mode = 0;
    drain();
    check_status(2'b10);
    check_reg(ADDR_TICK);
    for (int word = 2; word < 128; word++)
      if (address_listed(10'(4 * word))) check_reg(10'(4 * word));
  endtask

  //--------------------------------------------------------------------------
  // aliasing: expiry sweep, stamps older than the counter range, busy runs

  task automatic bank_stream(int from, int count, int pass);
    for (int i = from; i < from + count; i++) begin
      int group = (i / 32) % 32;
      int column = 3 * ((i % 32));
      offer(shot_at(column, 3 * group, 100 + $urandom_range(100), 100 + $urandom_range(100), 40 + pass * 20));
    end
  endtask

  task automatic run_aliasing();
    int kernel_x[9] = '{-70, 25, 80, -150, 60, 140, -65, 20, 75};
    int kernel_y[9] = '{-75, -145, -60, 22, 55, 18, 70, 135, 66};
    int old_columns[$];
    int old_rows[$];
    longint old_stamp;
    longint stream_stamp;
    longint last_pass_stamp;

    // EXPIRY_INDEX 4 allows a prescaler of 9: (64 - 4) * 64 * 10 = 38400 >= 35910
    bring_up(9, 4);
    write_reg(ADDR_DECAY_TABLE + 0, 32'h8000);
    write_reg(ADDR_DECAY_TABLE + 4, 32'h6000);
    write_reg(ADDR_DECAY_TABLE + 8, 32'h4000);
    write_reg(ADDR_DECAY_TABLE + 12, 32'h2000);
    program_kernels(kernel_x, kernel_y);

    // Cells outside bank 0, charged early and left alone
    for (int bank = 1; bank < 9; bank++)
      for (int i = 0; i < 4; i++) begin
        old_columns.push_back(bank % 3 + 3 * (2 + 7 * i));
        old_rows.push_back(bank / 3 + 3 * (4 + 6 * i));
      end
    foreach (old_columns[i]) begin
      offer(shot_at(old_columns[i], old_rows[i], 200, 200, 150));
      wait_cycles(1);
    end
    drain();
    old_stamp = shot_stamp(shots.size() - 1);
    note($sformatf("%0d cells charged by tick %0d", old_columns.size(), old_stamp));

    // Every bank-0 cell in word order, again as the cells expire, and once more to read them
    // The bank is busy on almost every edge, so the busy-run hold acts and the sweep of bank 0 crawls
    // through the words that the second pass is hitting.
    wait_cycles(200);
    stream_stamp = tick_at(0, cyc);
    bank_stream(0, 1024, 0);
    drain();
    note("bank 0 charged");
    wait_until(epochs[0].start + (64 * (stream_stamp / 64 + 4) + 2) * 10);
    bank_stream(0, 1024, 1);
    last_pass_stamp = tick_at(0, cyc);
    bank_stream(0, 1024, 2);
    for (int i = 0; i < 90; i++) offer(shot_at(3 * (i % 3), 30, 50, 50, 50));
    drain();
    note("bank 0 streams done");

    // Sparse shots away from the old cells and bank 0 until the old stamps alias
    while (tick_at(0, cyc) < old_stamp + 4096 - 40) begin
      offer(random_shot_at(76 + 3 * $urandom_range(5) + 1 + $urandom_range(1), 75 + $urandom_range(19)));
      wait_cycles(300 + $urandom_range(300));
    end
    wait_until(epochs[0].start + (old_stamp + 4096 + 2) * 10);
    note($sformatf("tick %0d, the old cells alias", tick_at(0, cyc)));

    // Hit the old cells at aliased indices 0 to 3, then bank 0 likewise
    foreach (old_columns[i]) begin
      offer(shot_at(old_columns[i], old_rows[i], 50, 50, 50));
      offer(shot_at(old_columns[i] + 1, old_rows[i], 50, 50, 50));
      wait_cycles(20);
    end
    drain();
    while (tick_at(0, cyc) < last_pass_stamp + 4096 - 40) begin
      offer(random_shot_at(76 + 3 * $urandom_range(5) + 1 + $urandom_range(1), 75 + $urandom_range(19)));
      wait_cycles(300 + $urandom_range(300));
    end
    wait_until(epochs[0].start + (last_pass_stamp + 4096 + 2) * 10);
    bank_stream(0, 160, 3);
    drain();
    note($sformatf("aliased cells hit, issue held %0d times by a busy run", busy_holds));
    if (busy_holds == 0) fail("testbench: the busy-run hold never acted");
  endtask

  //--------------------------------------------------------------------------
  // decay: table of the form 0x8000 * a^i, and cells hit many times per tick period

  task automatic run_decay();
    int kernel_x[9] = '{-120, 30, 130, -250, 400, 240, -110, 25, 125};
    int kernel_y[9] = '{-125, -245, -100, 28, 380, 33, 120, 235, 105};

    // EXPIRY_INDEX 32 allows a prescaler of 17: (64 - 32) * 64 * 18 = 36864 >= 35910
    bring_up(17, 32);
    program_table_geometric(0.92, 32);
    program_kernels(kernel_x, kernel_y);

    for (int step = 0; step < 110; step++) begin
      offer(shot_at(20, 20, 16, 16, 32));
      if (step % 5 == 2) offer(shot_at(21, 20, 8, 8, 8));
      if (step % 7 == 0) offer(shot_at(40, 40, 40, 40, 40));
      if (step % 16 == 0) offer(shot_at(60, 60, 60, 60, 60));
      if (step == 0 || step == 95) offer(shot_at(70, 20, 200, 200, 200));
      if (step % 9 == 4) offer(shot_at(41, 41, 10, 10, 10));
      if (step % 25 == 24) offer(shot_at(70, 21, 10, 10, 10));
      wait_cycles(150);
      if (step % 20 == 19) note($sformatf("decay step %0d, tick %0d", step + 1, tick_at(0, cyc)));
    end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // core_reset: core reset alone with AXI accesses outstanding

  task automatic program_working_set();
    int kernel_x[9] = '{-60, 15, 70, -130, 300, 120, -55, 10, 65};
    int kernel_y[9] = '{-65, -125, -50, 12, 280, 16, 60, 115, 55};
    write_reg(ADDR_DECAY_TABLE, 32'h6000);
    program_kernels(kernel_x, kernel_y);
  endtask

  task automatic check_reset_values();
    for (int word = 0; word < 128; word++)
      if (address_listed(10'(4 * word)) && word != 1) check_reg(10'(4 * word));
  endtask

  task automatic run_core_reset();
    bit [1:0] response;
    bit answered;
    bit early;
    bit [31:0] data;
    longint accept_cycle;
    longint answer_cycle;
    longint handshakes;

    bring_up(65535);
    program_working_set();
    hot_block(30, 30, 6, 6);
    charge_hot_cells(2);

    // Write outstanding when the core reset is asserted
    stream_start(2);
    wait_cycles(60);
    handshakes = aw_handshakes;
    background_done = 0;
    fork
      begin
        axi_write(ADDR_KERNEL_X, 32'h155, 4'hF, response, answered, early);
        background_done = 1;
      end
    join_none
    while (!(aw_handshakes > handshakes)) @(negedge core_clk);
    wait_cycles(2);
    note("core reset asserted with a write outstanding");
    assert_core_reset(16);

    // A read and a shot in the first cycle after the reset ends
    check_reg(ADDR_GRID_SHIFT);
    while (!background_done) @(negedge core_clk);
    note($sformatf("write cut off by the core reset answered %0d", response));
    if (!answered) fail("write cut off by a core reset was not answered");
    wait_cycles(200);
    stream_stop();
    drain();
    check_reset_values();

    // The grid is empty: charged cells read back only what was added since
    program_working_set();
    charge_hot_cells(1);
    note("grid after the first core reset checked");

    // Read outstanding when the core reset is asserted
    stream_start(2);
    wait_cycles(60);
    handshakes = ar_handshakes;
    background_done = 0;
    fork
      begin
        axi_read(ADDR_DECAY_TABLE, data, response, answered, early, accept_cycle, answer_cycle);
        background_done = 1;
      end
    join_none
    while (!(ar_handshakes > handshakes)) @(negedge core_clk);
    note("core reset asserted with a read outstanding");
    assert_core_reset(16);

    // A write and a shot in the first cycle after the reset ends
    write_reg(ADDR_KERNEL_X + 4, 32'h0AB);
    while (!background_done) @(negedge core_clk);
    if (!answered) fail("read cut off by a core reset was not answered");
    if (early && (response != RESP_OKAY || data != 32'h6000))
      fail($sformatf("read answered before the core reset with %0d and 0x%08h", response, data));
    note($sformatf("read cut off by the core reset answered %0d with 0x%08h", response, data));
    wait_cycles(200);
    stream_stop();
    drain();
    check_reset_values();
    program_working_set();
    charge_hot_cells(1);
    note("grid after the second core reset checked");
  endtask

  //--------------------------------------------------------------------------
  // axi_reset: AXI reset alone with shots flowing

  task automatic run_axi_reset();
    bit [1:0] response;
    bit answered;
    bit early;
    bit [31:0] data;
    longint accept_cycle;
    longint answer_cycle;
    longint handshakes;
    int item;

    bring_up(65535);
    program_working_set();
    write_reg(ADDR_ORIGIN_X, 512);
    write_reg(ADDR_ORIGIN_Y, 768);
    hot_block(30, 30, 6, 6);
    charge_hot_cells(2);

    // Pausing write in progress when the AXI reset is asserted
    stream_start(2);
    wait_cycles(60);
    handshakes = aw_handshakes;
    item = reg_events.size();
    fork
      axi_write(ADDR_KERNEL_X + 16, 32'h020, 4'hF, response, answered, early);
    join_none
    while (!(aw_handshakes > handshakes)) @(negedge core_clk);
    wait_cycles(3);
    note("AXI reset asserted with a write in progress");
    assert_axi_reset(10);

    // An access in the first cycle after the reset ends; the shot stream keeps going
    read_reg(ADDR_KERNEL_X + 16, data);
    if (data == 32'h020) begin
      reg_events[item].landed = 1;
      void'(registers.write_register(ADDR_KERNEL_X + 16, 32'h020, 4'hF));
    end else if (data != registers.read_register(ADDR_KERNEL_X + 16)) begin
      fail($sformatf("KERNEL_X[4] read 0x%08h after the AXI reset, neither the old nor the new value", data));
    end
    reg_events[item].landed_known = 1;
    note($sformatf("write in progress at the AXI reset %s", data == 32'h020 ? "landed" : "was dropped"));
    wait_cycles(100);
    stream_stop();
    drain();
    for (int word = 2; word < 128; word++)
      if (address_listed(10'(4 * word)) && word != 7) check_reg(10'(4 * word));

    // Read in progress when the AXI reset is asserted
    stream_start(2);
    wait_cycles(40);
    handshakes = ar_handshakes;
    fork
      axi_read(ADDR_DECAY_TABLE, data, response, answered, early, accept_cycle, answer_cycle);
    join_none
    while (!(ar_handshakes > handshakes)) @(negedge core_clk);
    note("AXI reset asserted with a read in progress");
    assert_axi_reset(6);
    write_reg(ADDR_KERNEL_Y + 16, 32'hF80);
    wait_cycles(60);
    stream_stop();
    drain();
    for (int word = 2; word < 128; word++)
      if (address_listed(10'(4 * word)) && word != 7) check_reg(10'(4 * word));
  endtask

  //--------------------------------------------------------------------------
  // random: mixed traffic on a small area with register writes

  task automatic run_random();
    int kernel_x[9];
    int kernel_y[9];
    bring_up(11, 16);
    program_table_geometric(0.8 + 0.15 * ($urandom_range(100) / 100.0), 16);
    // Kernels stay small and X and Y mid-range, so that no offset saturates and every kernel write shows
    foreach (kernel_x[k]) begin
      kernel_x[k] = int'($urandom_range(200)) - 100;
      kernel_y[k] = int'($urandom_range(200)) - 100;
    end
    program_kernels(kernel_x, kernel_y);
    write_reg(ADDR_ORIGIN_X, 400000);
    write_reg(ADDR_ORIGIN_Y, 300000);
    hot_block(10 + $urandom_range(70), 10 + $urandom_range(70), 5, 5);

    for (int phase = 0; phase < 12; phase++) begin
      int shots_in_phase = 100 + $urandom_range(200);
      ready_mode = $urandom_range(2);
      if (ready_mode == 1) ready_mode = 2;
      ready_percent = 30 + $urandom_range(70);
      for (int i = 0; i < shots_in_phase; i++) begin
        int index = $urandom_range(hot_columns.size() - 1);
        int column = hot_columns[index] + int'($urandom_range(2)) - 1;
        offer(shot_at(column, hot_rows[index], 1 + $urandom_range(254), 1 + $urandom_range(254), $urandom_range(255)));
        wait_cycles($urandom_range(4) == 0 ? $urandom_range(12) : 0);
      end
      ready_mode = 0;
      drain();
      case ($urandom_range(3))
        0: write_reg(ADDR_KERNEL_X + 10'(4 * $urandom_range(8)), 32'(int'($urandom_range(200)) - 100));
        1: write_reg(ADDR_KERNEL_Y + 10'(4 * $urandom_range(8)), 32'(int'($urandom_range(200)) - 100));
        2: write_reg(ADDR_DECAY_TABLE + 10'(4 * $urandom_range(15)), $urandom_range(65535));
        default: write_during_traffic(ADDR_KERNEL_X + 16, registers.kernel_x(4) > 0 ? 32'(registers.kernel_x(4) - 60) : 32'(registers.kernel_x(4) + 60));
      endcase
      note($sformatf("random phase %0d done, %0d shots", phase, shots.size()));
    end
  endtask

  //--------------------------------------------------------------------------

  initial begin
    core_rst_n = 1;
    axi_aresetn = 1;
    shot_in_valid = 0;
    shot_in_data = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    cyc = 0;
    errors = 0;
    finished = 0;
    next_issue = 0;
    next_enter = 0;
    next_handover = 0;
    next_model = 0;
    last_issue_cycle = -1000;
    busy_holds = 0;
    last_accept = 0;
    last_handover = 0;
    epoch_live = 0;
    core_in_reset = 0;
    core_release_cycle = 0;
    core_resets = 0;
    exact_mode = 1;
    lost_holds = 0;
    clear_holds = 0;
    lost_start = 0;
    unchecked_cycles = 0;
    event_head = 0;
    windows_resolved = 0;
    offer_timeout = 3000;
    ready_mode = 0;
    ready_percent = 100;
    axi_bready_percent = 70;
    axi_timeout = 4000;
    aw_handshakes = 0;
    ar_handshakes = 0;
    last_aw_cycle = -1;
    last_ar_cycle = -1;
    axi_reset_seen = 0;
    axi_outstanding = 0;
    previous_bvalid = 0;
    previous_rvalid = 0;
    stream_run = 0;
    stream_busy = 0;
    stream_position = 0;
    writes_posted = 0;
    writes_done = 0;
    reads_posted = 0;
    reads_done = 0;
    clear_issue_state();
    model = new();
    registers = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    watchdog_cycles = 400000;
    $display("test %s, seed %0d", test_name, seed);
    if (!(test_name inside {"workload", "hazards", "edges", "backpressure", "registers", "aliasing", "decay",
                            "core_reset", "axi_reset", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Final drain and the checks over the whole run
  task automatic finish_run();
    ready_mode = 0;
    drain();
    check_after_run();
    if (next_model != shots.size() || event_head != reg_events.size())
      fail($sformatf("model stopped at shot %0d of %0d", next_model, shots.size()));
    note($sformatf("%0d shots checked, %0d write windows resolved, %0d core resets", next_model, windows_resolved, core_resets));
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void seed_process();
    int unsigned value = 1;
    void'($value$plusargs("seed=%d", value));
    void'($urandom(value));
  endfunction

  // One process for each test keeps every coroutine a moderate size
  initial if ($test$plusargs("test=workload")) begin
    seed_process();
    run_workload();
    finish_run();
  end

  initial if ($test$plusargs("test=hazards")) begin
    seed_process();
    run_hazards();
    finish_run();
  end

  initial if ($test$plusargs("test=edges")) begin
    seed_process();
    run_edges();
    finish_run();
  end

  initial if ($test$plusargs("test=backpressure")) begin
    seed_process();
    run_backpressure();
    finish_run();
  end

  initial if ($test$plusargs("test=registers")) begin
    seed_process();
    run_registers();
    finish_run();
  end

  initial if ($test$plusargs("test=aliasing")) begin
    seed_process();
    run_aliasing();
    finish_run();
  end

  initial if ($test$plusargs("test=decay")) begin
    seed_process();
    run_decay();
    finish_run();
  end

  initial if ($test$plusargs("test=core_reset")) begin
    seed_process();
    run_core_reset();
    finish_run();
  end

  initial if ($test$plusargs("test=axi_reset")) begin
    seed_process();
    run_axi_reset();
    finish_run();
  end

  initial if ($test$plusargs("test=random")) begin
    seed_process();
    run_random();
    finish_run();
  end


endmodule
