Mended reset crossings and issue rule, routed
=============================================

The RTL of commit "Keep the read phase at two-edge spacing" (``d900939``)
mends the register port's reset crossings, leaves out the centre write that
the next shot supersedes, and keeps the read phase at two-edge spacing. The
flow scripts and constraints are those of release 1.1 (``f6cd800``). This run
started from an empty build folder on a machine of the same kind as before,
with the threads pinned in the flow: eight for every stage but the detailed
routes (fourteen).

.. image:: route_25.png

The picture is ``scripts/measure_layout.tcl``'s of ``9_route.odb``.

Stages
------

=================  ========  ===============================================
Stage              Time (s)  Result, as the stage prints it
=================  ========  ===============================================
synthesis          145       71,329 logic cells (121,469 with ABC's
                             buffers), 7,026 flip-flops, nine SRAMs
floorplan to grid  23
placement          382
scan stitching     73
clock tree         845       setup -0.093 ns slow, hold +0.167 / +0.080 ns
global route       2,038     0 overflow; routed -1.622 ns (TNS -588.4),
                             repaired -0.204 ns (TNS -1.522), hold +0.190 /
                             +0.080 ns
detailed route     4,275     4 router markers, 37 antenna nets; 44,509
                             decap cells, 1.380 nF
ECO round 1        3,703     extracted before -0.627 ns (TNS -4.971), hold
                             +0.006 ns fast, 29 slew violations, 37 antenna
                             nets; repaired +0.027 ns, 5 drivers upsized and
                             5 nets split for slew, 432 nets changed;
                             antenna rounds 36, 1, 0; 1 router marker
ECO round 2        1,392     extracted before -0.124 ns (TNS -0.374), 4 slew
                             violations, 0 antenna nets; repaired +0.044 ns,
                             124 nets changed; 0 markers
ECO round 3        1,470     extracted before -0.086 ns (TNS -0.095), hold
                             +0.051 ns fast, 0 slew violations, 0 antenna
                             nets; repaired +0.009 ns, 44 nets changed; 0
                             markers, 0 antenna nets
clock slew         904       240 clock pins over 0.130 ns at typical before,
                             142 buffers on 59 nets, 0 over 0.150 ns after
                             (worst 0.118 ns); core_clk registers 1.499 to
                             2.151 ns at typical
ECO round 4        1,271     extracted before -0.349 ns (TNS -0.396), hold
                             -0.121 ns fast; 202 nets changed; after +0.052
                             ns, hold +0.003 ns fast
ECO round 5        142       nothing to repair, written through
final, GDS, views  144, 16,
                   492
=================  ========  ===============================================

ECO round 3's database was not extracted apart, so its slack after the
reroute is known only through ECO round 4, which read the clock-slew stage's
database after it.

The worst path after the tree is the table round trip of bank 5
(``captured_word`` to ``selected_factor``), one of the classes that the
specification's budgets name. The utilisation of the free core is 67.3%
(92,441 cells without fill) on the routed database.

Against release 1.1
-------------------

=====================================  ==================  ==================
Figure                                 Release 1.1         This run
                                       (``runs/22``)
=====================================  ==================  ==================
global route, after repair (ns, TNS)   -0.277 (-1.270)     -0.204 (-1.522)
routed extraction (ns, TNS)            -1.030 (-9.200)     -0.627 (-4.971)
gap from global route to extraction    0.753 ns            0.423 ns
detailed route                         5,676 s, 64 markers 4,275 s, 4 markers
antenna nets after the route           33                  37
extracted after ECO round 1 (ns)       -0.085              -0.124
extracted after ECO round 2 (ns)       +0.033              -0.086
ECO rounds 1 and 2                     6,783 s and 1,494 s 3,703 s and 1,392 s
=====================================  ==================  ==================

The gap from global route to the extraction fell by 0.33 ns with no change
to the flow. Whether the new RTL or the machine accounts for it was not
measured apart.

A first start of the same flow on commit "Leave out the centre write that
the next shot supersedes" (``55ee306``) reached the detailed route and was
stopped there when the read-phase fault was found. Its global route repaired
to -0.380 ns (TNS -3.411).

Reset paths
-----------

``scripts/reset_paths.tcl`` times the paths through the clear pins, which
timing leaves out by default, on ``6_stitch.odb`` with placement estimates:

====================================  ========  ========
Path                                  slow      fast
====================================  ========  ========
``core_rst_n`` to the AXI4-Lite readys  1.919 ns  0.761 ns
``core_rst_n`` to ``link_up``         1.218 ns  0.480 ns
``axi_aresetn`` to ``core_link``      2.796 ns  1.076 ns
====================================  ========  ========

The first gives the integration notes' window: with 7.0 ns outside, the
readys reach the master in time when ``core_rst_n`` falls no later than
8.47 ns after a rising edge of ``axi_aclk``, and the notes ask for 8.0 ns to
leave room for the route. The same script on a routed database with its
parasitics has not been run.

Sign-off checks on the routed database
--------------------------------------

In a scratch checkout of commit "Record runs/25" whose ``build/flow`` held
links to this run's ``1_synth.v`` and to ``9_route.odb`` in place of the
final database, ``signoff run signoff/cec_engine.toml --only ... -j 2``
gave:

::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  crossings    6 of 6 items passed, 70 s
    PASS  placement    3 of 3 items passed, 37 s
    FAIL  antenna      0 of 1 items passed, 128 s
    PASS  grid         7 of 7 items passed, 693 s
    PASS  macros       7 of 7 items passed, 1562 s
    PASS  routing      6 of 6 items passed, 2704 s

The antenna check failed on the 37 nets that the route left, which ECO round
1 then mended. The ``ir`` check of the same run had not ended when the
50-minute limit of the scratch run stopped it, so static IR drop has no
figure on this layout. None of this is a sign-off of the layout.

Sign-off of this layout
-----------------------

``make signoff`` on this build ran ``signoff run signoff/cec_engine.toml -j 8
--record`` after the views:

::

    FAIL  electrical   13 of 19 items passed, 346 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_axi_aclk/X 16 (at most 8), clkbuf_0_u_corrector.head_clk/X 16 (at most 8)
    FAIL  slack        41 of 42 items passed, 390 s
            fail removal/shift/fast_1p32V_m40C: -0.028165 ns (at least 0), core_rst_n to u_axi_handshake_reset.stage2$_DFF_PN0_/RESET_B; 2 of 6993 endpoints miss, by 0.05524 ns in all
    PASS  ir           2 of 2 items passed, 2053 s
    PASS  lvs          10 of 10 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 4381 s
    SIGNOFF FAIL cec_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The fanout items fail in both modes and every corner. Setup was +0.052 ns
at slow, static drop 0.12% on VDD and 0.36% on VSS (1.5% allowed), and power
102.34 mW. The tree builder gave both roots sixteen leaf buffers, already in
``7_cts.odb``; in release 1.1 the AXI tree had 72 registers and now has 97.
The removal miss is on a path that only the shift constraints time, where
``test_mode`` bypasses the reset synchronisers. The clock-tree stage repairs
it on placement estimates, and no later stage looked at shift again.

``scripts/measure_layout.tcl`` on the clock-slew stage's database, with ECO
round 4's extraction of it, put the core_clk registers from 2.206 to 3.050
ns at slow (0.844 ns, mean 2.589 ns), over the 0.6 ns bound of ``make
measure``. The latest were the gated trees of bank 7, whose buffers sit
behind long wires, and the earliest the repeater chains that the clock-slew
stage feeds from higher up the tree. The own checks were not run on this
layout. ``runs/26`` mends all three.

Not done
--------

- The own checks, on a layout that sign-off had already failed.
- No layout was timed with delays for the reset races; the testbench drives
  them at zero delay.
