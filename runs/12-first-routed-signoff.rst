First routed layout and whole sign-off run
==========================================

Commit "Scale the final and ECO parasitics for the slow and fast corners as
sign-off does" (flow) on the frozen RTL: ``make route`` from the clock-tree
database of the build folder, then ``make final gds views memories
memories-fails scan-sim scan-sim-fails xprop xprop-fails measure`` and
``signoff run signoff/cec_engine.toml --record -j 8``. Every stage on eight
threads. The build folder already held synthesis through the clock
tree, made by make from the same scripts and RTL, and make reran global
route because its script had changed. Nobody has yet run a single
``make signoff`` from a clean checkout (about 5.5 hours).

Global route
------------

Global route and repair with Metal2 and Metal3 at 0.45 and 0.35 took 3,246 s
(a scratch route ran beside it) and gave the scratch run's figures of
``runs/10`` to the picosecond::

    groute: repaired       slow setup WNS   -0.431  TNS     -0.962  hold WNS    0.082
    groute: repaired       fast setup WNS    1.539  TNS      0.000  hold WNS    0.002

Detailed route
--------------

Nine iterations (``-droute_end_iter 8``), no antenna round; 2 h 47 min of
routing, 10,412 s for the stage::

    iteration    0       1       2       3      4      5      6      7     8
    violations   45537   22995   22754   3952   1521   1102   968    733   636
    minutes      30.8    28.8    23.7    22.0   11.8   13.2   12.2   -     17.0

(Iteration 7's time line was lost from the log.) The counts equal the
scratch run's on six threads. Of the 636 markers left, 348 are Metal2
spacing, 223 Metal2 shorts, 38 Metal3 spacing, 26 Metal3 shorts and 1 a
Metal4 short. ``check_antennas`` finds 35 nets in violation.

Final stage
-----------

Extraction with the kit's pattern rules (capacitance times 1.12 at slow and
0.88 at fast, as the sign-off run takes it)::

    final: extracted      slow setup WNS   -1.795  TNS   -228.966  hold WNS   -0.086
    final: extracted      fast setup WNS    1.643  TNS      0.000  hold WNS   -0.065

Setup is 1.36 ns worse than the global-route estimate. The worst path runs
from ``u_bank_5/captured_word[54]`` through the forwarding compare at the
spine and back to ``u_bank_5/selected_factor[8]``, with ``sg13g2_nand3_1``
and ``sg13g2_o21ai_1`` cells driving routed nets of 245, 262 and 175 um and a
chain of six wire buffers. On its nets the extracted wire capacitance at the
slow corner is 0.24 to 0.26 fF/um of routed length (0.060 pF on 245.7 um,
0.065 pF on 262.1 um, 0.096 pF on 395.4 um, 0.176 pF on 734.5 um), where the
platform's layer RC that placement, the tree and global route time with gives
0.17 fF/um: on these nets the flow's estimates are about 40% light at the
slow corner. Over the whole layout the sign-off run reports 1,144.07 pF of
wire at slow on 5,585,839 um of wire (0.205 fF/um), 18% above the layer RC.

Measured (``make measure``, extracted parasitics)::

    standard cells without fill   1,327,295 um2 in 89,552 cells
    utilisation of the free core  64.3%

    Clock     Corner  Registers  Insertion  Earliest  Latest  Skew (ns)
    axi_aclk  slow    73         3.536      3.522     3.778   0.256
    axi_aclk  fast    73         1.519      1.509     1.613   0.104
    core_clk  slow    6930       3.524      3.264     4.082   0.818
    core_clk  fast    6930       1.496      1.365     1.800   0.436

The routed layout picture is ``runs/route.png``.

Own checks on the final netlist and GDS
---------------------------------------

=============================  ===============================================
Check                          Result
=============================  ===============================================
scan shift simulation          PASS, all eight chains of the final netlist
scan shift, two links swapped  FAIL (589 misses), as it should
four-state reset check         PASS on the final netlist
four-state, resets removed     FAIL, as it should
memories                       PASS, 6 of 6 items (netlist, LEF list, GDS)
memories, one 1024x32          FAIL, 2 of 6 items, as it should
views                          GDS, LEF abstract, Liberty at slow, typical and
                               fast (one corner a session), netlist, SPEF for
                               each corner, SDC for each mode
=============================  ===============================================

Sign-off run
------------

``signoff run signoff/cec_engine.toml --record -j 8`` on the final database
and GDS took 4,490 s (DRC 4,470 s of it, beside the rest) and wrote
``runs/signoff.csv``. Verdict: SIGNOFF FAIL (not signed off).

Passed outright: lock, design, size, bench, coverage, mutants (28 of 30, 19
of 20). Every item passed, and only the stale pending row failed, in
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power,
ir, the IR-drop goal, corners, parasitics, sdc, constrained, exceptions and
record; those rows are removed from ``signoff/pending``. Figures: power
97.44 mW on the bench workload (SRAMs 39.74 mW, clock 25.87 mW), static IR
drop 0.216% (2.59 mV).

Open, each with a row in ``signoff/pending``:

=============  ==============================================================
Class          Figure
=============  ==============================================================
routing        426 rule markers (187 Metal2 spacing, 197 Metal2 shorts, 17
               Metal3 spacing, 24 Metal3 shorts, 1 Metal4 short), 400 of them
               in the spine and 80 naming a table entry clock net; 83 shorts
antenna        35 nets
drc            128: 108 M2.b, 8 M2.a, 12 M3.b (density not checked by the run)
lvs            35 shorts
slack          setup -1.7947 ns func slow (308 of 15,497 endpoints, 227.6 ns
               in all); hold -0.0858 slow, -0.0309 typical, -0.0654 fast;
               removal in shift mode -0.0116 typical, -0.0404 fast
               (axi_aresetn to u_axi_reset.stage2)
clocks         clock pin slew at typical up to 464 ps (limit 150), 50 pins
electrical     slew over 0.75 ns at 4,396 pins slow, 98 typical, 20 fast
               (worst 6.31 ns on the test_mode net); scan_in[6] and
               scan_in[7] reach logic with no buffer
=============  ==============================================================

ECO
---

The ECO stage was not run on this database. On the trial layout of
``runs/11`` its repair resized 518 cells and added 210 buffers on the
extracted parasitics, and changed 2,293 nets; its incremental global route
of the 1,933 stripped nets had not ended after about an hour, and the run
was stopped.

Causes found and next steps
---------------------------

- The ``test_mode`` input buffer, an ``sg13g2_buf_1``, drives 14 loads across
  the die (0.925 pF of wire): slew 6.3 ns at the slow corner. The net is
  held by case analysis in the flow, so ``repair_design`` leaves it; it needs
  a buffer tree built with the case analysis lifted.
- The flow's layer RC is about 40% light against the sign-off extraction at
  the slow corner, so the repairs of placement, the tree and global route
  leave small drivers on long nets, and the routed layout misses setup by
  1.8 ns and slew at 4,396 pins. The layer RC is to be correlated with the
  pattern-rule extraction (per layer, with the corners' 1.12 and 0.88), and
  the flow rerun from placement.
- The 636 router markers and 35 antenna nets are for an ECO with a bounded
  incremental route, once timing is near.
