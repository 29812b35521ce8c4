RTL path fixes at placement
===========================

The placement of "Placement repair and broadcast nets" left four groups of
paths that the flow could not repair. Each was fixed in the RTL without moving
any port-visible cycle, and all ten testbench runs still pass.

.. list-table::
   :header-rows: 1

   * - Path
     - Cause
     - Fix
     - Slack before (ns)
     - Slack after (ns)
   * - intake head to the router's issue stage
     - 8:1 entry mux, origin subtract, shift and range check in series
     - copies of the last accepted record and of the head feed the
       coordinate logic; the range check runs beside the subtract
     - -0.734
     - +1.346
   * - centre-write decode to SRAM ``A_BM`` of bank 7
     - decoded in the router in the write cycle, 13 slew buffers across the
       die
     - each bank registers its own write enable, word, half and access one
       stage earlier
     - -0.479
     - +1.441
   * - table round trip into ``selected_factor``
     - epoch and index selects shared from the spine
     - each bank captures its own epoch and index selects; forward factor
       copied beside each multiplier
     - -0.443
     - -0.311
   * - predictor products and sums
     - generic multiply and sum mapped to ripple chains
     - Booth digits recoded an edge early, explicit carry-save trees
     - -0.309
     - +0.446

Every SRAM input now has at least 0.5 ns of slack, which the early SRAM clock
of the clock tree takes away again.

Placement at slow after the fixes (``make place report``, deterministic at
eight threads; the same figures came from two runs)::

    PLACE setup_wns_slow_ns                  -0.335
    PLACE setup_tns_slow_ns                  -5.028
    PLACE hold_wns_fast_ns                   -0.176
    PLACE shot_in_slack_slow_ns              0.121
    PLACE utilisation_free_core_pct          58.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS, slow (ns)
     - -0.734
     - -0.335
   * - TNS, slow (ns)
     - -8.701
     - -5.028
   * - shot input slack (ns)
     - -0.012
     - +0.121
   * - flip-flops
     - 6,213
     - 6,947
   * - placed cell area (um2)
     - 1,157,527
     - 1,198,643

The remaining misses are the data inputs of ``ORIGIN_X``, ``ORIGIN_Y``,
``TICK_PRESCALE``, ``EXPIRY_INDEX`` and ``GRID_SHIFT`` (their byte-lane merge
still reads the register back, -0.34 to -0.14 ns), the register read mux into
``acknowledge_rdata`` (-0.26 ns) and the table round trip of banks 0, 2 and 4
(-0.31 to -0.14 ns, the table sits about 1.5 ns of wire from bank 0). Hold is
not repaired before the clock tree.

Placement repair still builds single-drive fanout trees and chains of 25 to
36 single-fanout rebuffer cells on some side paths, which moved the same path
by 0.3 to 0.5 ns between RTL versions. The clock-tree stage removes such
chains after its repair; placement does not yet.
