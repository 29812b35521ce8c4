Design review
=============

The plan of the engine was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundary and the corners, the clock and power plans, and the
engine's own hazards. Each row below is a case that failed on the plan, the
fix that the specification now carries, and the testbench run or flow run that
covers it. Testbench runs are named by their ``+test=`` argument.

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
       offered at the service rate.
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
