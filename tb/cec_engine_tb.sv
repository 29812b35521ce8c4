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
    int centre_cell;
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
    if (INTERVAL == 2 && issue_ring[(c - 3) % 32] >= 0) return 0;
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

  function automatic int centre_cell_of(bit [63:0] record);
    int column;
    int row;
    registers.centre_cell(record, column, row);
    if (column < 0) return -1;
    return 96 * row + column;
  endfunction

  function automatic void update_busy(longint c);
    int read_shot = issue_ring[(c - 1) % 32];
    int write_shot = issue_ring[(c - 6) % 32];
    int renewing_shot = issue_ring[(c - 4) % 32];
    bit renewed;

    // A centre write is left out when the shot issued two edges later has the same centre cell
    renewed = write_shot >= 0 && renewing_shot >= 0 && shots[renewing_shot].centre_cell == shots[write_shot].centre_cell;
    foreach (busy_run[b]) begin
      bit busy = read_shot >= 0;
      if (write_shot >= 0 && !renewed && shots[write_shot].centre_bank == b) busy = 1;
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

  // Core reset pulses that begin and end between two sample points
  bit core_reset_pulse;

  always @(negedge core_rst_n) core_reset_pulse = 1;

  // Per-cycle checker, at the end of every core cycle
  always @(sample_point) begin
    longint c;
    bit core_reset_now;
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

    core_reset_now = !core_rst_n || core_reset_pulse;
    core_reset_pulse = 0;
    if (core_reset_now) begin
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
        item.centre_cell = -1;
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
        shots[k].centre_cell = centre_cell_of(shots[k].record);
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

  // Idle bus values
  // A channel's address, data and strobes change every cycle while its valid is low, as AXI allows, so that the
  // slave is seen to take them only at a transfer. A generator of its own leaves the tests' $urandom streams as
  // they were.
  int unsigned bus_noise = 32'h2545_f491;

  function automatic int unsigned next_bus_noise();
    bus_noise ^= bus_noise << 13;
    bus_noise ^= bus_noise >> 17;
    bus_noise ^= bus_noise << 5;
    return bus_noise;
  endfunction

  always @(negedge core_clk) begin
    if (!s_axi_awvalid) s_axi_awaddr = 10'(next_bus_noise());
    if (!s_axi_wvalid) begin
      s_axi_wdata = next_bus_noise();
      s_axi_wstrb = 4'(next_bus_noise());
    end
    if (!s_axi_arvalid) s_axi_araddr = 10'(next_bus_noise());
  end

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
    // A CONTROL write that starts no clear changes nothing in the model, so it has no window to resolve
    if (address_listed(address) && address_pauses(address) && !(address[9:2] == 0 && !(strobe[0] && data[0]))) begin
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
    // Two-edge spacing never reads at distance 3 or 5, so those pairs read one edge later
    pair_distance.push_back(distance == 3 || distance == 5 ? distance + 1 : distance);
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
  // decay: table of the form 0x8000 * a^i, and cells hit many times per tick period, then products whose
  // dropped bits lie at the truncation boundary

  // Factor that leaves the given dropped bits in an odd charge times the factor
  function automatic int unsigned factor_for_remainder(int unsigned charge, bit [14:0] remainder);
    bit [14:0] inverse = 15'(charge);

    // Refine the inverse modulo 2^15, each step doubling its correct low bits
    repeat (4) inverse = inverse * (15'd2 - 15'(charge) * inverse);
    return 15'(remainder * inverse);
  endfunction

  task automatic run_truncation_boundary();
    int kernel_x[9];
    int kernel_y[9];
    bit [14:0] remainders[4] = '{15'h7FFE, 15'h7FFF, 15'h0000, 15'h0001};
    int bank_trials[9] = '{default: 0};
    int trials = 0;

    // Weight the centre heavily so that one unit of its decayed charge moves the offsets
    foreach (kernel_x[k]) begin
      kernel_x[k] = $urandom_range(200) - 100;
      kernel_y[k] = $urandom_range(200) - 100;
    end
    kernel_x[4] = 2047;
    kernel_y[4] = 1365;
    program_kernels(kernel_x, kernel_y);

    // Cells four apart, so that no neighbourhood holds two of them and each starts at zero
    for (int row = 64; row < 96; row += 4) begin
      for (int column = 1; column < 96; column += 4) begin
        bit [14:0] remainder = remainders[trials % 4];
        int width;
        int height;
        int dose;
        int unsigned charge;
        int unsigned factor;

        // Charge the fresh cell with an odd charge from the full range
        do begin
          width = 1 + $urandom_range(254);
          height = 1 + $urandom_range(254);
          dose = 1 + $urandom_range(254);
          charge = (width * height * dose) >> 4;
        end while (charge % 2 == 0);
        offer(shot_at(column, row, width, height, dose));
        drain();

        // Program the factor for an age of zero or one period, above 1.0 where the charge allows it
        factor = factor_for_remainder(charge, remainder);
        if (charge < (1 << 19) && $urandom_range(1)) factor += 32'h8000;
        if (15'(charge * factor) != remainder)
          fail($sformatf("testbench: factor 0x%04h leaves 0x%04h below bit 15 of charge %0d", factor, 15'(charge * factor), charge));
        write_reg(ADDR_DECAY_TABLE, factor);
        write_reg(ADDR_DECAY_TABLE + 10'd4, factor);

        // Hit the cell again so that its decayed charge enters the offsets
        offer(random_shot_at(column, row));
        bank_trials[cell_bank(column, row)]++;
        trials++;
      end
    end
    drain();
    note($sformatf("%0d truncation boundary products, per bank %p", trials, bank_trials));
  endtask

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
    run_truncation_boundary();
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
  // reset_ready: AXI4-Lite ready signals around a core reset, engine idle

  realtime core_fall_time;
  realtime core_rise_time;
  event raw_transferred;

  // Stop 10 ps before the next axi_aclk rising edge
  task automatic before_axi_edge();
    @(sample_point);
    while (axi_aclk !== 1'b0) @(sample_point);
    #(period_ns / 4.0 - 0.01);
  endtask

  // Stop at the falling core_clk edge ahead of the next axi_aclk rising edge
  task automatic before_axi_edge_negedge();
    @(negedge core_clk);
    while (axi_aclk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic core_reset_for(int cycles);
    core_rst_n = 0;
    core_fall_time = $realtime;
    fork
      begin
        wait_cycles(cycles);
        core_rst_n = 1;
        core_rise_time = $realtime;
      end
    join_none
  endtask

  task automatic pulse_core_reset(real width);
    core_rst_n = 0;
    core_fall_time = $realtime;
    #(width);
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  // One access driven by the testbench itself, watched at every axi_aclk edge
  typedef struct {
    int transfers;
    int valids;
    int responses;
    int transfer_edge;
    realtime transfer_time;
    int valid_edge;
    realtime valid_time;
    int edges_after_fall;
    bit [1:0] response;
    bit [31:0] data;
  } raw_access_t;

  // Offer a write or read so that the ready can rise at the next axi_aclk edge (edge 0)
  task automatic raw_start(input bit write, input bit [9:0] address, input bit [31:0] data);
    before_axi_edge_negedge();
    core_fall_time = -1;
    core_rise_time = -1;
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail("testbench: a ready is high before the access is offered");
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_bready = 1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      s_axi_rready = 1;
    end
  endtask

  // Watch from edge `first` until the response has been taken and 20 more edges have passed
  task automatic raw_watch(input string label, input bit write, input int first, input int limit, input bit low_at_first,
                           output raw_access_t result);
    bit valid_before = 0;
    int quiet = -1;
    int last = first + limit;
    result.transfers = 0;
    result.valids = 0;
    result.responses = 0;
    result.transfer_edge = -1;
    result.transfer_time = -1;
    result.valid_edge = -1;
    result.valid_time = -1;
    result.edges_after_fall = 0;
    result.response = 2'bxx;
    result.data = 0;
    for (int e = first; e < last && quiet != 0; e++) begin
      bit ready;
      bit transfer;
      bit valid;
      bit taken;
      realtime edge_time;
      before_axi_edge();
      edge_time = $realtime + 0.01;
      ready = s_axi_awready || s_axi_wready || s_axi_arready;
      if (write) begin
        transfer = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
        valid = s_axi_bvalid;
        taken = s_axi_bvalid && s_axi_bready;
      end else begin
        transfer = s_axi_arvalid && s_axi_arready;
        valid = s_axi_rvalid;
        taken = s_axi_rvalid && s_axi_rready;
      end

      // Ready levels around the reset
      if (e == first && low_at_first && ready)
        fail($sformatf("%s: a ready is high at axi_aclk edge %0d, the first edge after core_rst_n fell", label, e));
      if (ready && (!core_rst_n || !axi_aresetn))
        fail($sformatf("%s: a ready is high at axi_aclk edge %0d while a reset port is low", label, e));
      if (core_fall_time >= 0 && edge_time > core_fall_time && result.valid_edge < 0) result.edges_after_fall++;

      // Transfers and responses
      if (transfer) begin
        result.transfers++;
        if (result.transfers > 1) fail($sformatf("%s: second transfer at axi_aclk edge %0d", label, e));
        result.transfer_edge = e;
        result.transfer_time = edge_time;
        ->raw_transferred;
      end
      if (valid && !valid_before) begin
        result.valids++;
        if (result.transfers == 0) fail($sformatf("%s: response at axi_aclk edge %0d with no transfer", label, e));
        if (result.valids > 1) fail($sformatf("%s: second response at axi_aclk edge %0d", label, e));
        if (result.valid_edge < 0) begin
          result.valid_edge = e;
          result.valid_time = edge_time;
        end
      end
      if (taken) begin
        result.responses++;
        result.response = write ? s_axi_bresp : s_axi_rresp;
        result.data = write ? 0 : s_axi_rdata;
        quiet = 20;
      end else if (quiet > 0) begin
        quiet--;
      end
      valid_before = valid && !taken;

      // Drop the valid after its transfer and the ready after the response
      @(negedge core_clk);
      if (transfer) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
      end
      if (taken) begin
        s_axi_bready = 0;
        s_axi_rready = 0;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    if (result.transfers == 0) fail($sformatf("%s: access not transferred within %0d axi_aclk edges", label, limit));
    else if (result.responses == 0) fail($sformatf("%s: access transferred at axi_aclk edge %0d not answered by edge %0d", label, result.transfer_edge, last));
  endtask

  // One transfer and one response, OKAY, with the expected read data
  function automatic void expect_served(string label, bit write, raw_access_t result, bit [31:0] data);
    if (result.transfers != 1 || result.valids != 1 || result.responses != 1)
      fail($sformatf("%s: %0d transfers, %0d responses, expected one of each", label, result.transfers, result.valids));
    else if (result.response != RESP_OKAY)
      fail($sformatf("%s: answered %0d, expected OKAY", label, result.response));
    else if (!write && result.data !== data)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", label, result.data, data));
  endfunction

  task automatic wait_engine_ready();
    while (!epoch_live) @(negedge core_clk);
  endtask

  // Write KERNEL_X[0] or read GRID_SHIFT with a core reset placed by `shape`
  // 0: 100 ps after the core_clk edge inside the ready cycle, for eight cycles
  // 1: a 319 ps pulse at the same place
  // 2: `offset` ns from the edge at which the ready would rise, for eight cycles
  task automatic reset_ready_case(input string label, input bit write, input int shape, input real offset,
                                  output raw_access_t result);
    bit [9:0] address = write ? ADDR_KERNEL_X : ADDR_GRID_SHIFT;
    bit [31:0] held_value = write ? 32'h456 : 32'd7;
    bit [31:0] before_reset;

    wait_engine_ready();
    write_reg(address, held_value);
    before_reset = registers.read_register(address);
    raw_start(write, address, 32'h123);
    if (shape == 2) begin
      #(period_ns / 2.0 + offset);
      core_reset_for(8);
    end else begin
      @(posedge core_clk);
      @(posedge core_clk);
      if ((write && !(s_axi_awready && s_axi_wready)) || (!write && !s_axi_arready))
        fail($sformatf("testbench: %s: the ready did not rise at the edge after the access was offered", label));
      #0.1;
      if (shape == 0) core_reset_for(8);
      else pulse_core_reset(0.319);
    end
    raw_watch(label, write, 1, 2000, 1, result);
    if (core_rst_n !== 1'b1) fail($sformatf("testbench: %s: core_rst_n still low after the watch", label));
    if (result.transfers != 1 || result.valids != 1 || result.responses != 1) begin
      fail($sformatf("%s: %0d transfers, %0d responses, expected one of each", label, result.transfers, result.valids));
    end else if (result.transfer_edge > 1 && result.transfer_time > core_rise_time) begin
      // Held off by the readys, so served in full after the reset
      expect_served(label, write, result, expected_read(address));
      if (write) void'(registers.write_register(address, 32'h123, 4'hF));
      note($sformatf("%s: held off, transferred at axi_aclk edge %0d and answered OKAY %0d edges later", label,
                     result.transfer_edge, result.valid_edge - result.transfer_edge));
    end else begin
      // Taken around the reset: OKAY only if the response was valid before core_rst_n fell, else SLVERR
      bit early = result.valid_time - 2 * period_ns < core_fall_time;
      if (result.response == RESP_OKAY && !early)
        fail($sformatf("%s: transferred around the core reset, answered OKAY after it, expected SLVERR", label));
      else if (result.response == RESP_OKAY && !write && result.data !== before_reset)
        fail($sformatf("%s: read 0x%08h before the core reset, expected 0x%08h", label, result.data, before_reset));
      else if (result.response == RESP_SLVERR && result.data !== 0)
        fail($sformatf("%s: SLVERR with read data 0x%08h", label, result.data));
      else if (result.response != RESP_OKAY && result.response != RESP_SLVERR)
        fail($sformatf("%s: response code %0d", label, result.response));
      note($sformatf("%s: transferred at axi_aclk edge %0d, not held off by the core reset, answered %0d", label,
                     result.transfer_edge, result.response));
    end
    wait_engine_ready();
    check_reg(address);
  endtask

  task automatic run_reset_ready();
    raw_access_t result;
    real race_offsets[4] = '{-0.2, -0.1, -0.02, 0.02};

    bring_up(RESET_TICK_PRESCALE);
    write_reg(ADDR_GRID_SHIFT, 7);

    // Response times on the idle engine, no reset
    raw_start(1, ADDR_KERNEL_X, 32'h321);
    raw_watch("idle write", 1, 0, 200, 0, result);
    expect_served("idle write", 1, result, 0);
    void'(registers.write_register(ADDR_KERNEL_X, 32'h321, 4'hF));
    $display("FIGURE reset_ready_write_response_axi_cycles %0d", result.valid_edge - result.transfer_edge);
    check_reg(ADDR_KERNEL_X);
    raw_start(0, ADDR_GRID_SHIFT, 0);
    raw_watch("idle read", 0, 0, 200, 0, result);
    expect_served("idle read", 0, result, 7);
    $display("FIGURE reset_ready_read_response_axi_cycles %0d", result.valid_edge - result.transfer_edge);

    // W and R: core reset inside the ready cycle
    reset_ready_case("W", 1, 0, 0, result);
    if (result.transfer_edge > 1 && result.valid_edge >= 0)
      $display("FIGURE reset_ready_held_write_response_axi_cycles %0d", result.valid_edge - result.transfer_edge);
    reset_ready_case("R", 0, 0, 0, result);
    if (result.transfer_edge > 1 && result.valid_edge >= 0)
      $display("FIGURE reset_ready_held_read_response_axi_cycles %0d", result.valid_edge - result.transfer_edge);

    // P: a core reset pulse shorter than a cycle
    reset_ready_case("P", 0, 1, 0, result);

    // E: core reset close to the edge at which the ready would rise
    foreach (race_offsets[i]) begin
      reset_ready_case($sformatf("E write %0.0f ps", 1000 * race_offsets[i]), 1, 2, race_offsets[i], result);
      reset_ready_case($sformatf("E read %0.0f ps", 1000 * race_offsets[i]), 0, 2, race_offsets[i], result);
    end

    // Write waiting for the core behind a grid clear, cut off by a core reset
    wait_engine_ready();
    write_reg(ADDR_CONTROL, 1);
    fork
      begin
        @(raw_transferred);
        repeat (40) @(posedge axi_aclk);
        #0.1;
        core_reset_for(8);
      end
    join_none
    raw_start(1, ADDR_KERNEL_X + 4, 32'h0AB);
    raw_watch("cut write", 1, 0, 2000, 0, result);
    if (result.transfers != 1 || result.valids != 1 || result.responses != 1 || result.response != RESP_SLVERR)
      fail($sformatf("cut write: %0d transfers, %0d responses, answered %0d, expected one SLVERR", result.transfers,
                     result.valids, result.response));
    if (result.transfer_time > core_fall_time) fail("testbench: cut write transferred after the core reset");
    $display("FIGURE reset_ready_cut_write_axi_edges %0d", result.edges_after_fall);
    wait_engine_ready();
    check_reg(ADDR_KERNEL_X + 4);

    // Read cut off by a core reset 100 ps after its transfer
    write_reg(ADDR_GRID_SHIFT, 7);
    fork
      begin
        @(raw_transferred);
        @(posedge axi_aclk);
        #0.1;
        core_reset_for(8);
      end
    join_none
    raw_start(0, ADDR_GRID_SHIFT, 0);
    raw_watch("cut read", 0, 0, 2000, 0, result);
    if (result.transfers != 1 || result.valids != 1 || result.responses != 1 || result.response != RESP_SLVERR || result.data !== 0)
      fail($sformatf("cut read: %0d transfers, %0d responses, answered %0d with 0x%08h, expected one SLVERR with zero",
                     result.transfers, result.valids, result.response, result.data));
    $display("FIGURE reset_ready_cut_read_axi_edges %0d", result.edges_after_fall);
    wait_engine_ready();
    check_reset_values();
  endtask

  //--------------------------------------------------------------------------
  // axi_reset_pause: AXI reset alone while a write is held in the handshake

  // Write one of KERNEL_X[0], TICK_PRESCALE and CONTROL, and assert the AXI reset `offset` ns after the core_clk
  // edge that lies `edges` edges after the transfer
  task automatic pause_case(input int kind, input real offset, input int edges, output bit landed, output bit answered,
                            output int entered);
    bit [9:0] address = kind == 0 ? ADDR_KERNEL_X : (kind == 1 ? ADDR_TICK_PRESCALE : ADDR_CONTROL);
    bit [31:0] old_value = registers.read_register(address);
    bit [31:0] written;
    bit [31:0] data;
    bit [1:0] response;
    bit early;
    int item = reg_events.size();
    bit tracked;
    longint transfer_cycle;
    longint wait_start;
    int handed;
    int k;
    landed = 0;
    answered = 0;
    entered = -1;

    // Both byte lanes differ between the two values, so a mixed landing shows
    case (kind)
      0: written = old_value == 32'hFFFF_FFC4 ? 32'h0000_00A5 : 32'hFFFF_FFC4;
      1: written = old_value == 32'h0000_FFFF ? 32'h0000_C3F0 : 32'h0000_FFFF;
      default: written = 0;
    endcase
    background_done = 0;
    fork
      begin
        axi_write(address, written, 4'hF, response, answered, early);
        background_done = 1;
      end
    join_none

    // Transfer edge, then the reset
    wait_start = cyc;
    @(sample_point);
    while (!(axi_aclk === 1'b0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)) begin
      if (cyc - wait_start > axi_timeout) begin
        fail($sformatf("testbench: write to 0x%03h not transferred", address));
        return;
      end
      @(sample_point);
    end
    @(posedge core_clk);
    transfer_cycle = cyc - 1;
    tracked = reg_events.size() > item;
    repeat (edges) @(posedge core_clk);
    #(offset);
    assert_axi_reset(6);
    while (!background_done) @(negedge core_clk);

    // First access after the reset
    if (kind == 2) begin
      check_status(2'b00, 2'b01);
      landed = 0;
    end else begin
      read_reg(address, data);
      check_status(2'b00, 2'b01);
      if (answered && response != RESP_OKAY) fail($sformatf("write of 0x%08h to 0x%03h answered %0d", written, address, response));
      if (data === written) begin
        landed = 1;
        if (!answered) void'(registers.write_register(address, written, 4'hF));
      end else if (data === old_value && !answered) begin
        landed = 0;
      end else begin
        landed = 0;
        fail($sformatf("0x%03h read 0x%08h after the AXI reset, old value 0x%08h, written 0x%08h", address, data, old_value, written));
      end
    end
    if (tracked && !answered) begin
      reg_events[item].landed = landed;
      reg_events[item].landed_known = 1;
    end

    // Issue resumes
    handed = next_handover;
    wait_start = cyc;
    while (next_handover < handed + 8) begin
      @(negedge core_clk);
      if (cyc - wait_start > 100) begin
        fail($sformatf("no shot handed over in the 100 cycles after the AXI reset (0x%03h write)", address));
        break;
      end
    end

    // Edge at which the last shot ahead of the pause entered the output buffer, counted from the transfer
    entered = -1;
    k = next_handover - 1;
    while (k > 0 && shots[k - 1].handover >= transfer_cycle) k--;
    for (; k + 1 < next_handover; k++)
      if (shots[k + 1].handover - shots[k].handover > INTERVAL) begin
        entered = int'(shots[k].handover - 1 - transfer_cycle);
        break;
      end

    // A pausing write lands after the last shot ahead of it has entered, so not before that edge
    if (kind == 0 && landed && entered > edges)
      fail($sformatf("KERNEL_X[0] write landed although axi_aresetn fell %0d edges after the transfer, before edge %0d at which the last shot ahead of it entered the output buffer",
                     edges, entered));
  endtask

  task automatic run_axi_reset_pause();
    real offsets[3] = '{1.3, 4.3, 7.9};
    string names[3] = '{"kernel_x0", "tick_prescale", "control"};
    int last_edge[3] = '{16, 6, 6};

    // The tick stays at zero for the whole run, whichever prescaler is written
    bring_up(65535);
    program_working_set();
    hot_block(30, 30, 6, 6);
    charge_hot_cells(2);

    // Every shot of the stream has a charged neighbour at position 0
    hot_block(31, 31, 5, 5);

    foreach (names[kind])
      foreach (offsets[o]) begin
        string outcome = "";
        int first_landed = -1;
        stream_start(1);
        wait_cycles(30);
        for (int edges = 0; edges <= last_edge[kind]; edges++) begin
          bit landed;
          bit answered;
          int entered;
          string result;
          pause_case(kind, offsets[o], edges, landed, answered, entered);
          if (kind == 2) result = "landing not observable";
          else if (answered) result = "landed and answered before the reset";
          else if (landed) result = "landed without a response";
          else result = "dropped";
          if (kind == 0) result = $sformatf("%s, the last shot ahead of the pause entered the output buffer at edge %0d", result, entered);
          outcome = {outcome, kind == 2 ? "-" : (landed ? "L" : "D")};
          if (landed && first_landed < 0) first_landed = edges;
          note($sformatf("%s write, axi_aresetn fell %0.1f ns after core edge %0d after the transfer: %s", names[kind], offsets[o],
                         edges, result));
          wait_cycles(10);
        end
        stream_stop();
        drain();
        check_status(2'b10);
        for (int word = 0; word < 128; word++)
          if (address_listed(10'(4 * word)) && word != 1) check_reg(10'(4 * word));
        note($sformatf("%s write, axi_aresetn %0.1f ns after core edges 0 to %0d after the transfer: %s (D dropped, L landed, - not observable)",
                       names[kind], offsets[o], last_edge[kind], outcome));
        if (kind != 2) $display("FIGURE axi_reset_pause_%s_%0dps_first_landing_edge %0d", names[kind], $rtoi(offsets[o] * 1000 + 0.5), first_landed);
      end
    if (cyc - epochs[0].start > 50000) fail("testbench: run longer than the written prescalers keep the tick at zero");
  endtask

  //--------------------------------------------------------------------------
  // dense and contacts: sustained rate on one cell, a raster fill, late shots and a contact array

  task automatic dense_run(input string name, input bit [63:0] plan[$], input int late_every = 0);
    int first;
    int last;
    longint latency_max = 0;
    real interval;
    real source_interval = late_every > 0 ? 2.0 + 3.0 / late_every : 2.0;

    // Take the issue edges from the handovers, so that the figures rest on the ports alone
    drain();
    go_lost();
    lost_holds++;
    first = shots.size();
    foreach (plan[i]) begin
      // Leave one offer out of every late_every, then offer one shot a cycle late
      if (late_every > 0 && i % late_every == late_every - 2) wait_cycles(2);
      if (late_every > 0 && i % late_every == late_every - 1) wait_cycles(1);
      offer(plan[i]);
      wait_cycles(1);
      if (i % 1000 == 999) note($sformatf("%0d %s shots offered", i + 1, name));
    end
    lost_holds--;
    drain();
    last = shots.size() - 1;

    // Figures over the steady state
    for (int k = first; k <= last; k++)
      if (shots[k].handover - shots[k].accept > latency_max) latency_max = shots[k].handover - shots[k].accept;
    interval = real'(shots[last - 50].handover - shots[first + 50].handover) / real'(last - first - 100);
    $display("FIGURE dense_%s_interval_cycles %0.3f", name, interval);
    $display("FIGURE dense_%s_latency_cycles %0d", name, latency_max);
    if (interval > source_interval + 0.01)
      fail($sformatf("%s: shot interval %0.3f cycles, more than the %0.3f at which shots are offered", name, interval, source_interval));
    if (latency_max > 14) fail($sformatf("%s: latency %0d cycles, more than 14", name, latency_max));
  endtask

  // Register reset values except the decay table, which reads zero and would zero every offset
  // Entry 0 is below 1.0, so that a cell hit on every other edge settles well below saturation and every
  // forwarded charge goes through a real multiply.
  task automatic dense_bring_up();
    int kernel_x[9];
    int kernel_y[9];
    bring_up(RESET_TICK_PRESCALE);
    for (int i = 0; i < RESET_EXPIRY_INDEX; i++) write_reg(ADDR_DECAY_TABLE + 10'(4 * i), 32'($rtoi(28672.0 * (0.93 ** i) + 0.5)));
    foreach (kernel_x[k]) begin
      kernel_x[k] = int'($urandom_range(128)) - 64;
      kernel_y[k] = int'($urandom_range(128)) - 64;
    end
    program_kernels(kernel_x, kernel_y);
  endtask

  task automatic run_dense();
    bit [63:0] plan[$];

    dense_bring_up();

    // Centres in cell (40, 40), W and H below 64 units
    for (int i = 0; i < 2000; i++)
      plan.push_back(make_record(40 * 1024 + $urandom_range(1023), 40 * 1024 + $urandom_range(1023), 1 + $urandom_range(62),
                                 1 + $urandom_range(62), $urandom_range(255)));
    dense_run("cell", plan);
    plan.delete();

    // Raster of 64 x 64 shots, 16 to a cell along X, twelve rows inside one cell row
    for (int row = 0; row < 12; row++)
      for (int i = 0; i < 192; i++)
        plan.push_back(make_record(10 * 1024 + 64 * i, 20 * 1024 + 64 * row, 64, 64, 8 + $urandom_range(32)));
    dense_run("raster", plan);
    plan.delete();

    // Random centres over the grid, with one offer left out and the next shot a cycle late in every 40
    for (int i = 0; i < 2000; i++)
      plan.push_back(make_record($urandom_range(96 * 1024 - 1), $urandom_range(96 * 1024 - 1), 1 + $urandom_range(62),
                                 1 + $urandom_range(62), $urandom_range(255)));
    dense_run("late", plan, 40);
  endtask

  // Contact array at a pitch of three cells, every centre in bank 0 on a new cell
  task automatic dense_contacts();
    bit [63:0] plan[$];
    int columns = 30;
    int rows = 7;

    // Charge one neighbour of every contact, outside bank 0, so that the offsets are not zero
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < columns; column++) begin
        int position = (column + 3 * row) % 8;
        int neighbour = position < 4 ? position : position + 1;
        offer(shot_at(3 + 3 * column + neighbour % 3 - 1, 48 + 3 * row + neighbour / 3 - 1, 80, 80, 60));
        wait_cycles(2);
      end
    drain();
    note($sformatf("contacts: %0d neighbours charged", rows * columns));
    wait_cycles(20);

    // Array written row by row, one contact per cell
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < columns; column++)
        plan.push_back(make_record(registers.origin_x + 3072 * (1 + column) + 512, registers.origin_y + 3072 * (16 + row) + 512, 40, 40, 60));
    note($sformatf("contacts: %0d contacts offered every two cycles", plan.size()));
    dense_run("contacts", plan);
  endtask

  //--------------------------------------------------------------------------
  // busy_runs: streams on two cells of one bank in every bank, and chains on one cell

  typedef bit [63:0] record_queue_t[$];

  task automatic offer_every_two(input bit [63:0] plan[$]);
    foreach (plan[i]) begin
      offer(plan[i]);
      wait_cycles(1);
    end
  endtask

  // Compare the issue edges of shots first to last, taken from their handovers, with conditions 1 to 3 and a
  // two-edge hold before each shot listed in held (counted from first)
  // The output must stay ready, so that every record is handed over OUTPUT_DELAY edges after its issue.
  function automatic int check_holds(string label, int first, int last, int held[$]);
    int holds = 0;
    for (int k = first; k <= last; k++) begin
      longint seen = shots[k].handover - OUTPUT_DELAY;
      longint expected = shots[k].accept + 1;
      bit hold = 0;
      foreach (held[h])
        if (held[h] == k - first) hold = 1;
      if (k > first && expected < shots[k - 1].handover - OUTPUT_DELAY + INTERVAL)
        expected = shots[k - 1].handover - OUTPUT_DELAY + INTERVAL;
      // Step past the edges that condition 3 bars
      for (bit moved = 1; moved; ) begin
        moved = 0;
        for (int j = k - 1; j >= first && j >= k - 3; j--) begin
          longint earlier = shots[j].handover - OUTPUT_DELAY;
          if (earlier + 5 == expected || (INTERVAL == 2 && earlier + 3 == expected)) begin
            expected++;
            moved = 1;
          end
        end
      end
      if (seen == expected + 2) holds++;
      if (hold) expected += 2;
      if (!shots[k].predicted)
        fail($sformatf("%s: shot %0d of the stream was not followed by the exact issue model", label, k - first));
      if (seen != expected && hold)
        fail($sformatf("%s: shot %0d of %0d (accepted %0d) issued at %0d, expected %0d after a two-edge hold", label,
                       k - first, last - first + 1, shots[k].accept, seen, expected));
      else if (seen != expected)
        fail($sformatf("%s: shot %0d of %0d (accepted %0d) issued at %0d, expected %0d with no hold", label, k - first,
                       last - first + 1, shots[k].accept, seen, expected));
    end
    return holds;
  endfunction

  typedef int index_queue_t[$];

  // Holds of a stream offered to an idle engine
  // The run of the stream's bank reaches 30 edges at the issue edge of shot 18, and again 18 shots after each
  // hold, which gives 18 shots in 38 edges.
  function automatic index_queue_t hold_list(int count);
    index_queue_t held;
    for (int s = 18; s < count; s += 18) held.push_back(s);
    return held;
  endfunction

  // Longest busy run of every bank in the exact issue model
  int busy_peak[9];
  bit busy_watch;

  always @(negedge core_clk)
    if (busy_watch)
      foreach (busy_peak[b])
        if (busy_run[b] > busy_peak[b]) busy_peak[b] = busy_run[b];

  function automatic record_queue_t pair_stream(int column, int row, int other_column, int other_row, int count, int outside);
    record_queue_t plan;
    for (int i = 0; i < count; i++) begin
      int width = 10 + $urandom_range(50);
      int height = 10 + $urandom_range(50);
      int dose = 10 + $urandom_range(30);
      plan.push_back(i % 2 == 0 ? shot_at(column, row, width, height, dose) : shot_at(other_column, other_row, width, height, dose));
    end
    for (int i = 0; i < outside; i++)
      plan.push_back(make_record($urandom_range(registers.origin_x - 1), $urandom_range(registers.origin_y - 1), 30, 30, 30));
    return plan;
  endfunction

  // Offer one stream to an idle engine, then check its holds and the longest busy run of every bank
  task automatic busy_stream(string label, int bank, bit [63:0] plan[$], int longest);
    int first;
    int held[$];
    drain();
    wait_cycles(4);
    foreach (busy_peak[b]) busy_peak[b] = 0;
    busy_watch = 1;
    first = shots.size();
    offer_every_two(plan);
    drain();
    busy_watch = 0;
    held = hold_list(plan.size());
    void'(check_holds(label, first, shots.size() - 1, held));
    foreach (busy_peak[b])
      if (busy_peak[b] != (b == bank ? longest : 1))
        fail($sformatf("testbench: %s: longest busy run of bank %0d is %0d edges, intended %0d", label, b, busy_peak[b],
                       b == bank ? longest : 1));
  endtask

  task automatic busy_setup();
    int kernel_x[9];
    int kernel_y[9];

    // Entry 0 is below 1.0, so that the cells of a long stream settle below saturation
    bring_up(RESET_TICK_PRESCALE);
    for (int i = 0; i < RESET_EXPIRY_INDEX; i++) write_reg(ADDR_DECAY_TABLE + 10'(4 * i), 32'($rtoi(28672.0 * (0.93 ** i) + 0.5)));
    foreach (kernel_x[k]) begin
      kernel_x[k] = int'($urandom_range(128)) - 64;
      kernel_y[k] = int'($urandom_range(128)) - 64;
    end
    program_kernels(kernel_x, kernel_y);
    write_reg(ADDR_ORIGIN_X, 4096);
    write_reg(ADDR_ORIGIN_Y, 4096);
    drain();
  endtask

  task automatic run_busy_banks();
    int pair_column[3] = '{3, 0, 6};
    int pair_row[3] = '{0, 3, 3};
    int streams = 0;
    int holds_before = busy_holds;

    for (int bank = 0; bank < 9; bank++) begin
      int column = bank % 3 + 3 * (2 + 3 * bank);
      int row = bank / 3 + 3 * (4 + 2 * bank);

      // Even runs: n shots on the pair keep the bank busy for 2n - 4 edges
      for (int length = 10; length <= 30; length += 2) begin
        int relation = streams % 3;
        busy_stream($sformatf("bank %0d run %0d", bank, length), bank,
                    pair_stream(column, row, column + pair_column[relation], row + pair_row[relation], length / 2 + 2, 0), length);
        streams++;
      end

      // Odd runs: a stream on two cells gives even runs only, so three shots outside the grid follow, whose reads
      // keep the bank busy for one edge more than the last write (2n + 1 edges)
      for (int length = 11; length <= 31; length += 2) begin
        int relation = streams % 3;
        busy_stream($sformatf("bank %0d run %0d", bank, length), bank,
                    pair_stream(column, row, column + pair_column[relation], row + pair_row[relation], (length - 1) / 2, 3), length);
        streams++;
      end

      // Runs that reach the limit, with a hold before shots 18, 36 and 54
      busy_stream($sformatf("bank %0d 18 shots", bank), bank, pair_stream(column, row, column + 3, row, 18, 0), 32);
      busy_stream($sformatf("bank %0d 19 shots", bank), bank, pair_stream(column, row, column, row + 3, 19, 0), 32);
      busy_stream($sformatf("bank %0d 15 shots and 4 outside", bank), bank, pair_stream(column, row, column + 6, row + 3, 15, 4), 31);
      busy_stream($sformatf("bank %0d 16 shots and 3 outside", bank), bank, pair_stream(column, row, column + 6, row + 3, 16, 3), 32);
      busy_stream($sformatf("bank %0d 37 shots", bank), bank, pair_stream(column, row, column + 3, row, 37, 0), 32);
      busy_stream($sformatf("bank %0d 60 shots", bank), bank, pair_stream(column, row, column, row + 3, 60, 0), 32);
      streams += 6;
      note($sformatf("bank %0d streams done, %0d streams, issue held %0d times by a busy run", bank, streams, busy_holds - holds_before));
    end
  endtask

  // SRAM write pins of every bank, sampled in the middle of the cycle that the write edge ends
  // No port shows a centre write, so this check reads the macro pins through hierarchical references. Sign-off
  // builds the bench without SRAM_WRITE_PROBE, because there the bench must not reach inside the design and also
  // runs on netlists, which lack these names.
  typedef struct {
    longint cycle;
    int bank;
    bit [8:0] address;
    bit [63:0] data;
    bit [63:0] mask;
  } sram_write_t;

  sram_write_t sram_writes[$];
  bit sram_watch;

`ifdef SRAM_WRITE_PROBE
  function automatic void sample_sram(int bank, logic enable, logic write, logic [8:0] address, logic [63:0] data,
                                      logic [63:0] mask);
    if (enable === 1'b1 && write === 1'b1) sram_writes.push_back('{cyc, bank, address, data, mask});
    else if (enable !== 1'b0 && write !== 1'b0) fail($sformatf("bank %0d SRAM enable %b, write %b", bank, enable, write));
  endfunction

`define SAMPLE_SRAM(n) sample_sram(n, dut.u_bank_``n``.u_sram.u_macro.A_MEN, dut.u_bank_``n``.u_sram.u_macro.A_WEN, \
    dut.u_bank_``n``.u_sram.u_macro.A_ADDR, dut.u_bank_``n``.u_sram.u_macro.A_DIN, dut.u_bank_``n``.u_sram.u_macro.A_BM)

  always @(negedge core_clk)
    if (sram_watch) begin
      `SAMPLE_SRAM(0);
      `SAMPLE_SRAM(1);
      `SAMPLE_SRAM(2);
      `SAMPLE_SRAM(3);
      `SAMPLE_SRAM(4);
      `SAMPLE_SRAM(5);
      `SAMPLE_SRAM(6);
      `SAMPLE_SRAM(7);
      `SAMPLE_SRAM(8);
    end

`undef SAMPLE_SRAM
`endif

  // Offer shots on one cell every two cycles, with extra[i] more cycles before shot i, and check the centre writes
  // that reach the cell's SRAM word
  task automatic cell_chain(string label, int column, int row, int count, int extra[$], int writes_intended);
    cec_model trial;
    int first;
    int bank = cell_bank(column, row);
    int word = cell_word(column, row);
    int half = cell_half(column, row);
    bit [63:0] half_mask = half ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
    int writers = 0;
    int matched = 0;
    int no_holds[$];
    string intervals = "";

    drain();
    wait_cycles(4);
    trial = model.copy();
    sram_writes.delete();
    sram_watch = 1;
    first = shots.size();
    for (int i = 0; i < count; i++) begin
      if (i < extra.size()) wait_cycles(extra[i]);
      offer(shot_at(column, row, 10 + $urandom_range(50), 10 + $urandom_range(50), 10 + $urandom_range(30)));
      wait_cycles(1);
    end
    drain();
    sram_watch = 0;
    void'(check_holds(label, first, shots.size() - 1, no_holds));

    for (int k = first + 1; k < shots.size(); k++)
      intervals = {intervals, $sformatf(" %0d", shots[k].handover - shots[k - 1].handover)};

    // A shot writes the cell unless the next shot on it issues two edges later
    for (int k = first; k < shots.size(); k++) begin
      longint issue = shots[k].handover - OUTPUT_DELAY;
      bit writes = k == shots.size() - 1 || shots[k + 1].handover - OUTPUT_DELAY != issue + 2;
      bit [31:0] result;
      void'(trial.shot(shots[k].record, shot_stamp(k)));
      result[19:0] = 20'(trial.charge[96 * row + column]);
      result[31:20] = 12'(trial.stamp[96 * row + column]);
      if (!writes) continue;
      writers++;
`ifdef SRAM_WRITE_PROBE
      foreach (sram_writes[w])
        if (sram_writes[w].bank == bank && sram_writes[w].address == word && (sram_writes[w].mask & half_mask) != 0 &&
            sram_writes[w].cycle == issue + 6) begin
          bit [31:0] written;
          for (int i = 0; i < 32; i++) written[i] = sram_writes[w].data[2 * i + half];
          matched++;
          if (sram_writes[w].mask != half_mask || written !== result)
            fail($sformatf("%s: shot %0d wrote charge %0d stamp %0d with mask 0x%016h, expected charge %0d stamp %0d with mask 0x%016h",
                           label, k - first, written[19:0], written[31:20], sram_writes[w].mask, result[19:0], result[31:20], half_mask));
        end
`endif
    end
    if (writers != writes_intended)
      fail($sformatf("%s: %0d shots write the cell by the issue rule, intended %0d", label, writers, writes_intended));

`ifdef SRAM_WRITE_PROBE
    // Every write to the cell is one of them
    begin
      int seen = 0;
      foreach (sram_writes[w])
        if (sram_writes[w].bank == bank && sram_writes[w].address == word && (sram_writes[w].mask & half_mask) != 0) seen++;
      if (seen != writers || matched != writers)
        fail($sformatf("%s: bank %0d word %0d half %0d written %0d times, %0d at the expected edges, expected %0d", label, bank, word,
                       half, seen, matched, writers));
      note($sformatf("%s: cell (%0d, %0d) written %0d times by %0d shots, issue intervals%s", label, column, row, seen, count,
                     intervals));
    end
`else
    note($sformatf("%s: SRAM write pins not probed in this build, issue intervals%s", label, intervals));
`endif
  endtask

  task automatic run_busy_runs();
    int no_gaps[$];
    int gaps[$] = '{0, 0, 0, 0, 0, 0, 0, 0};

    busy_watch = 0;
    sram_watch = 0;
    busy_setup();
    run_busy_banks();

    // Chains on one cell: written once, by the last shot
    cell_chain("chain bank 8", 26, 62, 12, no_gaps, 1);
    cell_chain("chain bank 4", 40, 40, 40, no_gaps, 1);
    cell_chain("chain bank 0", 45, 51, 40, no_gaps, 1);

    // One cycle more at the source gives a four-edge interval (condition 3), after which the chain returns to two
    gaps[6] = 1;
    cell_chain("chain with a source gap", 44, 49, 14, gaps, 2);

    // Source gaps of four and three cycles give two four-edge intervals, since no shot issues three edges after
    // another, and the chain then returns to two
    gaps[6] = 2;
    gaps[7] = 1;
    cell_chain("chain after a left-out offer", 41, 40, 30, gaps, 3);
  endtask

  //--------------------------------------------------------------------------
  // access_timing: register accesses counted in core_clk edges from their transfer

  // One access as seen just before every core_clk edge, with edges counted from the transfer (edge 0)
  typedef struct {
    int transfers;
    int rises;
    int responses;
    longint transfer_cycle;
    int rise_edge;
    realtime ready_rise;
    bit [1:0] response;
    bit [31:0] data;
  } timed_access_t;

  event timed_transferred;
  realtime timed_edges[$];
  realtime placed_fall;
  realtime release_time;
  realtime release_edge;

  // Answers taken since either reset port last fell
  // Every answer flips the core's answer toggle and either reset clears it, so the count gives the toggle.
  int answers_since_reset;
  int reset_falls;
  int transfer_falls;

  always @(negedge core_rst_n or negedge axi_aresetn) begin
    answers_since_reset = 0;
    reset_falls++;
  end

  always @(sample_point) begin
    if (axi_aclk === 1'b0) begin
      if ((s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
        transfer_falls = reset_falls;
      if (((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) && transfer_falls == reset_falls)
        answers_since_reset++;
    end
  end

  // Ternary on string literals would pad the shorter one
  function automatic string text_if(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic longint odd_after(longint cycle);
    return cycle | 1;
  endfunction

  // Relative edge of the third axi_aclk edge after edge `landing`
  function automatic int third_axi_edge_after(int landing);
    return (landing % 2 == 0 ? landing + 2 : landing + 1) + 4;
  endfunction

  task automatic wait_negedge_of(longint cycle);
    @(negedge core_clk);
    while (cyc < cycle) @(negedge core_clk);
    if (cyc != cycle) fail($sformatf("testbench: cycle %0d had passed when it was waited for", cycle));
  endtask

  // Wait from the transfer event until `offset` ns after core_clk edge `core_edge`
  task automatic wait_after_edge(int core_edge, real offset);
    if (core_edge == 0) begin
      #(0.01 + offset);
    end else begin
      #(1.0);
      repeat (core_edge) @(posedge core_clk);
      #(offset);
    end
  endtask

  // Watch an offered access before every core_clk edge until its response has been taken and eight more edges
  // have passed, and at least `least` edges after the transfer, or until `limit` edges
  task automatic timed_watch(input string label, input bit write, input int limit, output timed_access_t result,
                             input int least = 0);
    bit valid_before = 0;
    bit ready_seen = 0;
    int quiet = -1;
    realtime previous_edge = -1;
    result = '{transfer_cycle: -1, rise_edge: -1, ready_rise: -1, response: 2'bxx, default: 0};
    timed_edges.delete();
    for (int e = 0; e < limit && (quiet != 0 || timed_edges.size() < least); e++) begin
      bit ready;
      bit transfer;
      bit valid;
      bit taken;
      @(sample_point);
      #(period_ns / 4.0 - 0.01);
      ready = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      valid = write ? s_axi_bvalid : s_axi_rvalid;
      transfer = 0;
      taken = 0;
      if (axi_aclk === 1'b0) begin
        transfer = ready && (write ? (s_axi_awvalid && s_axi_wvalid) : s_axi_arvalid);
        taken = valid && (write ? s_axi_bready : s_axi_rready);
      end

      // The ready comes from a flip-flop, so it rose at the previous edge
      if (ready && !ready_seen) begin
        ready_seen = 1;
        result.ready_rise = previous_edge;
      end
      previous_edge = $realtime + 0.01;

      if (transfer) begin
        result.transfers++;
        if (result.transfers > 1) begin
          fail($sformatf("%s: second transfer at the edge that ends cycle %0d", label, cyc - 1));
        end else begin
          result.transfer_cycle = cyc - 1;
          ->timed_transferred;
        end
      end
      if (result.transfers > 0) timed_edges.push_back($realtime + 0.01);
      if (valid && !valid_before) begin
        result.rises++;
        if (result.transfers == 0)
          fail($sformatf("%s: response valid with no transfer, at the edge that ends cycle %0d", label, cyc - 2));
        else if (result.rises > 1)
          fail($sformatf("%s: second response, at edge %0d after the transfer", label, timed_edges.size() - 2));
        else
          result.rise_edge = timed_edges.size() - 2;
      end
      if (taken) begin
        result.responses++;
        result.response = write ? s_axi_bresp : s_axi_rresp;
        result.data = write ? 0 : s_axi_rdata;
        quiet = 8;
      end else if (quiet > 0) begin
        quiet--;
      end
      valid_before = valid && !taken;

      // Drop the valid after its transfer and the ready after the response
      @(negedge core_clk);
      if (transfer) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
      end
      if (taken) begin
        s_axi_bready = 0;
        s_axi_rready = 0;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  task automatic timed_access(input bit write, input bit [9:0] address, input bit [31:0] data, input string label,
                              output timed_access_t result);
    raw_start(write, address, data);
    timed_watch(label, write, 1500, result);
  endtask

  // Transfer at the edge that ends cycle `cycle`, which must be odd
  task automatic timed_access_at(input longint cycle, input bit write, input bit [9:0] address, input bit [31:0] data,
                                 input string label, output timed_access_t result);
    wait_negedge_of(cycle - 3);
    raw_start(write, address, data);
    timed_watch(label, write, 1500, result);
    if (result.transfer_cycle != cycle)
      fail($sformatf("testbench: %s transferred at the edge that ends cycle %0d, planned %0d", label, result.transfer_cycle, cycle));
  endtask

  // One transfer and one OKAY response that rises at edge `rise`
  function automatic void expect_timed(string label, bit write, timed_access_t result, int rise, bit check_data,
                                       bit [31:0] data);
    string valid_name = text_if(write, "s_axi_bvalid", "s_axi_rvalid");
    if (result.transfers != 1 || result.rises != 1 || result.responses != 1)
      fail($sformatf("%s: %0d transfers, %0d responses, %0d taken, expected one of each", label, result.transfers,
                     result.rises, result.responses));
    else if (result.response != RESP_OKAY)
      fail($sformatf("%s: answered %0d, expected OKAY", label, result.response));
    else if (check_data && result.data !== data)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", label, result.data, data));
    else if (result.rise_edge != rise)
      fail($sformatf("%s: %s rose at edge %0d after the transfer, expected edge %0d", label, valid_name, result.rise_edge, rise));
  endfunction

  // Tick model
  typedef struct {
    longint transfer;
    longint value;
  } timed_record_t;

  timed_record_t prescale_writes[$];
  timed_record_t tick_reads[$];
  timed_record_t status_reads[$];
  longint clear_landings[$];

  function automatic void tick_steps(inout longint tick, inout longint count, input longint prescale, input longint edges);
    longint first;
    if (edges <= 0) return;
    first = count >= prescale ? 1 : prescale - count + 1;
    if (edges < first) begin
      count += edges;
      return;
    end
    edges -= first;
    tick += 1 + edges / (prescale + 1);
    count = edges % (prescale + 1);
  endfunction

  // Tick in a cycle when every prescaler write is compared from edge `compare_edge` after its transfer
  function automatic longint modelled_tick(longint cycle, int compare_edge);
    longint at = epochs[$].start;
    longint tick = 0;
    longint count = 0;
    longint prescale = epochs[$].prescale;
    if (cycle <= at) return 0;
    foreach (prescale_writes[i]) begin
      longint from = prescale_writes[i].transfer + compare_edge;
      if (from >= cycle) break;
      if (from > at) begin
        tick_steps(tick, count, prescale, from - at);
        at = from;
      end
      prescale = prescale_writes[i].value;
    end
    tick_steps(tick, count, prescale, cycle - at);
    return tick;
  endfunction

  // STATUS in a cycle: IDLE from the shots that the testbench has seen, CLEAR_BUSY from the clears' landing edges
  function automatic bit [1:0] modelled_status(longint cycle);
    bit idle = 1;
    bit busy = 0;
    foreach (clear_landings[i])
      if (cycle > clear_landings[i] && cycle <= clear_landings[i] + 512) busy = 1;
    for (int k = shots.size() - 1; k >= 0; k--) begin
      if (shots[k].accept >= cycle || shots[k].flushed) continue;
      if (!shots[k].handed || shots[k].handover >= cycle) idle = 0;
      break;
    end
    return {idle, busy};
  endfunction

  // One access of the first part of access_timing
  // Actions: tick and status read TICK and STATUS, prescale writes `value` to TICK_PRESCALE, and idle reads STATUS with
  // one shot accepted `value` edges from the transfer. Every call site is inlined, so the part calls this from one place.
  task automatic timing_step(input string action, input int value, output int rise);
    bit write = action == "prescale";
    bit [9:0] address = write ? ADDR_TICK_PRESCALE : (action == "tick" ? ADDR_TICK : ADDR_STATUS);
    string label = $sformatf("%s access, value %0d", action, value);
    longint transfer = odd_after(cyc + (action == "idle" ? 24 : 4 + $urandom_range(5)));
    timed_access_t result;
    timed_record_t record;
    fork
      if (action == "idle") begin
        wait_negedge_of(transfer + value);
        offer(random_shot_at(hot_columns[0], hot_rows[0]));
      end
      timed_access_at(transfer, write, address, value, label, result);
    join
    expect_timed(label, write, result, 8, 0, 0);
    rise = result.rise_edge;
    record = '{result.transfer_cycle, result.data};
    if (write) begin
      if (result.response == RESP_OKAY) begin
        void'(registers.write_register(ADDR_TICK_PRESCALE, value, 4'hF));
        prescale_writes.push_back('{result.transfer_cycle, value});
      end
    end else if (action == "tick") begin
      tick_reads.push_back(record);
    end else begin
      if (result.data[31:2] != 0) fail($sformatf("%s: STATUS read 0x%08h, bits 31:2 set", label, result.data));
      status_reads.push_back(record);
    end
    if (action == "idle") drain();
  endtask

  // STATUS read against the values of the cycle between edges 1 and 2
  function automatic void check_status_read(string label, timed_record_t record);
    bit [1:0] expected = modelled_status(record.transfer + 2);
    if (record.value[1:0] != expected)
      fail($sformatf("%s: STATUS transferred at the edge that ends cycle %0d read IDLE %0d CLEAR_BUSY %0d, expected %0d %0d",
                     label, record.transfer, record.value[1], record.value[0], expected[1], expected[0]));
  endfunction

  // Find the read edge and compare edge that explain every TICK read
  task automatic fit_tick_reads();
    int fits = 0;
    int read_edge = -1;
    int compare_edge = -1;
    int misses = 0;
    string first_miss = "";
    string consistent = "";
    for (int s = 0; s <= 5; s++)
      for (int e = 1; e <= 6; e++) begin
        bit all = 1;
        foreach (tick_reads[i])
          if (modelled_tick(tick_reads[i].transfer + s, e) % 4096 != tick_reads[i].value) begin
            all = 0;
            break;
          end
        if (all) begin
          fits++;
          read_edge = s;
          compare_edge = e;
          consistent = {consistent, $sformatf(" (%0d, %0d)", s, e)};
        end
      end
    foreach (tick_reads[i]) begin
      longint expected = modelled_tick(tick_reads[i].transfer + 2, 3) % 4096;
      if (tick_reads[i].value != expected) begin
        if (misses == 0)
          first_miss = $sformatf("transferred at the edge that ends cycle %0d read %0d, expected %0d", tick_reads[i].transfer,
                                 tick_reads[i].value, expected);
        misses++;
      end
    end
    if (misses > 0)
      fail($sformatf("%0d TICK reads differ from the cycle between edges 1 and 2 with the prescaler compared from edge 3, first %s",
                     misses, first_miss));
    note($sformatf("%0d TICK reads after %0d prescaler writes, consistent read and compare edges:%s", tick_reads.size(),
                   prescale_writes.size(), consistent));
    if (fits != 1) begin
      fail($sformatf("testbench: %0d pairs of read and compare edges explain the TICK reads, expected exactly one", fits));
    end else begin
      $display("FIGURE access_timing_tick_read_edge %0d", read_edge);
      $display("FIGURE access_timing_prescale_compare_edge %0d", compare_edge);
    end
  endtask

  task automatic fit_status_reads();
    int fits = 0;
    int read_edge = -1;
    int misses = 0;
    string consistent = "";
    for (int s = 0; s <= 5; s++) begin
      bit all = 1;
      foreach (status_reads[i])
        if (status_reads[i].value[1:0] != modelled_status(status_reads[i].transfer + s)) begin
          all = 0;
          break;
        end
      if (all) begin
        fits++;
        read_edge = s;
        consistent = {consistent, $sformatf(" %0d", s)};
      end
    end
    foreach (status_reads[i])
      if (status_reads[i].value[1:0] != modelled_status(status_reads[i].transfer + 2)) misses++;
    if (misses > 0) fail($sformatf("%0d STATUS reads differ from the cycle between edges 1 and 2", misses));
    note($sformatf("%0d STATUS reads, consistent read edges:%s", status_reads.size(), consistent));
    if (fits != 1) fail($sformatf("testbench: %0d read edges explain the STATUS reads, expected exactly one", fits));
    else $display("FIGURE access_timing_status_read_edge %0d", read_edge);
  endtask

  // Register events whose boundary the testbench finds from the issue edges
  function automatic int open_write_event(bit [9:0] address, bit [31:0] data);
    reg_events.push_back('{address: address, data: data, strobe: 4'hF, low: next_handover, high: -1, default: 0});
    return reg_events.size() - 1;
  endfunction

  function automatic void close_write_event(int item, int boundary);
    reg_events[item].low = boundary;
    reg_events[item].high = boundary;
    reg_events[item].closed = 1;
    void'(registers.write_register(reg_events[item].address, reg_events[item].data, 4'hF));
    advance_model();
  endfunction

  function automatic void record_landed(bit [9:0] address, bit [31:0] data);
    void'(registers.write_register(address, data, 4'hF));
    reg_events.push_back('{address: address, data: data, strobe: 4'hF, low: shots.size(), high: shots.size(), closed: 1,
                           default: 0});
    advance_model();
  endfunction

  function automatic bit [31:0] next_kernel_value();
    return registers.kernel_x(4) > 0 ? 32'hFFFF_FED4 : 32'h0000_012C;
  endfunction

  // Latest issue edge at or before edge 2 of the shots from `first` on, or -100 when none is in flight
  function automatic int last_issue_edge(longint transfer, int first);
    int last = -100;
    for (int k = first; k < shots.size(); k++)
      if (shots[k].issue_known && shots[k].issue - transfer <= 2 && shots[k].issue - transfer > last)
        last = int'(shots[k].issue - transfer);
    return last;
  endfunction

  function automatic bit issued_at(longint transfer, int first, int issue_edge);
    for (int k = first; k < shots.size(); k++)
      if (shots[k].issue_known && shots[k].issue - transfer == issue_edge) return 1;
    return 0;
  endfunction

  // Check issue around a pausing write (or a clear) that lands at edge `landing`
  // Returns the first shot issued after the landing, or the number of shots when none was.
  function automatic int check_landing(string label, longint transfer, int first, int landing, bit clear,
                                       output int resume);
    int last = last_issue_edge(transfer, first);
    int stop_end = clear ? landing + 512 : landing;
    int next = -1;
    int expected;
    resume = -1;
    for (int k = first; k < shots.size(); k++) begin
      int issue_edge = int'(shots[k].issue - transfer);
      if (!shots[k].handed) begin
        fail($sformatf("testbench: %s: shot %0d not handed over", label, k));
        continue;
      end
      if (shots[k].predicted && shots[k].handover != shots[k].issue + OUTPUT_DELAY)
        fail($sformatf("%s: shot %0d issued at edge %0d was handed over at edge %0d", label, k, issue_edge, shots[k].handover - transfer));
      if (issue_edge <= 2) continue;
      if (issue_edge <= stop_end)
        fail($sformatf("%s: shot %0d issued at edge %0d, inside the pause from edge 3 to edge %0d", label, k, issue_edge, stop_end));
      if (next < 0) next = k;
    end
    if (next < 0) return shots.size();

    // Issue rule after the landing: a waiting shot, the interval and no issue five edges before
    expected = clear ? landing + 513 : landing + 1;
    if (shots[next].accept - transfer + 1 > expected) expected = int'(shots[next].accept - transfer + 1);
    if (last + INTERVAL > expected) expected = last + INTERVAL;
    while (issued_at(transfer, first, expected - 5)) expected++;
    resume = int'(shots[next].issue - transfer);
    if (resume != expected)
      fail($sformatf("%s: issue resumed at edge %0d, expected edge %0d (last issue at edge %0d, landing at edge %0d)", label,
                     resume, expected, last, landing));
    return next;
  endfunction

  task automatic wait_handed(string label);
    longint start = cyc;
    while (next_handover < shots.size()) begin
      @(negedge core_clk);
      if (cyc - start > 3000) begin
        fail($sformatf("testbench: %s: shots not handed over", label));
        return;
      end
    end
  endtask

  // Pausing write of KERNEL_X[4] or a grid clear, on an idle engine (gap 0) or during a stream at the given gap
  // An idle case may add one shot accepted at edge `shot_edge`. A clear case reads STATUS at the last cycle with
  // CLEAR_BUSY high or at the first one after it.
  typedef struct {
    string label;
    int gap;
    int delay;
    int shot_edge;
    bit clear;
    bit sample_after;
  } landing_plan_t;

  // Fill the fields one by one, because Verilator 5.046 emits C++ that does not compile for a formatted string
  // inside an assignment pattern
  function automatic landing_plan_t landing_plan(string label, int gap, int delay, int shot_edge, bit clear, bit sample_after);
    landing_plan_t plan;
    plan.label = label;
    plan.gap = gap;
    plan.delay = delay;
    plan.shot_edge = shot_edge;
    plan.clear = clear;
    plan.sample_after = sample_after;
    return plan;
  endfunction

  task automatic landing_case(input landing_plan_t plan, output int last, output int resume, output int response);
    bit [9:0] address = plan.clear ? ADDR_CONTROL : ADDR_KERNEL_X + 16;
    bit [31:0] value = plan.clear ? 32'h1 : next_kernel_value();
    timed_access_t result;
    longint transfer;
    int first;
    int item;
    int landing;
    int boundary;

    drain();
    // Start the stream at a set phase to the transfer, since issue keeps the phase of its reads
    if (plan.gap > 0) begin
      transfer = odd_after(cyc + 40);
      wait_until(transfer - 30 - plan.delay % 4);
      stream_start(plan.gap);
      wait_until(transfer - 6);
    end else begin
      transfer = odd_after(cyc + 6);
    end
    first = next_handover;
    item = open_write_event(address, value);
    fork
      begin
        wait_negedge_of(transfer + 2);
        go_lost();
        lost_holds++;
      end
      if (plan.shot_edge >= 0) begin
        wait_negedge_of(transfer + plan.shot_edge);
        offer(random_shot_at(hot_columns[0], hot_rows[0]));
      end
      timed_access_at(transfer, 1, address, value, plan.label, result);
    join

    // Shots at or before edge 2 have been handed over by now
    last = last_issue_edge(transfer, first);
    landing = last + 11 > 3 ? last + 11 : 3;
    expect_timed(plan.label, 1, result, third_axi_edge_after(landing), 0, 0);
    response = result.rise_edge;
    if (plan.clear) begin
      longint end_cycle = transfer + landing + 512;
      longint sample_cycle = end_cycle % 2 == 1 ? end_cycle + (plan.sample_after ? 2 : 0) : end_cycle + (plan.sample_after ? 1 : -1);
      clear_landings.push_back(transfer + landing);
      for (int read = 0; read < 2; read++) begin
        timed_access_t status;
        string label = {plan.label, text_if(read == 0, ", STATUS during the clear", ", STATUS at the end of the clear")};
        timed_access_at(read == 0 ? odd_after(cyc + 4) : sample_cycle - 2, 0, ADDR_STATUS, 0, label, status);
        expect_timed(label, 0, status, 8, 0, 0);
        check_status_read(label, '{status.transfer_cycle, status.data});

        // A shot waits through the clear, so that the edge at which issue resumes shows
        if (read == 0 && plan.gap == 0) offer(random_shot_at(hot_columns[1], hot_rows[1]));
        if (read == 1)
          note($sformatf("%s: STATUS for cycle %0d after the landing edge read CLEAR_BUSY %0d", plan.label,
                         sample_cycle - transfer - landing, status.data[0]));
      end
    end
    if (plan.gap > 0) begin
      wait_cycles(30);
      stream_stop();
    end
    wait_handed(plan.label);

    boundary = check_landing(plan.label, transfer, first, landing, plan.clear, resume);
    close_write_event(item, boundary);
    lost_holds--;
    advance_model();
    drain();
  endtask

  typedef struct {
    string action;
    int value;
  } timing_step_t;

  task automatic run_access_timing();
    timing_step_t steps[$];
    landing_plan_t plans[$];
    bit [15:0] idle_values[9] = '{0, 4, 1, 5, 2, 3, 0, 6, 2};
    bit [15:0] busy_values[4] = '{1, 0, 5, 2};
    int shot_edges[5] = '{-1, 0, 1, 2, 3};
    int busy_gaps[6] = '{2, 2, 4, 4, 4, 4};
    int clear_gaps[6] = '{2, 2, 4, 4, 4, 4};
    int clear_delays[6] = '{0, 1, 2, 3, 4, 5};
    bit shown[string];
    longint freeze;
    int last;
    int resume;
    int response;
    int rise;

    // A prescaler of 2 from the first tick puts tick boundaries on every phase of axi_aclk
    bring_up(2);
    hot_block(30, 30, 6, 6);

    // TICK on an idle engine, then after prescaler writes
    repeat (8) steps.push_back('{"tick", 0});
    foreach (idle_values[i]) begin
      steps.push_back('{"prescale", idle_values[i]});
      repeat (3) steps.push_back('{"tick", 0});
    end
    steps.push_back('{"prescale", 0});

    // The same with a shot offered every two cycles
    steps.push_back('{"stream", 0});
    foreach (busy_values[i]) begin
      steps.push_back('{"prescale", busy_values[i]});
      repeat (2) steps.push_back('{"tick", 0});
      steps.push_back('{"status", 0});
    end
    steps.push_back('{"drain", 0});

    // STATUS.IDLE around one shot accepted 14 edges before to 3 edges after the transfer
    for (int offset = -14; offset <= 3; offset++) steps.push_back('{"idle", offset});

    // Hold the tick for the rest of the run so that the stamps of the shots below are known
    steps.push_back('{"prescale", 16'hFFFF});
    steps.push_back('{"tick", 0});

    foreach (steps[i]) begin
      string figure = $sformatf("access_timing_%s%s_response_edge", text_if(stream_run, "busy_", ""), steps[i].action);
      case (steps[i].action)
        "stream": begin
          stream_start(2);
          wait_cycles(30);
        end
        "drain": begin
          stream_stop();
          drain();
          note("TICK, TICK_PRESCALE and STATUS accesses on the busy engine done");
        end
        default: begin
          timing_step(steps[i].action, steps[i].value, rise);
          if (!shown.exists(figure) && steps[i].action != "idle") begin
            shown[figure] = 1;
            $display("FIGURE %s %0d", figure, rise);
          end
        end
      endcase
      if (steps[i].action == "prescale" && steps[i].value == 16'hFFFF) begin
        freeze = prescale_writes[$].transfer + 4;
        epochs[$].frozen = 1;
        epochs[$].freeze_cycle = freeze;
        epochs[$].freeze_tick = modelled_tick(freeze, 3);
      end
    end
    fit_tick_reads();
    fit_status_reads();

    // Working registers and charged cells
    program_working_set();
    write_reg(ADDR_CONTROL, 1);
    wait_clear_done();
    charge_hot_cells(2);
    note("registers programmed and cells charged");

    // Pausing writes on an idle engine with a shot accepted around the transfer, and during traffic at several
    // phases of the stream, then grid clears likewise, with STATUS read on both sides of their end
    foreach (shot_edges[i])
      plans.push_back(landing_plan(text_if(shot_edges[i] < 0, "idle KERNEL_X[4] write",
                                           $sformatf("idle KERNEL_X[4] write, shot accepted at edge %0d", shot_edges[i])),
                                   0, 0, shot_edges[i], 0, 0));
    foreach (busy_gaps[i])
      plans.push_back(landing_plan($sformatf("busy KERNEL_X[4] write, gap %0d, case %0d", busy_gaps[i], i), busy_gaps[i], i, -1,
                                   0, 0));
    for (int i = 0; i < 2; i++) plans.push_back(landing_plan($sformatf("idle grid clear %0d", i), 0, 0, -1, 1, i % 2));
    foreach (clear_gaps[i])
      plans.push_back(landing_plan($sformatf("busy grid clear %0d", i), clear_gaps[i], clear_delays[i], -1, 1, i % 2));

    foreach (plans[i]) begin
      string kind = text_if(plans[i].clear, "clear", "write");
      string figure;
      landing_case(plans[i], last, resume, response);
      if (plans[i].gap > 0) begin
        note($sformatf("%s: last issue at edge %0d, issue resumed at edge %0d, response at edge %0d", plans[i].label, last,
                       resume, response));
        figure = $sformatf("access_timing_busy_%s_last_issue_edge_%s%0d", kind, text_if(last < 0, "minus", ""), last < 0 ? -last : last);
      end else if (plans[i].shot_edge >= 0) begin
        figure = $sformatf("access_timing_idle_%s_shot_edge_%0d", kind, plans[i].shot_edge);
        if (resume < 0) resume = last;
      end else begin
        figure = $sformatf("access_timing_idle_%s", kind);
      end
      if (!shown.exists(figure)) begin
        shown[figure] = 1;
        if (plans[i].shot_edge >= 0) $display("FIGURE %s_issue_edge %0d", figure, resume);
        else if (resume >= 0) $display("FIGURE %s_resume_edge %0d", figure, resume);
        $display("FIGURE %s_response_edge %0d", figure, response);
      end
    end
    for (int clear = 0; clear < 2; clear++)
      for (int issue_edge = 0; issue_edge <= 2; issue_edge++)
        if (!shown.exists($sformatf("access_timing_busy_%s_last_issue_edge_%0d", text_if(clear, "clear", "write"), issue_edge)))
          fail($sformatf("testbench: no busy %s case with the last issue at edge %0d", text_if(clear, "clear", "write"), issue_edge));

    // Accesses during a clear: a prescaler write and a read at once, a pausing write after the clear
    clear_write_case();

    if (cyc - freeze > 60000) fail("testbench: run longer than the held tick lasts");
  endtask

  task automatic clear_write_case();
    timed_access_t result;
    longint clear_transfer;
    bit [31:0] value = next_kernel_value();
    int clear_item;
    int item;
    int first;
    int landing;
    int boundary;
    int resume;

    string names[4] = '{"grid clear", "TICK_PRESCALE write during a clear", "STATUS read during a clear",
                        "KERNEL_X[4] write during a clear"};

    drain();
    first = shots.size();
    clear_item = open_write_event(ADDR_CONTROL, 1);

    // The clear, a TICK_PRESCALE write and a STATUS read served during it, and a pausing write that lands at the
    // edge after the clear's last edge, edge 516 from the clear's transfer
    for (int step = 0; step < 4; step++) begin
      bit write = step != 2;
      bit [9:0] address = step == 0 ? ADDR_CONTROL : (step == 1 ? ADDR_TICK_PRESCALE : (step == 2 ? ADDR_STATUS : ADDR_KERNEL_X + 16));
      bit [31:0] data = step == 0 ? 32'h1 : (step == 1 ? 32'hFFFF : value);
      string label = names[step];
      longint transfer = odd_after(cyc + (step == 0 ? 6 : 4));
      if (step == 3) begin
        item = open_write_event(address, value);
        landing = int'(clear_transfer + 3 + 513 - transfer);
      end
      fork
        if (step == 0) begin
          wait_negedge_of(transfer + 2);
          go_lost();
          lost_holds++;
        end
        timed_access_at(transfer, write, address, data, label, result);
      join
      expect_timed(label, write, result, step == 3 ? third_axi_edge_after(landing) : 8, 0, 0);
      if (step == 0) begin
        clear_transfer = transfer;
        clear_landings.push_back(clear_transfer + 3);
        for (int k = 2; k < 4; k++) offer(random_shot_at(hot_columns[k], hot_rows[k]));
      end
      if (step == 2) check_status_read(label, '{result.transfer_cycle, result.data});
    end

    wait_handed("KERNEL_X[4] write during a clear");
    boundary = check_landing("KERNEL_X[4] write during a clear", result.transfer_cycle, first, landing, 0, resume);
    $display("FIGURE access_timing_write_during_clear_resume_after_clear_landing %0d", resume + result.transfer_cycle - clear_transfer - 3);
    $display("FIGURE access_timing_write_during_clear_response_after_clear_landing %0d",
             result.rise_edge + result.transfer_cycle - clear_transfer - 3);
    close_write_event(clear_item, boundary);
    close_write_event(item, boundary);
    lost_holds--;
    advance_model();
    drain();
  endtask

  //--------------------------------------------------------------------------
  // reset_cut: core reset at every point from a transfer to its response

  task automatic core_reset_after_transfer(input int core_edge, input real offset, input int cycles);
    @(timed_transferred);
    wait_after_edge(core_edge, offset);
    core_rst_n = 0;
    placed_fall = $realtime;
    wait_cycles(cycles);
    core_rst_n = 1;
  endtask

  // Judge an access around a core reset that fell at `fall`, given the edge at which the port would capture the
  // answer and the edge at which the response would rise without the reset. Returns whether it was cut off.
  function automatic bit check_cut(string label, bit write, timed_access_t result, realtime fall, bit toggle_before,
                                   int capture, int rise, bit [31:0] data);
    int first_after = -1;
    int expected;
    bit cut;
    if (result.transfers != 1 || result.rises != 1 || result.responses != 1) begin
      fail($sformatf("%s: %0d transfers, %0d responses, %0d taken, expected one of each", label, result.transfers,
                     result.rises, result.responses));
      return 0;
    end
    if (timed_edges.size() <= rise) begin
      fail($sformatf("testbench: %s: only %0d edges watched", label, timed_edges.size()));
      return 0;
    end
    for (int n = 0; n < timed_edges.size(); n += 2)
      if (timed_edges[n] > fall) begin
        first_after = n;
        break;
      end
    cut = fall < timed_edges[rise - 2];
    if (cut) begin
      // While the port waits for the answer, a cleared toggle that differs from the one seen before the access is
      // captured at the first axi_aclk edge after the fall and answered two edges later
      expected = (toggle_before && first_after >= 4 && first_after <= capture) ? first_after + 4 : first_after + 2;
      if (result.response != RESP_SLVERR || result.data !== 0 || result.rise_edge != expected)
        fail($sformatf("%s: core_rst_n fell %0.3f ns after the transfer, before edge %0d, toggle %0d: answered %0d with 0x%08h at edge %0d, expected SLVERR with zero at edge %0d",
                       label, fall - timed_edges[0], rise - 2, toggle_before, result.response, result.data,
                       result.rise_edge, expected));
    end else if (result.response != RESP_OKAY || (!write && result.data !== data) || result.rise_edge != rise) begin
      fail($sformatf("%s: core_rst_n fell %0.3f ns after the transfer, after edge %0d: answered %0d with 0x%08h at edge %0d, expected OKAY with 0x%08h at edge %0d",
                     label, fall - timed_edges[0], rise - 2, result.response, result.data, result.rise_edge,
                     write ? 0 : data, rise));
    end
    return cut;
  endfunction

  // Bring the answer toggle to `toggle` with reads of GRID_SHIFT
  task automatic set_answer_toggle(input bit toggle);
    timed_access_t result;
    while (answers_since_reset % 2 != toggle) begin
      timed_access(0, ADDR_GRID_SHIFT, 0, "GRID_SHIFT read", result);
      expect_timed("GRID_SHIFT read", 0, result, 8, 1, registers.read_register(ADDR_GRID_SHIFT));
    end
  endtask

  task automatic cut_reads();
    timed_access_t result;
    int points = 0;
    int cuts = 0;

    // Reference without a reset
    timed_access(1, ADDR_TICK_PRESCALE, 32'h1357, "TICK_PRESCALE write", result);
    expect_timed("TICK_PRESCALE write", 1, result, 8, 0, 0);
    void'(registers.write_register(ADDR_TICK_PRESCALE, 32'h1357, 4'hF));
    timed_access(0, ADDR_TICK_PRESCALE, 0, "TICK_PRESCALE read", result);
    expect_timed("TICK_PRESCALE read", 0, result, 8, 1, 32'h1357);
    $display("FIGURE reset_cut_read_response_edge %0d", result.rise_edge);

    for (int i = 0; 0.1 + i < 10 * period_ns; i++) begin
      real offset = 0.1 + i;
      bit [31:0] value = 32'h2000 + i;
      string label = $sformatf("read, core reset %0.1f ns after the transfer", offset);
      bit toggle;

      // A prescaler value that the reset will change, then the toggle parity for this point
      timed_access(1, ADDR_TICK_PRESCALE, value, "TICK_PRESCALE write", result);
      expect_timed("TICK_PRESCALE write", 1, result, 8, 0, 0);
      void'(registers.write_register(ADDR_TICK_PRESCALE, value, 4'hF));
      set_answer_toggle(i % 2);
      toggle = answers_since_reset % 2;

      fork
        core_reset_after_transfer(0, offset, 4);
      join_none
      raw_start(0, ADDR_TICK_PRESCALE, 0);
      timed_watch(label, 0, 100, result, 12);
      while (core_rst_n !== 1'b1) @(negedge core_clk);
      if (check_cut(label, 0, result, placed_fall, toggle, 4, 8, value)) cuts++;
      points++;
    end
    note($sformatf("%0d reads with a core reset from the transfer to the response, %0d cut off", points, cuts));
    $display("FIGURE reset_cut_read_points %0d", points);
    $display("FIGURE reset_cut_read_cut_points %0d", cuts);
    wait_engine_ready();
  endtask

  // Pausing KERNEL_X[0] write during a stream whose issue edges are odd, so that the last shot ahead of the pause
  // issues at edge 1, lands at edge 12 and is answered at edge 18
  task automatic cut_write_point(input string label, input real offset, input bit toggle, output timed_access_t result,
                                 output bit cut);
    longint transfer;
    bit toggle_before;
    wait_engine_ready();
    wait_cycles(16);
    set_answer_toggle(toggle);

    // Shift the stream by an odd number of cycles. A break shorter than five cycles would keep the phase, because
    // issue condition 3 delays the first shot after it by one edge.
    for (int attempt = 0; attempt < 4 && (last_issue_cycle % 2 != 0 || cyc - last_issue_cycle > 3); attempt++) begin
      stream_stop();
      wait_cycles(8 + attempt % 2);
      stream_start(2);
      wait_cycles(12);
    end
    toggle_before = answers_since_reset % 2;
    fork
      core_reset_after_transfer(0, offset, 4);
    join_none
    raw_start(1, ADDR_KERNEL_X, 32'h5A5);
    transfer = cyc + 2;
    fork
      begin
        wait_negedge_of(transfer + 1);
        if (last_issue_cycle != transfer - 1 || shots.size() == 0 || shots[$].accept != transfer)
          fail($sformatf("testbench: %s: no issue at edge -1 (last at %0d) or no shot accepted at edge 0", label,
                         last_issue_cycle - transfer));
        wait_negedge_of(transfer + 2);
        if (core_rst_n === 1'b1) begin
          go_lost();
          lost_holds++;
        end
      end
      timed_watch(label, 1, 100, result, 22);
    join
    while (core_rst_n !== 1'b1) @(negedge core_clk);
    if (result.transfer_cycle != transfer)
      fail($sformatf("testbench: %s transferred at the edge that ends cycle %0d, planned %0d", label, result.transfer_cycle, transfer));
    cut = check_cut(label, 1, result, placed_fall, toggle_before, 14, 18, 0);
  endtask

  task automatic cut_writes(input int phase);
    timed_access_t result;
    bit cut;
    int points = 0;
    int cuts = 0;
    hot_block(30, 30, 6, 6);
    stream_start(2);

    // Reference with the reset after the response has been taken
    cut_write_point("write, core reset after the response", 22 * period_ns, 0, result, cut);
    $display("FIGURE reset_cut_write_response_edge %0d", result.rise_edge);

    for (int i = 0; 0.1 + i < 20 * period_ns; i++) begin
      real offset = 0.1 + i;
      if (phase >= 0 && i % 2 != phase) continue;
      cut_write_point($sformatf("write, core reset %0.1f ns after the transfer", offset), offset, (i / 2) % 2, result, cut);
      if (cut) cuts++;
      points++;
    end
    stream_stop();
    wait_engine_ready();
    note($sformatf("%0d pausing writes with a core reset from the transfer to the response, %0d cut off", points, cuts));
    $display("FIGURE reset_cut_write_points %0d", points);
    $display("FIGURE reset_cut_write_cut_points %0d", cuts);
  endtask

  task automatic run_reset_cut();
    string access;
    int phase = -1;
    if (!$value$plusargs("access=%s", access)) access = "read";
    void'($value$plusargs("phase=%d", phase));
    bring_up(RESET_TICK_PRESCALE);
    if (access == "read") begin
      cut_reads();
    end else if (access == "write") begin
      cut_writes(phase);
    end else begin
      fail($sformatf("unknown access %s", access));
    end
  endtask

  //--------------------------------------------------------------------------
  // reset_release: the first access after a reset, and the answer toggle across a core reset

  // Release the later reset port here, and note the first axi_aclk edge after it
  task automatic note_release();
    release_time = $realtime;
    release_edge = -1;
    fork
      begin
        @(posedge axi_aclk);
        release_edge = $realtime;
      end
    join_none
  endtask

  // The readys may rise first at the fourth axi_aclk edge after the later reset port rises, or at the fifth when the
  // rise lies within 0.5 ns ahead of an edge
  int ready_edge_low;
  int ready_edge_high;

  function automatic int check_ready_edge(string label, realtime ready_rise);
    int count;
    bit close;
    if (ready_rise < 0 || release_edge < 0) begin
      fail($sformatf("%s: no ready seen after the reset", label));
      return -1;
    end
    count = 1 + $rtoi((ready_rise - release_edge) / (2 * period_ns) + 0.5);
    close = release_edge - release_time < 0.5;
    if (count < ready_edge_low) ready_edge_low = count;
    if (count > ready_edge_high) ready_edge_high = count;
    if (count < 4 || count > 5 || (count == 5 && !close))
      fail($sformatf("%s: ready rose at axi_aclk edge %0d after the reset port rose %0.3f ns ahead of an edge, expected edge 4%s",
                     label, count, release_edge - release_time, text_if(close, " or 5", "")));
    return count;
  endfunction

  // A read of GRID_SHIFT, a TICK_PRESCALE write and its read back, offered in the first cycle after a reset
  task automatic accesses_after_reset(input string label, input bit write_first, input bit [15:0] value);
    timed_access_t result;
    for (int j = 0; j < 2; j++) begin
      bit write = (j == 0) == write_first;
      string name = $sformatf("%s, %s", label, text_if(write, "TICK_PRESCALE write", "GRID_SHIFT read"));
      timed_access(write, write ? ADDR_TICK_PRESCALE : ADDR_GRID_SHIFT, value, name, result);
      expect_timed(name, write, result, 8, !write, registers.read_register(ADDR_GRID_SHIFT));
      if (j == 0) void'(check_ready_edge(name, result.ready_rise));
      if (write && result.response == RESP_OKAY) void'(registers.write_register(ADDR_TICK_PRESCALE, value, 4'hF));
    end
    timed_access(0, ADDR_TICK_PRESCALE, 0, {label, ", TICK_PRESCALE read back"}, result);
    expect_timed({label, ", TICK_PRESCALE read back"}, 0, result, 8, 1, registers.read_register(ADDR_TICK_PRESCALE));
  endtask

  // Core reset with the port idle, the answer toggle at `toggle`
  task automatic idle_core_reset_case(input real offset, input bit toggle, input bit write_first);
    string label = $sformatf("idle port, toggle %0d, core reset %0.2f ns after an axi_aclk edge", toggle, offset);
    set_answer_toggle(toggle);
    wait_cycles(4);
    @(posedge axi_aclk);
    #(offset);
    core_rst_n = 0;
    repeat (2) @(posedge axi_aclk);
    #(5.0);
    core_rst_n = 1;
    note_release();
    accesses_after_reset(label, write_first, 16'h1000 + 16'($rtoi(offset * 100)));
  endtask

  // Core reset between the edge that captures an answer (edge 4) and the next axi_aclk edge
  task automatic capture_reset_case(input real offset, input bit toggle, input bit write);
    timed_access_t result;
    bit [31:0] value = 32'h0000_0700 + 32'($rtoi(offset * 10));
    string label = $sformatf("%s, toggle %0d, core reset %0.2f ns after the capture edge",
                             text_if(write, "TICK_PRESCALE write", "GRID_SHIFT read"), toggle, offset);
    bit [31:0] expected = registers.read_register(ADDR_GRID_SHIFT);
    bit toggle_before;
    set_answer_toggle(toggle);
    toggle_before = answers_since_reset % 2;
    fork
      begin
        @(timed_transferred);
        wait_after_edge(4, offset);
        core_rst_n = 0;
        placed_fall = $realtime;
      end
    join_none
    raw_start(write, write ? ADDR_TICK_PRESCALE : ADDR_GRID_SHIFT, value);
    timed_watch(label, write, 100, result, 12);

    // Release once the response has been taken, so that the next access is offered in time
    @(posedge axi_aclk);
    #(5.0);
    core_rst_n = 1;
    note_release();
    if (!check_cut(label, write, result, placed_fall, toggle_before, 4, 8, expected))
      fail($sformatf("testbench: %s: the reset did not cut the access off", label));
    accesses_after_reset(label, !write, 16'h2000 + 16'($rtoi(offset * 100)));
  endtask

  // kind 0: core reset alone, 1: AXI reset alone, 2: both released together, 3: the core released one axi_aclk
  // cycle after the AXI side, 4: the AXI side released one cycle after the core
  task automatic release_case(input int kind, input real offset);
    string names[5] = '{"core reset", "AXI reset", "both resets", "core reset released last", "AXI reset released last"};
    string label = $sformatf("%s, released %0.2f ns after an axi_aclk edge", names[kind], offset);
    bit core = kind != 1;
    bit axi = kind != 0;
    timed_access_t result;

    // Both ports fall 3 ns after an axi_aclk edge, and the master keeps a read offered only through a core reset alone
    before_axi_edge_negedge();
    @(posedge axi_aclk);
    #(3.0);
    if (core) core_rst_n = 0;
    if (axi) axi_aresetn = 0;
    if (!axi) begin
      s_axi_araddr = ADDR_GRID_SHIFT;
      s_axi_arvalid = 1;
      s_axi_rready = 1;
    end
    repeat (3) @(posedge axi_aclk);
    if (kind == 3) begin
      #(offset);
      axi_aresetn = 1;
      @(posedge axi_aclk);
    end
    if (kind == 4) begin
      #(offset);
      core_rst_n = 1;
      @(posedge axi_aclk);
    end
    #(offset);
    core_rst_n = 1;
    axi_aresetn = 1;
    note_release();
    if (axi) raw_start(0, ADDR_GRID_SHIFT, 0);
    timed_watch(label, 0, 400, result);
    expect_timed(label, 0, result, 8, 1, registers.read_register(ADDR_GRID_SHIFT));
    void'(check_ready_edge(label, result.ready_rise));
  endtask

  task automatic run_reset_release();
    real cycle_offsets[5] = '{0.1, 4.3, 8.8, 13.1, 17.3};
    real release_offsets[7] = '{0.02, 3.1, 8.5, 8.75, 12.6, 17.0, 17.37};

    ready_edge_low = 99;
    ready_edge_high = -1;
    bring_up(RESET_TICK_PRESCALE);
    write_reg(ADDR_GRID_SHIFT, 7);

    // Port idle at the core reset, odd toggle first
    foreach (cycle_offsets[i]) begin
      idle_core_reset_case(cycle_offsets[i], 1, i % 2);
      idle_core_reset_case(cycle_offsets[i], 0, (i + 1) % 2);
    end
    note("core resets with the port idle done");

    // Core reset between the capture of an answer and the next axi_aclk edge
    foreach (cycle_offsets[i]) begin
      capture_reset_case(cycle_offsets[i], 0, i % 2);
      capture_reset_case(cycle_offsets[i], 1, (i + 1) % 2);
    end
    note("core resets after the capture of an answer done");

    // Earliest ready after each kind of reset
    // GRID_SHIFT is rewritten ahead of the AXI resets alone, so that their reads see a value that a reset would change
    for (int kind = 0; kind < 5; kind++) begin
      if (kind == 1) write_reg(ADDR_GRID_SHIFT, 7);
      foreach (release_offsets[i]) release_case(kind, release_offsets[i]);
    end
    note("earliest readys after the resets done");
    $display("FIGURE reset_release_first_ready_axi_edge_min %0d", ready_edge_low);
    $display("FIGURE reset_release_first_ready_axi_edge_max %0d", ready_edge_high);
    wait_engine_ready();
  endtask

  //--------------------------------------------------------------------------
  // axi_reset_write: AXI reset alone while a write is performed or lands in the core

  // The write takes effect when the core performs it or lands it at or before the first core_clk edge after
  // axi_aresetn falls, may at the second, and is dropped after that
  task automatic axi_reset_write_case(input bit pausing, input int fall_edge, input real offset, output bit landed);
    bit [9:0] address = pausing ? ADDR_KERNEL_X : ADDR_TICK_PRESCALE;
    bit [31:0] old_value = registers.read_register(address);
    bit [31:0] written;
    bit [31:0] data;
    int effect = pausing ? 3 : 2;
    int first_after = fall_edge + 1;
    string label = $sformatf("%s write, axi_aresetn %0.2f ns after edge %0d", text_if(pausing, "KERNEL_X[0]", "TICK_PRESCALE"), offset, fall_edge);
    timed_access_t result;

    // Both byte lanes differ between the two values, so a partial write shows
    if (pausing) written = old_value == 32'h0000_03C5 ? 32'hFFFF_FC3A : 32'h0000_03C5;
    else written = old_value == 32'h0000_33CC ? 32'h0000_CC33 : 32'h0000_33CC;

    drain();
    fork
      begin
        @(timed_transferred);
        wait_after_edge(fall_edge, offset);
        axi_aresetn = 0;
        placed_fall = $realtime;
        s_axi_bready = 0;
        s_axi_rready = 0;
        wait_cycles(3);
        axi_aresetn = 1;
      end
    join_none
    raw_start(1, address, written);
    timed_watch(label, 1, 40, result);
    while (axi_aresetn !== 1'b1) @(negedge core_clk);
    if (result.transfers != 1 || result.rises != 0)
      fail($sformatf("%s: %0d transfers and %0d responses, expected one transfer and no response", label, result.transfers, result.rises));

    read_reg(address, data);
    landed = data === written;
    if (!landed && data !== old_value)
      fail($sformatf("%s: read 0x%08h, neither the old value 0x%08h nor the written 0x%08h", label, data, old_value, written));
    else if (effect <= first_after && !landed)
      fail($sformatf("%s: dropped, although it is performed or lands at edge %0d and the first core_clk edge after the fall is edge %0d",
                     label, effect, first_after));
    else if (effect >= first_after + 2 && landed)
      fail($sformatf("%s: took effect, although it is performed or lands at edge %0d, two or more edges after the first core_clk edge after the fall (edge %0d)",
                     label, effect, first_after));
    if (landed) record_landed(address, written);

    // Issue is not left paused
    offer(random_shot_at(20, 20));
    drain();
  endtask

  task automatic run_axi_reset_write();
    real offsets[5] = '{0.02, 2.2, 4.35, 6.5, 8.67};
    string names[2] = '{"tick_prescale", "kernel_x0"};
    bit landed;
    bring_up(RESET_TICK_PRESCALE);
    foreach (names[kind]) begin
      int first_landing = -1;
      for (int fall_edge = 0; fall_edge <= 4; fall_edge++) begin
        string outcome = "";
        int count = 0;
        foreach (offsets[i]) begin
          axi_reset_write_case(kind == 1, fall_edge, offsets[i], landed);
          outcome = {outcome, landed ? "L" : "D"};
          count += landed;
        end
        note($sformatf("%s write, axi_aresetn after edge %0d at %0.2f to %0.2f ns: %s (L took effect, D dropped)", names[kind], fall_edge,
                       offsets[0], offsets[4], outcome));
        if (count == 5 && first_landing < 0) first_landing = fall_edge;
        $display("FIGURE axi_reset_write_%s_edge_%0d_landed %0d", names[kind], fall_edge, count);
      end
      $display("FIGURE axi_reset_write_%s_first_landing_edge %0d", names[kind], first_landing);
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
                            "core_reset", "axi_reset", "random", "reset_ready", "axi_reset_pause", "dense",
                            "contacts", "busy_runs", "access_timing", "reset_cut", "reset_release", "axi_reset_write"})) begin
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
    bus_noise = 32'h2545_f491 ^ (value * 32'h9e37_79b9);
  endfunction

  // Exact match of the test name, because $test$plusargs also accepts a longer name that starts with it
  function automatic bit selected(string name);
    string value;
    return $value$plusargs("test=%s", value) && value == name;
  endfunction

  // One process for each test keeps every coroutine a moderate size
  // The sign-off bench takes twelve runs at most, so related tests share a run, each starting from its own
  // reset and bring-up.
  initial if (selected("workload")) begin
    seed_process();
    run_workload();
    finish_run();
  end

  initial if (selected("hazards")) begin
    seed_process();
    run_hazards();
    run_busy_runs();
    finish_run();
  end

  initial if (selected("edges")) begin
    seed_process();
    run_edges();
    finish_run();
  end

  initial if (selected("backpressure")) begin
    seed_process();
    run_backpressure();
    run_dense();
    finish_run();
  end

  initial if (selected("registers")) begin
    seed_process();
    run_registers();
    run_access_timing();
    finish_run();
  end

  initial if (selected("aliasing")) begin
    seed_process();
    run_aliasing();
    finish_run();
  end

  initial if (selected("decay")) begin
    seed_process();
    run_decay();
    finish_run();
  end

  initial if (selected("core_reset")) begin
    seed_process();
    run_core_reset();
    run_reset_ready();
    run_reset_release();
    bring_up(RESET_TICK_PRESCALE);
    cut_reads();
    cut_writes(-1);
    finish_run();
  end

  initial if (selected("axi_reset")) begin
    seed_process();
    run_axi_reset();
    run_axi_reset_pause();
    run_axi_reset_write();
    finish_run();
  end

  initial if (selected("random")) begin
    seed_process();
    run_random();
    finish_run();
  end

  initial if (selected("reset_ready")) begin
    seed_process();
    run_reset_ready();
    finish_run();
  end

  initial if (selected("axi_reset_pause")) begin
    seed_process();
    run_axi_reset_pause();
    finish_run();
  end

  initial if (selected("dense")) begin
    seed_process();
    run_dense();
    dense_contacts();
    finish_run();
  end

  initial if (selected("contacts")) begin
    seed_process();
    dense_bring_up();
    dense_contacts();
    finish_run();
  end

  initial if (selected("busy_runs")) begin
    seed_process();
    run_busy_runs();
    finish_run();
  end

  initial if (selected("access_timing")) begin
    seed_process();
    run_access_timing();
    finish_run();
  end

  initial if (selected("reset_cut")) begin
    seed_process();
    run_reset_cut();
    finish_run();
  end

  initial if (selected("reset_release")) begin
    seed_process();
    run_reset_release();
    finish_run();
  end

  initial if (selected("axi_reset_write")) begin
    seed_process();
    run_axi_reset_write();
    finish_run();
  end


endmodule
