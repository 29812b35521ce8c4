Verification
============

The engine is verified against a bit-exact reference model by one
self-checking testbench, ``cec_engine_tb``, written from the specification
alone. The model (``tb/cec_model.sv``) keeps the grid with unbounded time
stamps and no sweep, which the specification shows to give the same results
as the RTL. The testbench follows the six issue conditions cycle by cycle from
what it sees at the ports, so it knows every shot's issue edge and stamp, and
it checks every output record bit for bit, ``shot_in_ready`` in every cycle
and the cycle in which ``shot_out_valid`` rises.

Where a pausing register write lands during traffic, the landing edge depends
on the handshake and is not specified. The testbench then finds the one shot
at which the write took effect and requires that exactly one boundary matches
the outputs. Every run has a watchdog, an AXI4-Lite protocol monitor and
progress lines, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

Run ``make bench`` (``tests/run_bench.sh``) to build the testbench with the
sign-off's Verilator options and run every entry. The sign-off bench takes
twelve runs at most, so some runs hold two tests, each from its own reset and
bring-up, and every test can also be run alone by its name. ``make bench``
runs ``contacts`` as a thirteenth run of its own, which the sign-off bench
leaves out; ``make contacts`` runs it alone as one of the project checks of
``make signoff``. The times are
those of one run on the RTL at commit "Test the access timing and every
reset point of an access".

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Time (s)
   * - ``workload``
     - 4,000 shots offered every two cycles with the output ready, realistic
       table and kernels; prints ``FIGURE shot_interval_cycles`` (2.000) and
       ``FIGURE latency_cycles`` (12); its activity gives the power workload
     - 0.29
   * - ``hazards``
     - one cell, the other half of its word and another word of its bank at
       read distances 2, 4 and 6 (pairs offered at 3 and 5 read one edge
       later); long runs on one cell. Then ``busy_runs``: in every bank,
       streams alternating between two cells with busy runs from 10 to more
       than 30 edges, where condition 6 must hold issue exactly where the
       issue rule says; chains of shots on one cell, each written once by
       its last shot (checked at the SRAM pins in ``make bench`` only,
       because the sign-off bench may not reach inside the design)
     - 0.98
   * - ``edges``
     - grid edges and corners, shots outside on every side, saturation of
       charge, decay product, offsets and X and Y, grid shift 0 and 15; fails
       if a saturation case is not reached
     - 0.08
   * - ``backpressure``
     - long and random output stalls, bursts offered every cycle (latency
       12 + j for shot j), waiting shots stamped at issue. Then ``dense``,
       shots offered exactly every two cycles: 2,000 centred in one cell, a
       raster of 2,304 at ``GRID_SHIFT`` 10, 2,000 random centres with one
       offer left out and the next shot a cycle late in every 40, each
       held to the offered rate and 14 cycles
     - 0.73
   * - ``registers``
     - every register with partial strobes, reset values, unlisted and
       read-only addresses, kernel and table writes and a grid clear during
       traffic, a write and a read offered together. Then
       ``access_timing``: every figure of the access timing in the interface
       (the edges at which TICK and STATUS are sampled and a new
       ``TICK_PRESCALE`` is compared, the stop, landing and resume of pausing
       writes and grid clears on an idle engine and with the last issue at
       each edge from -1 to 2, the response edge, ``STATUS.CLEAR_BUSY`` over
       the clear)
     - 0.86
   * - ``aliasing``
     - cells left for more than 4,096 ticks while the sweep runs, a sweep
       racing a centre write, a long stream on three cells of one bank; fails
       if the busy-run hold never acts
     - 1.27
   * - ``decay``
     - a cell hit more often than every 64 ticks, a table of the form
       0x8000 a^i, decay products at the cut-off bit in every bank
     - 0.74
   * - ``core_reset``
     - core reset alone with shots flowing and an AXI4-Lite write and read
       outstanding (both answered SLVERR), then an access and a shot in the
       first cycle after release. Then ``reset_ready``: ``core_rst_n``
       falling 100 ps after the core_clk edge between two axi_aclk edges
       while a ready is high, a 319 ps pulse, and falls just before and after
       the edge that raises the readys; every AXI4-Lite ready must be low at
       the next edge, and each access transferred and answered exactly once.
       Then ``reset_release`` (a core reset with the port idle and the
       answer toggle at either value, and 35 releases of one or both resets,
       the first ready at the fourth axi_aclk edge) and ``reset_cut``
       (``core_rst_n`` falling at 261 points 1 ns apart over a read and a
       pausing write, each answered once, SLVERR with zero data at the
       documented edge when cut off)
     - 3.64
   * - ``axi_reset``
     - AXI reset alone with shots flowing and a write in progress, then an
       access and a shot in the first cycle after release. Then
       ``axi_reset_pause``: ``axi_aresetn`` falling 1.3, 4.3 and 7.9 ns into
       a core_clk cycle at every edge of the drain of a pausing write with
       shots waiting; no record lost or doubled, every register unchanged or
       holding exactly the written value. Then ``axi_reset_write``:
       ``axi_aresetn`` falling at five points after each of edges 0 to 4 of a
       ``TICK_PRESCALE`` and a ``KERNEL_X[0]`` write, no response and the old
       or the new value whole
     - 0.87
   * - ``random`` (seeds 1 to 3)
     - random shots, stalls and register traffic
     - 0.25 to 0.27
   * - ``contacts``
     - a contact array at a pitch of three cells (30 by 7 contacts, every
       centre in bank 0 on a new cell, one neighbour of each charged first),
       offered every two cycles and held to the offered rate and 14 cycles
       like the dense patterns; fails on the current RTL (2.110 cycles,
       latency 28), a miss listed in ``signoff/pending``
     - 0.09

The runs print ``FIGURE`` lines that sign-off collects, among them the
response time of an access on an idle engine (``reset_ready_*``), the first
landing edge of a write that an AXI reset cuts (``axi_reset_pause_*``) and
the interval and latency of each dense pattern (``dense_*``).

Each check of the testbench was seen to fail on a stand-in engine with one
defect put in: a pipeline one cycle longer, stamps taken at acceptance, issue
conditions 3 and 6 ignored, nine shots in flight, a nine-entry intake, a
prescaler off by one, an unlisted address answered OKAY, kernels read back
without sign extension, a 400-cycle clear, a read served before a waiting
write, a dropped write response, registers not reset by a core reset, and Y
corrupted at its lower bound. ``reset_ready`` and ``dense`` fail on the RTL
of release 1.1 (a ready high at the edge after ``core_rst_n`` fell, and
intervals of 2.112 and 2.062 cycles with latency 28 on the one-cell and
raster patterns), and ``dense`` fails on an issue rule without the read-phase
condition (interval 3.000 cycles, latency 34). ``busy_runs`` fails on a
busy-run counter with one bit stuck at 1, on a busy limit of 29, on a centre
write that is never left out and on a written stamp with one bit inverted,
and ``backpressure`` fails on an intake that reports full at seven entries.
The access-timing and reset checks fail on a TICK or STATUS read one cycle
old, a prescaler compared an edge late, issue stopped an edge late, a landing
an edge late, a 511-cycle clear, ``CLEAR_BUSY`` low in the clear's last
cycle, an answer captured an axi_aclk edge late, RVALID raised an edge early
after a capture, ``acknowledge_seen`` following the toggle only while an
access waits, ``core_link`` taken through two flip-flops, readys not gated by
``link_up``, a cut-off write answered OKAY and a kernel byte lane written an
edge late.

Not checked:

- the port levels in seven cycles of the ``core_reset`` run, where the issue
  edges of the shots that the reset flushed are unknown, and
  ``STATUS.IDLE`` during a clear;
- the races of a reset edge inside a clock cycle between flip-flops of one
  domain, which a zero-delay simulation cannot show. The reset tests drive
  each case itself, and the specification (Reset crossings) gives the
  reasoning;
- whether a write that an AXI reset cuts lands at the second core_clk edge
  after ``axi_aresetn`` falls, which the ports cannot tell from a landing at
  the first;
- a busy limit of 31 instead of 30, which gives the same issue edges at the
  two-cycle interval.

Mutants
-------

The sign-off mutant check (in CI) catches 29 of 30 mutants over all modules
and 19 of 20 in control logic at commit "Test the access timing and every
reset point of an access". Two mutants survive, and neither can be seen at
any port:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 23
     - bit 1 of bank 3's product sum inverted before the final add
     - In the Booth tree bits 0 and 1 of the product each receive a single
       bit, so the carry word is zero there and the inversion changes only
       bit 1 of the product, which the shift by 15 drops without a carry.
       200,000 random products of a model of the tree showed no exception.
   * - 96
     - bank 7's sweep read enable stuck at 1
     - The capture register loads only after a read that a shot or the sweep
       asked for, and the next real read overwrites the SRAM output before
       any capture, so an extra read shows only at the SRAM's own pins.

The RTL of the reset crossings and the left-out centre write renumbered the
draw, so mutants 23 and 96 are mutants 26 and 98 of the draw at release 1.1.
The first draw on the new RTL left two more alive, and each was then caught
by a better test: mutant 30 (RVALID raised in the state after the capture of
an answer, when ``link_up`` is low) by ``reset_cut``, and mutant 99 (bit 4 of
bank 5's busy-run counter stuck at 1) by ``busy_runs``, once the left-out
write had broken the long one-cell runs of the other tests. Earlier
survivors caught by better tests are described in the commit history.

Coverage
--------

The sign-off coverage check (in CI) reaches 100% of lines (612 of 612) and
99.66% of branches (293 of 294) over the twelve runs at commit "Test the
access timing and every reset point of an access", with no exclusion. Not
reached: the ``test_mode`` arm of the reset bypass in
``rtl/cec_reset_sync.sv``, which only scan mode selects; the scan shift
simulation of the final netlist runs with ``test_mode`` high.


Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail
   * - ``make contacts``
     - the testbench run ``contacts`` on the RTL, in its own build folder,
       held to the offered shot interval and to 14 cycles of latency;
       ``make signoff`` runs it after the sign-off command
     - fails on the current RTL (2.110 cycles, latency 28, the miss listed
       in ``signoff/pending``); passes on the RTL of the expiry-map trial in
       ``runs/27`` (2.000 cycles, latency 12)
   * - ``make check-floorplan``
     - utilisation, SRAM rows, orientations and halos, pin sides, supply
       pins on TopMetal1, routing layers, every flip-flop a scan flip-flop,
       no 1024x32 SRAM in any netlist, LEF, DEF or instance
     - ``make check-floorplan-fails`` (one SRAM turned, one cell in a halo)
   * - ``make check-constraints``
     - ``check_setup`` in both modes on the placed design, and no name that
       matches nothing
     - ``make check-constraints-fails`` (func constraints without the shot
       output delays)
   * - ``scripts/scan_shift_sim.sh``
     - shifts a pattern through all eight chains of a netlist in shift mode
       and checks every bit and each chain's length
     - ``--swap`` (two scan links exchanged)
   * - ``scripts/xprop_check.sh``
     - four-state simulation in Icarus in which no control output may be
       unknown after reset
     - ``--no-reset``
