Shared clock chains in the clock-slew stage
===========================================

The clock-slew stage of ``runs/23`` met the clock slew at typical but spread
the core_clk registers over 0.868 ns at slow (2.391 to 3.259 ns), against
the 0.6 ns that ``make measure`` allows, and all 25 registers over the bound
sat behind its repeater chains. This run finds why, judges four ways of
feeding the chains on global routes, and rebuilds from the clock-slew stage
with the one kept (commit "Feed the clock-slew stage's far register groups by
shared chains", ``85763fb``), then adds a fifth ECO round (``f6cd800``). The
stages up to ECO round 3 were kept from
``runs/22`` by their input hashes. Threads as pinned in the flow: eight for
every stage but the detailed routes (fourteen); ``signoff run -j 8``; the
views and own checks ran beside the sign-off run with ``FLOW_THREADS=4``.

.. image:: route_24.png

The picture is ``make measure``'s of the final database.

Where the late registers came from
----------------------------------

The slow arrivals of every core_clk register of ``runs/23``'s final database
were listed with the clock path of each. The 25 latest registers were behind
five chains of the clock-slew stage, and in each of them one repeater net ran
far round its pins:

.. list-table::
   :header-rows: 1

   * - Repeater net
     - Span of its two pins (um)
     - Routed length (um)
     - Registers behind it
   * - ``clock_slew_net_8318215``
     - 282
     - 995 (out to x = 948 um and back), 0.24 pF
     - ``u_router.g_stage[0].entering[49..56]``, 3.259 ns
   * - ``clock_slew_net_7818210``
     - 319
     - 963, 0.23 pF
     - ``u_router.at_result[58..59]``, 3.085 ns
   * - ``clock_slew_net_4018172``
     - 523
     - 1,266, 0.25 pF
     - ``rotate_record``, 3.017 ns

On the first of them the stage from one ``sg13g2_buf_16`` to the next took
0.45 ns at slow, where its twin chain beside it, routed 434 um for a span
of 247 um, took 0.20 ns. The detours are the global router's: run on a copy of
ECO round 3 up to its global route, the stage's guides for 23 of the 230 nets
that it routes again spanned more than 1.3 times their pins' span plus 30 um.
Deleting every stored guide of the database before the incremental route
gave the same 23 nets, so the router counts the routed wires, not old
guides, and Metal2 to Metal5 are full along those paths. Opening Metal2 to
the clock nets gave 34; the stage's routing without any layer reserve gave
16. Besides the detours, each far group had a chain of its own: up to five
chains ran side by side to one corner (the ``issue_clk`` registers along the
lower edge of bank 8), and each chain was fed one tree level less than it
had stages, so it put one buffer more ahead of its registers than the tree
did.

Trials on global routes
-----------------------

Each trial ran the stage on a copy of ECO round 3 up to its global route,
estimated every net from the global routes at slow and took the core_clk
register latencies as ``make measure`` takes them. The same measure on
``runs/23``'s stage read 0.723 ns, where its extraction gave 0.868 ns, so
the estimate reads low but ranks the trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk spread on global routes at slow (ns)
     - Latest registers
   * - ``runs/23``'s stage
     - 0.723
     - ``u_router.at_result``, ``u_router.g_stage[0].entering``
   * - shared chains, hub radius 250 um, feeding net nearest the median
     - 0.580
     - ``rotate_record``
   * - shared chains, hub radius 400 um, nearest the median
     - 0.557
     - ``rotate_record``
   * - hub radius 400 um, late predictions weighted three times (kept)
     - 0.507
     - ``neighbor_record``, ``u_corrector.read_pointer`` (not behind a chain)
   * - hub radius 400 um, aimed at the 35th percentile
     - 0.557
     - ``rotate_record``
   * - both of the last two
     - 0.507
     - as the kept trial

Three earlier trials were timed at typical on global routes, where the flow
has no fitted layer RC (it fits slow and fast only), so they read the wires
light; the same measure gave 0.547 ns for ``runs/23``'s stage. Climbing each
chain's feed until the levels climbed reached its stages read 0.763 ns, as
the feeding nets came from farther away. Choosing each chain's feeding net by
predicted arrival, with chains of their own, read 0.588 ns (repeaters 400 um
apart) and 0.599 ns (300 um). Moving the first buffer of each late chain one
level up after timing the global routes, and undoing moves that did not help,
made every pass later (latest 1.522, 1.577, 1.633 and 1.752 ns in four
passes), as the upper tree nets took the load.

The kept stage
--------------

``flow/clock_slew.tcl`` now:

- takes the median core_clk register arrival (typical delays on the slow
  extraction, 1.794 ns) and a repeater stage of 1.3 times the tree's median
  stage (0.114 ns), from ``runs/23``'s chains of 0.20 to 0.22 ns at slow
  against tree levels of 0.15 to 0.18 ns;
- gives a clock gate whose registers all lie within 240 um one buffer for all
  of them: the six kernel gates that drove two buffers in ``runs/23`` clocked
  their registers 0.15 ns after the twelve that drove one;
- gathers far groups of one gated tree within 400 um of each other under one
  chain, with a buffer at each group and an ``sg13g2_buf_16`` hub at their
  centre;
- feeds each chain from the tree net, among the nets above all its groups
  that have room under the fanout limit of 8, whose predicted arrival lies
  nearest the median, counting a late prediction three times;
- routes its global routes without a layer reserve.

::

    clock_slew: routed, slow capacitance, 223 of 7011 clock pins over 0.130 ns at typical on 36 nets, worst 0.461 ns at u_router.at_result[53]$_DFF_PN0_/CLK
    clock_slew: 52 clock nets to repair
    clock_slew: 6930 core_clk registers, median arrival 1.794 ns (1.679 to 2.113), repeater stage 0.114 ns
    clock_slew: 29 loads in 8 groups behind 4 buffers and a hub from clknet_0_u_router.g_stage\[4\].u_gate.gated_clk, predicted 1.690 ns against 1.794
    clock_slew: 12 loads in 4 groups behind 4 buffers and a hub from clknet_0_u_router.issue_clk, predicted 1.692 ns against 1.794
    clock_slew: 128 clock buffers added on 52 nets, 13 shared chains, 27 chains fed from higher up the tree
    clock_slew: 44108 decap cells before the repair, 43773 put back
    clock_slew: 201 nets routed again
    clock_slew: antenna round 1, 0 nets in violation
    clock_slew: 0 router DRC markers
    clock_slew: repaired, typical extraction, 0 of 7011 clock pins over 0.150 ns at typical on 0 nets, worst 0.115 ns at kernel_x[107]$_DFF_PN0_/CLK
    clock_slew: typical extraction, core_clk registers at typical 1.628 to 2.044 ns, 0.415 apart
    clock: done in 1204 s

On the typical extraction the 28 chains arrived 0.023 ns after their
prediction on average (from 0.114 ns before to 0.234 ns after); the latest
were ``u_router.g_stage[2]``'s, by 0.20 to 0.23 ns. The stage took 1,204 s against 2,739 s, with 128 buffers against
153 and 201 nets routed again against 228.

ECO round 4 mended the hold that the new arrivals moved:

::

    eco: routed         slow setup WNS    0.027  TNS      0.000  hold WNS   -0.080  TNS     -0.080
    eco: routed         fast setup WNS    1.816  TNS      0.000  hold WNS   -0.128  TNS     -2.499
    eco: repaired       fast setup WNS    1.816  TNS      0.000  hold WNS    0.050  TNS      0.000
    eco: 43773 decap cells before the repair, 43615 put back
    eco: 215 nets changed, 215 of them in their connections, 0 routed nets stripped
    eco: 0 router DRC markers
    eco: after          slow setup WNS    0.035  TNS      0.000  hold WNS    0.129  TNS      0.000
    eco: after          fast setup WNS    1.816  TNS      0.000  hold WNS    0.051  TNS      0.000
    eco4: done in 1522 s
    final: done in 150 s

Clock tree on the extraction
----------------------------

``make measure`` on the final database:

::

    core_clk    slow         6930           2.607           2.388           2.964       0.576
    core_clk    fast         6930           1.158           1.070           1.387       0.317
    axi_aclk    slow           72           2.839           2.825           3.044       0.220
    axi_aclk    fast           72           1.230           1.219           1.313       0.094
    measure: decap cells                                    494266 um2 in 43615 cells, 1.355 nF
    measure: decap share of the sites left by the logic         75.0 %
    measure: PASS core_clk skew and insertion within 0.600 and 2.883 ns at slow

The latest registers are now ``u_bank_3``'s sweep registers (2.961 ns at
slow after the clock stage, 2.943 ns in ``runs/23``) on a leaf of the
builder's own tree, and the earliest ``u_router.at_read[31]`` and ``[42]``
(2.386 and 2.388 ns after the clock stage). The bound holds with 0.024 ns to
spare. The figures are those of the final database after ECO round 5 below;
after round 4 they were the same but for 0.317 ns at fast.

First sign-off run and ECO round 5
----------------------------------

``signoff run signoff/cec_engine.toml -j 8 --record`` on the layout after ECO
round 4 failed one check before its DRC had ended, and was stopped then:

::

    FAIL  electrical   17 of 19 items passed, 439 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_bank_7/wire8070/A 0.8051 ns (at most 0.75), u_bank_8/_4921_/B 0.8041 ns (at most 0.75)
            fail slew/shift/slow_1p08V_125C: 5 pins over; worst u_bank_7/wire8070/A 0.8051 ns (at most 0.75), u_bank_8/_4921_/B 0.8041 ns (at most 0.75)

The other 23 checks that had finished passed (lock, design, bench, size,
structure, coverage, placement, antenna, grid, macros, crossings, equiv,
parasitics, slack, corners, exceptions, constrained, clocks, sdc, power,
gatesim, ir, lvs, routing, rtl, mutants). The five pins are the loads of
``u_router.at_result[56]``, an ``sg13g2_sdfrbp_1`` that drives 0.13 pF at
slow (0.11 pF of it wire, to a load 230 um away); one of them,
``hold18334``, is a hold buffer of round 4, which moved that register's clock
with the new chains. Round 4 checks the slew on the extraction before its
hold repair, so it did not see the cost. A fifth round of the same script
(``flow/backend.mk``; ``final`` now reads its database) found the five pins,
split the net, and left no slew or capacitance violator at slow or fast on
the final extraction (0.368 ns on that net):

::

    eco: routed setup 0.035 ns, hold 0.051 ns, 5 slew and 0 capacitance violations, 0 antenna nets
    eco: net u_router.at_result[56] split at (1532.5, 1257.9) um, 1 of 4 loads behind an sg13g2_buf_8
    eco: 2 nets changed, 2 of them in their connections, 1 routed nets stripped
    eco: 0 router DRC markers
    eco: after          slow setup WNS    0.035  TNS      0.000  hold WNS    0.129  TNS      0.000
    eco: after          fast setup WNS    1.816  TNS      0.000  hold WNS    0.051  TNS      0.000
    eco5: done in 1544 s
    final: done in 177 s

Round 5 took 1,544 s for two nets, most of it the router's passes over the
whole block.

Sign-off and own checks
-----------------------

``signoff run signoff/cec_engine.toml -j 8 --record`` on the layout after ECO
round 5 (``f6cd800``):

::

    PASS  electrical   19 of 19 items passed, 405 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed, 931 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  lvs          10 of 10 items passed, 2373 s
    PASS  drc          (862 KLayout rules), 4926 s
    SIGNOFF PASS cec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.035 ns slow, +1.174 ns typical, +1.749 ns fast; hold +0.051 ns fast
in both modes; worst slew 0.746 ns at slow (0.75 allowed); clock slew
115.5 ps at typical (``kernel_x[107]``, 0 of 7,002 pins over 150 ps); port
registers within 0.162 ns of the mean (681 of them); static drop 0.27% on
VSS and 0.14% on VDD; 107.13 mW on the workload, 35.35 mW of it in the
clock and 39.74 mW in the SRAMs. ``runs/signoff.csv`` was renewed by that
run. The own checks (``make measure``, ``path-margins``, ``views-readback``,
``scan-sim``, ``xprop``, ``memories`` and each one's ``-fails``) ran beside it on
the same build with ``FLOW_THREADS=4``: all passed, and each ``-fails``
target failed on its bad input as it should (``measure-fails`` at 1.453 ns
skew). ``make views`` took 707 s. The read-back and path margins at slow:

::

    read_views: shot_in_*  setup    0.177    0.177   +0.000
    read_views: shot_out_* setup    1.418    1.417   -0.001
    read_views: s_axi_*    setup    6.644    6.644   +0.000
    read_views: every port group reads through the slow models within 0.002 ns better and 0.05 ns worse than the block
    path_margins: table round trip to selected_factor              setup    0.039
    path_margins: setup WNS                                        setup    0.035  u_router.g_stage[0].entering[37]$_DFF_PN0_/Q -> u_bank_1/u_sram.u_macro/A_ADDR[5]

``signoff run signoff/cec_engine.toml -j 8 --release --out
build/signoff_release`` then ran on the same build (the command refuses
``--record`` and ``--release`` in one run):

::

    PASS  drc          3 of 3 items passed, 2009 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

This layout is release 1.1 (``f6cd800``). The kit's extra DRC rules, which
the release run leaves out, ran in the ``--record`` run above (862 rules,
with no note leaving any out) and passed.

Release 1.0 and this layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``b05e785``, ``runs/18``, ``runs/19``)
     - This run (``f6cd800``)
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at slow, hold at fast
     - +0.044 ns, +0.027 ns
     - +0.035 ns, +0.051 ns
   * - shot_in_* setup at slow: block, through the models
     - +0.262 ns, +0.664 ns
     - +0.177 ns, +0.177 ns
   * - shot_out_* setup at slow: block, models
     - +1.245 ns, +1.722 ns
     - +1.418 ns, +1.417 ns
   * - s_axi_* setup at slow: block, models
     - +6.647 ns, +7.106 ns
     - +6.644 ns, +6.644 ns
   * - core_clk registers at slow (spread, mean)
     - 2.199 to 3.704 ns (1.505 ns), 2.883 ns
     - 2.388 to 2.964 ns (0.576 ns), 2.607 ns
   * - core_clk spread at fast
     - 0.627 ns
     - 0.318 ns
   * - Clock pins over 150 ps at typical
     - 0
     - 0 (worst 115.5 ps)
   * - Power on the workload, of it clock
     - 93.67 mW, 21.86 mW
     - 107.13 mW, 35.35 mW
   * - Decap
     - none
     - 1.355 nF in 43,613 cells, 75.0% of the sites left by the logic
   * - Static drop, VSS and VDD
     - 0.22% and 0.14%
     - 0.27% and 0.14%
   * - Setup at global route, routed before the ECO, gap
     - -0.133 ns, -0.896 ns, 0.763 ns
     - -0.277 ns, -1.030 ns, 0.753 ns (``runs/22``)
   * - Detailed route, ECO rounds
     - 2,087 s; 2,191 + 825 + 525 s (``runs/19``)
     - 5,676 s; 6,783 + 1,494 + 1,613 + 1,522 + 1,544 s, and 1,204 s of clock-slew stage
   * - Cells, cell area without fill
     - 92,156, 1,350,552 um2 (``runs/18``)
     - 91,885, 1,389,299 um2
   * - README, rebank note
     - 2,084 and 1,684 words
     - 1,375 and 650 words

Not done
--------

- Finding 4 of the design review (setup margin at global route) was not
  worked on in this run. The stages up to ECO round 3 are those of
  ``runs/22``: global route -0.277 ns, routed extraction -1.030 ns, a gap of
  0.753 ns (release 1.0: -0.133 and -0.896 ns, 0.763 ns), and the three ECO
  rounds took 6,783, 1,494 and 1,613 s.
- ``make layer-rc``, which would refit the flow's layer RC to this layout,
  stopped with a segmentation fault in ``grt::GlobalRouter::haveDbGuides``
  (called from ``routeLayerLengths`` in ``scripts/rc_correlation.tcl``) on the
  final database, and wrote an empty table. It was not mended; the flow's
  layer RC is still the fit of ``runs/12``.
- The layout was built stage by stage, each stage kept by its inputs' hashes;
  no build from an empty folder was run.
