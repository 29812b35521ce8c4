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
clock slew         running   started on ECO round 3's database
=================  ========  ===============================================

ECO round 3's database has not been extracted, so its slack after the
reroute is not known.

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

Not done
--------

- The clock-slew stage, ECO rounds 4 and 5, the final database, the GDS, the views, the own checks and the sign-off run,
  so the mended RTL has no
  signed-off layout yet and ``runs/signoff.csv`` still holds release 1.1's
  figures. Static IR drop has not yet been judged against the 1.5% of the
  current limits file.
- No layout was timed with delays for the reset races; the testbench drives
  them at zero delay.
