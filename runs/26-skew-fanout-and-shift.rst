Clock skew, fanout and shift removal on the routed database
============================================================

The sign-off run of ``runs/25`` failed on two clock roots that drove sixteen
leaf buffers each and on removal in scan shift at fast, and its core_clk
registers spread over 0.844 ns at slow. This run adds three stages on the
routed database of ``runs/25`` and builds the rest of the flow again from the
clock-slew stage's database. RTL and every earlier stage are those of
``runs/25`` (kept by their input hashes).

.. image:: route_26.png

The picture is ``make measure``'s of the final database.

Causes
------

The tree builder left ``clkbuf_0_axi_aclk`` and
``clkbuf_0_u_corrector.head_clk`` driving sixteen ``sg13g2_buf_16`` leaf
buffers each, where the kit's Liberty allows a fanout of 8. No later stage
changes those nets, so the miss was in ``7_cts.odb`` already.

Removal at ``u_axi_handshake_reset`` is timed only in shift, where
``test_mode`` bypasses the reset synchronisers and ``core_rst_n`` is a
tester input. The clock-tree stage repairs shift hold and removal on
placement estimates; the routed path came out 0.028 ns short at fast.

The latest core_clk registers were bank 7's capture and select trees (3.03 to
3.05 ns at slow, against a median of 2.55 ns). Their gates sit at the end of
a delay chain that the tree builder added on placement estimates, and their
routed trees run over long wires. The earliest were registers behind the
repeater chains that the clock-slew stage feeds from higher up the tree
(2.21 to 2.34 ns).

Fixes
-----

``flow/clock_skew.tcl`` reads the routed database with its slow and fast
extraction and takes the register latencies at slow as ``make measure``
takes them. It copies a clock buffer over the fanout limit for the loads past
the eighth, moves the tap of each gated tree or leaf whose registers come
late up its delay chain one buffer at a time, and puts ``sg13g2_buf_16``
buffers ahead of the leaf drivers whose registers come early. The window is
0.55 ns wide, and of the windows that leave no register outside, the one with
the fewest edits is taken. New cells are legalised with the rest locked, and
the changed nets are routed again. It runs twice (stages ``skew`` and
``skew2``), the second time on the first one's extraction.

``flow/shift_eco.tcl`` (stage ``shift``, after ECO round 5) reads the shift
constraints with the extraction of ECO round 5's database, repairs hold and
removal with a margin of 0.05 ns and routes what changed.

Stages
------

Every stage before ``skew`` was kept from ``runs/25`` by its input hashes.
The flow pins eight threads, fourteen for the detailed routes.

=================  ========  ===============================================
Stage              Time (s)  Result, as the stage prints it
=================  ========  ===============================================
skew               2,104     registers at slow 2.206 to 3.050 ns before;
                             window 2.390 to 2.940 ns, 4 taps moved up, 14
                             buffers ahead of 8 leaves, 2 buffers copied for
                             fanout; 30 nets routed again, 1 antenna net
                             mended, 0 markers; 2.320 to 2.936 ns after
                             (0.616 ns)
skew2              1,164     window 2.386 to 2.936 ns, 6 buffers ahead of 6
                             leaves; 10 nets routed again, 0 markers; 2.389
                             to 2.936 ns after (0.547 ns)
ECO round 4        1,391     extracted before -0.165 ns (TNS -0.222), hold
                             -0.110 ns fast; 205 nets changed; after +0.021
                             ns, hold +0.041 ns fast, 0 markers
ECO round 5        179       nothing to repair, written through
shift              1,246     removal and hold in shift -0.012 ns at fast
                             before, +0.050 ns repaired; 6 nets routed again,
                             0 markers, 43,679 of 43,681 decap cells kept
final              158       extracted +0.020 ns slow, hold +0.050 ns fast
gds, views         17, 564
=================  ========  ===============================================

The tap moves took ``u_bank_7``'s capture and select gates and the leaves
``clkbuf_leaf_4_core_clk`` and ``clkbuf_leaf_6_core_clk`` up their delay
chains by 0.10 to 0.30 ns. The first round's leaf buffers went ahead of the
clock-slew stage's chains to ``u_router.at_read``, ``u_router.g_stage[0]``
and ``forward_factor``. The first round planned every register inside 2.390
to 2.940 ns, but the registers of ``request_word``, ``row_phase``,
``rotate_inside`` and ``u_router.at_product``, on six of the clock-slew
stage's chains, came out at 2.320 to 2.385 ns, earlier than planned. Why
was not traced. The second round put a buffer ahead of each of the six
chains.

A first build of these stages had no decap cells in its final database: the
shift stage took them out with the fill and put only plain fill back. Its
sign-off checks and ``make measure`` passed all the same, so ``make
measure`` now bounds the decap as well, and on that database it printed:

::

    measure: decap cells                                         0 um2 in 0 cells, 0.000 nF
    measure: FAIL decap 0.000 nF, under 1.30 nF

The shift stage now puts the decap cells back (commit "Keep the decap cells
through the shift stage"), and the shift stage and everything after it were
built again from ECO round 5's database. The table gives that build's times;
the first build's shift stage took 729 s with the same repair. A sign-off
run on the first build, stopped during its DRC when the second build was
ready, had passed every other check.

Results
-------

``signoff run signoff/cec_engine.toml -j 8 --record`` on the final database,
with the own checks beside it on the same build (``FLOW_THREADS=4 make -k
own-checks``):

::

    PASS  electrical   19 of 19 items passed, 410 s
    PASS  slack        42 of 42 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 643 s
    PASS  lvs          10 of 10 items passed, 1578 s
    PASS  routing      6 of 6 items passed, 1822 s
    PASS  ir           2 of 2 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 5223 s
    SIGNOFF PASS cec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.020 ns slow, +1.331 ns typical, +1.836 ns fast; hold +0.050 ns
fast in both modes, removal in shift +0.230 ns at fast; worst slew 0.739 ns
at slow (0.75 allowed); clock slew 115.5 ps at typical; port registers within
0.117 ns of the mean (681 on core_clk) and 0.010 ns (63 on axi_aclk); static
drop 0.32% on VSS and 0.12% on VDD, judged against 1.5%; 102.51 mW on the
workload, 34.69 mW of it in the clock and 36.65 mW in the SRAMs. The DRC ran
862 KLayout rules. ``runs/signoff.csv`` was renewed by that run. This layout
is release 1.2 (``e1e8358``). ``signoff run --release`` was not run on it.

``make measure`` on the final database:

::

    core_clk    slow         6931           2.570           2.387           2.934       0.547
    core_clk    fast         6931           1.138           1.038           1.418       0.380
    axi_aclk    slow           97           2.736           2.726           2.926       0.200
    axi_aclk    fast           97           1.184           1.176           1.256       0.080
    measure: decap cells                                    493696 um2 in 43679 cells, 1.352 nF
    measure: PASS core_clk skew and insertion within 0.600 and 2.883 ns at slow, decap at least 1.30 nF

The other own checks passed as well: ``scan-sim`` (eight chains of 878 or
879 flip-flops, every pattern bit back), ``xprop`` (no control output unknown
in 1,548 cycles), ``memories`` (6 of 6), ``path-margins`` and
``views-readback`` (every port group through the models within 0.001 ns of
the block at each corner). Each ``-fails`` target failed on its bad input.
The read-back and path margins at slow:

::

    read_views: shot_in_*  setup    0.420    0.420   +0.000
    read_views: shot_out_* setup    1.388    1.388   +0.000
    read_views: s_axi_*    setup    7.509    7.509   +0.000
    path_margins: table round trip to selected_factor              setup    0.025
    path_margins: setup WNS                                        setup    0.020  grid_shift[2]$_DFFE_PN0P_/Q -> u_router.issue_inside$_DFF_PN0_/D

``scripts/reset_paths.tcl`` on the final database with its extraction:

====================================  ========  ========
Path                                  slow      fast
====================================  ========  ========
``core_rst_n`` to the AXI4-Lite readys  2.896 ns  1.135 ns
``core_rst_n`` to ``link_up``         2.067 ns  0.813 ns
``axi_aresetn`` to ``core_link``      4.423 ns  1.709 ns
====================================  ========  ========

The first figure was 1.919 ns on placement estimates (``runs/25``). 0.68 ns
of it is ``hold18407``, an ``sg13g2_dlygate4sd3_1`` that the shift stage put
at the ``core_rst_n`` pin for the removal repair, and the rest is the route.
With 7.0 ns outside, the readys reach the master in time when ``core_rst_n``
falls no later than 7.49 ns after a rising edge of ``axi_aclk``, and the
integration notes now ask for 7.0 ns.

Release run
-----------

Once the contact array had left the sign-off bench for a run of its own
(commit "Hold the contact array to the required rate and list its miss"),
``signoff run signoff/cec_engine.toml -j 8 --record`` renewed
``runs/signoff.csv`` on this layout (SIGNOFF PASS, 29 passed, the same
slack, IR and power figures), and ``signoff run signoff/cec_engine.toml -j 8
--release --out build/signoff_release`` then passed on the same build:

::

    PASS  drc          3 of 3 items passed, 2242 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       92 of 92 items passed, 0 s
    SIGNOFF PASS cec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules ran in the ``--record`` run (862 rules). A first
``--release`` run, before the record was renewed, failed only its record
check on the six contact-array figures that the sign-off bench no longer
measures.

Own checks with the contact array
---------------------------------

Commit "Run the contact array as an own check of make signoff" made the
testbench run ``contacts`` the own check ``make contacts``, which
``make signoff`` runs after the sign-off command with the checks of the final
netlist, layout and views. ``make signoff`` on this layout (every stage kept,
its inputs unchanged) gave SIGNOFF PASS from the command (29 passed, DRC
3,964 s, ``runs/signoff.csv`` unchanged), then failed on ``contacts`` alone
among the own checks and exited 2 (lines of its log):

::

    SIGNOFF PASS cec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make -k own-checks
    test=contacts            FAIL    0.09 s  [2637] ERROR contacts: shot interval 2.110 cycles, more than the 2.000 at which shots are offered
    FIGURE dense_contacts_interval_cycles 2.110
    FIGURE dense_contacts_latency_cycles 28
    make[1]: *** [Makefile:136: contacts] Error 1
    make: *** [Makefile:128: signoff] Error 2

The other twelve passed, each ``-fails`` twin failing on its bad input:
``scan-sim`` (SCAN PASS), ``xprop`` (XPROP PASS), ``memories`` (6 of 6
items), ``measure`` (skew and insertion within 0.600 and 2.883 ns at slow,
decap 1.352 nF), ``path-margins`` (setup WNS +0.020 ns at slow) and
``views-readback`` (every port group within 0.002 ns better and 0.05 ns
worse than the block at each corner).

Not done
--------

- No layout was timed with delays for the reset races; the testbench drives
  them at zero delay.
- The shift stage's repair put its delay cell on the ``core_rst_n`` pin, in
  front of every reset synchroniser, rather than at the two clear pins that
  missed. It costs the AXI4-Lite port 0.68 ns of the window in which
  ``core_rst_n`` may fall. A repair at the clear pins was not tried.
- The new stages repeat the decap, reroute and antenna code of the clock-slew
  stage and the ECO rounds. Moving it into one file would change the inputs
  of every stage from ECO round 1 on, so it was left for the next layout.
- The first round's early registers on six repeater chains were not traced.
