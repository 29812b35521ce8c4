Design review
=============

The plan of the engine was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundary and the corners, the clock and power plans, and the
engine's own hazards. Each row below is a case that failed on the plan, the
fix that the specification now carries, and the testbench run or flow run that
covers it. Testbench runs are named by their ``+test=`` argument. Of the
last eight rows, five are faults of release 1.1 (the fifth found while the
mend of the fourth was tested), and three were found when the changes that
mend them (the left-out centre write, the read phase and the reset crossings
of the register port) were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A reset of one domain alone broke the toggle handshake. After an odd
       number of writes a core reset zeroed the core's toggle, so the last
       write was replayed after release, and a reset between acceptance and
       sampling lost a write so that BVALID never came.
     - serious
     - Both ends of the handshake are cleared while either domain is in
       reset. An accepted access cut off by a core reset is answered with
       SLVERR.
     - ``core_reset``, ``axi_reset``
   * - With 6 lanes an even/odd slot rule gave a 4-cycle interval, and
       dropping parity let a read land on the write edge of an earlier shot.
     - serious
     - The centre write is always at R + 5, no read issues on an edge that
       carries a write (issue condition 3), and hazards are classed by read
       distance.
     - ``hazards``
   * - The lane-count rule (nearest 32,000 cells) could pick 6 lanes and break
       the 2-cycle interval that the throughput requirement and the locked
       goal state.
     - serious
     - The cells are counted at the first synthesis with 9 and with 6 lanes,
       and the block is built with 9 lanes, which the throughput requirement
       needs and the cell ceiling allows.
     - first synthesis record in runs, ``workload``
   * - A 12-bit stamp aliases after 4096 ticks, so a cell left alone for a
       stripe looked young again.
     - serious
     - Each bank sweeps its words in free edges and writes expired cells back
       as zero, dropping the write when a centre write to the cell lands in
       between. Table entries from the expiry index up are zero.
     - ``aliasing``
   * - Holding ``scan_en`` constant in both modes left the scan enable net
       untimed and fails the constrained check.
     - serious
     - Shift mode holds only ``test_mode``. ``scan_en`` is timed as an input
       under the shift budget.
     - sign-off timing in shift mode, scan shift simulation
   * - The cell area was underestimated (0.65 against about 0.86 mm2), which
       put the drawn core at 66% utilisation.
     - serious
     - Utilisation is defined over the core left free by the SRAMs and their
       halos, and the core is derived from the first synthesis at 52%.
     - floorplan check in CI, first synthesis record in runs
   * - Five SRAM heights with halos did not fit the drawn 1.33 mm core and
       left about six rows per bank strip.
     - serious
     - The core height comes from the SRAM stack with its channels. Each
       channel holds two fences of 27 rows back to back, each sized for its
       bank at 55% and as wide as the SRAM, and bank 8 stands on the north
       core edge at the head of the spine with its fence across the spine.
     - floorplan check in CI; placement and global-route records in runs
       ("Bank fences applied after global placement", "Bank 8 on the north
       edge"); routed layout in runs ("First routed layout and whole sign-off run")
   * - Shots queued behind a burst broke the 14-cycle latency (the fifth of
       five back-to-back shots took 15 or 16 cycles).
     - serious
     - Latency is defined from input handshake to output handshake with the
       output ready, per queue depth. The 14-cycle bound applies to shots
       offered at the service rate, except on the runs that issue condition 6
       of the specification holds.
     - ``workload`` (latency figure), ``backpressure`` (per depth)
   * - The shot input pins sat on the far side of an SRAM from the intake, a
       1 mm detour on a 2.3 ns path.
     - lesser
     - The shot input pins are placed at the west end of the south band
       beside the intake.
     - placed timing of the shot input paths, pin-side check in CI
   * - A register write during traffic could split one shot between two
       register sets (the forwarded factor is read early, X and Y a cycle
       apart).
     - lesser
     - A write to kernels, table, origin, grid shift or expiry index pauses
       issue and lands after the shots in flight.
     - ``registers``
   * - A commanded grid clear could race the last centre write.
     - lesser
     - The clear waits for the last centre write, then holds issue.
     - ``registers``
   * - Several budgets were optimistic: SRAM read 1.16 ns before the early
       clock, shot input 2.3 ns after setup and derate, table round trip up
       to 6 ns, and the loop needed a tree multiplier.
     - lesser
     - The budgets are corrected in the specification, the stamp bits face
       the spine by mirroring the east banks, and the loop uses a carry-save
       multiplier.
     - placed and clock-tree timing at slow and fast
   * - One result register per bank was questioned at interval 2.
     - lesser
     - None needed. At interval 2, shot N + 1 registers its result only after
       shot N + 2 has passed its substitution stage, so one result register
       per bank holds every value that a later shot needs.
     - ``hazards``
   * - A cell hit more often than every 64 ticks never decayed, because each
       write reset its stamp and the lost ticks were never counted.
     - serious
     - The table index counts the 64-tick boundaries between the two stamps
       (``S[11:6] - Sc[11:6]``), so each boundary is counted once.
     - ``decay``
   * - A shot stamped at acceptance that waited behind a stalled output was
       zeroed by the sweep, and after a long stall wrote a stale stamp that
       aliased.
     - serious
     - Shots are stamped at their issue edge with the tick counter that the
       sweep uses.
     - ``backpressure``, ``aliasing``
   * - Shots centred in one bank at the 2-cycle interval left that bank's
       sweep no free edge, so no least prescaler existed.
     - serious
     - Issue pauses when a bank has had 30 busy edges in a row (issue
       condition 6), which leaves every bank a free edge in every 34 edges and
       gives the least prescaler in the specification.
     - ``aliasing``
   * - At 6 lanes a read restricted to R + 3k made a shot accepted four
       cycles after another wait two more cycles, giving 15 cycles.
     - serious
     - The block is built with 9 lanes. No read phase is fixed: a read may
       issue on any edge allowed by the issue conditions, so no shot waits
       for a slot phase.
     - ``workload``, ``backpressure`` (varied spacing)
   * - Shots centred in one cell wrote that cell's bank at every odd edge, so
       after about 15 shots the busy-run rule held issue. Fills of shots
       smaller than a cell ran at 0.47 to 0.49 shots per cycle with latency
       up to 28 cycles.
     - serious
     - A shot leaves its centre write out when the shot issued two edges
       after it has the same centre cell, which takes the result through
       the forward and writes the cell itself. A run on one cell writes it
       once.
     - ``dense`` (one cell, raster at ``GRID_SHIFT`` 10)
   * - A contact array at a pitch of three cells centres every shot in one
       bank on a new cell. The bank is read at every even edge and written
       at every odd edge, so the busy-run rule holds issue before the 19th
       shot and after every 18 shots from then on, and latency grows until
       the intake buffer fills.
     - serious
     - Open. The design misses the required rate and latency on this
       pattern, and ``signoff/pending`` lists the miss. A bank with no free
       edge can neither read nor write the words that the run leaves alone,
       so an exact fix needs at least one bit per word outside the SRAMs.
       The fix tried in ``runs/27`` (an expiry map of two bits per word and
       stamps in 64-tick steps) keeps the rate but adds 13.9% of cell area,
       which puts the frozen outline at 59.9% utilisation against 52%.
     - ``contacts``, against the offered rate and 14 cycles; fails (2.110
       cycles, latency 28)
   * - With 9 lanes, a shot that arrived one cycle late after a free issue
       slot issued three edges after the shot before it. Its read then fell
       on the centre-write parity, and issue condition 3 held every later
       issue three edges apart while shots waited (38.3 Mshot/s, latency 34
       cycles on a random workload).
     - serious
     - At two-edge spacing no shot issues three edges after another, so the
       reads keep their phase and the late shot waits one cycle once.
     - ``dense`` (late shots)
   * - An AXI4-Lite ready stayed high after ``core_rst_n`` fell, so a
       transfer was taken while the core was in reset.
     - serious
     - The handshake reset clears the ready flip-flops directly.
     - ``reset_ready``
   * - Three flip-flops took the asynchronously asserted handshake reset as
       data and could disagree at an edge, leaving a transfer unanswered or
       answering one that never took place. An answer cleared by a core
       reset could be taken as OKAY.
     - serious
     - ``link_up`` is the only flip-flop that samples the handshake reset,
       a transfer is confirmed by it one edge later, and the core's answer
       is captured and checked against ``link_up`` two edges later.
     - ``reset_ready``, reasoning under Reset crossings in the
       specification
   * - An AXI reset cleared the core end of the handshake at any point of a
       core_clk cycle, and that end reaches issue, the intake pop and the
       register write enables through logic alone, so a record could be
       lost or doubled, issue could stop for good or a register take a
       value never written.
     - serious
     - The core's copy of ``link_up`` (``core_link``) clears that end at a
       core_clk edge and gates every pending access.
     - ``axi_reset_pause``, reasoning under Reset crossings in the
       specification
   * - A ``core_rst_n`` fall late in an axi_aclk cycle can reach
       ``link_up`` before the edge while the ready's fall reaches the
       master after it, so the master waits for a response that never
       comes.
     - lesser
     - The integration notes give the part of the axi_aclk cycle in which
       ``core_rst_n`` may fall, from the delay to the readys.
     - ``scripts/reset_paths.tcl`` on the layout; not simulated with delays
   * - The documents left open which transferred writes still take effect
       after an AXI reset alone, at which edge ``core_link`` falls, when an
       access counts as cut off and when the readys can first rise after a
       reset.
     - lesser
     - The interface and the specification state each in edges.
     - ``axi_reset_pause``, ``access_timing``, ``reset_ready``
