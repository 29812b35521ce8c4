Clock slew at typical and timing models on the routed layout
=============================================================

The layout of ``runs/22`` failed sign-off on one check, clock slew at
typical (162 of 7,002 clock pins over 150 ps, up to 414 ps), and its timing
models read up to 0.071 ns better than the block at slow. This run adds a
clock-slew stage and a fourth ECO round after the three of ``runs/22``
(commit "Add a clock-slew stage on the routed database", ``e8aac8f``), and
puts the block's own input arrivals into the models (``50320ad``). The
stages up to ECO round 3 were kept from ``runs/22``, since their inputs'
hashes were unchanged. Threads as pinned in the flow, eight for every stage
but the detailed routes (fourteen); ``signoff run -j 8``. The views and own
checks ran beside the sign-off run with ``FLOW_THREADS=4``.

.. image:: route_23.png

The picture is ``make measure``'s of the final database.

Clock slew at typical
---------------------

The flow's stages time the slow and fast corners, so the new stage
(``flow/clock_slew.tcl``) loads the typical corner alone, reads the slow
extraction of ECO round 3 (12% more capacitance than typical) and picks every
register or SRAM clock pin over 130 ps, and every register more than 450 um
from the driver of its clock net:

::

    clock_slew: routed, slow capacitance, 223 of 7011 clock pins over 0.130 ns at typical on 36 nets, worst 0.461 ns at u_router.at_result[53]$_DFF_PN0_/CLK
    clock_slew: 52 clock nets to repair
    clock_slew: 153 clock buffers added on 52 nets, 55 chains fed from higher up the tree
    clock_slew: 44108 decap cells before the repair, 43694 put back
    clock_slew: 228 nets routed again
    clock_slew: antenna round 1, 2 nets in violation
    clock_slew: antenna round 2, 0 nets in violation
    clock_slew: 0 router DRC markers
    clock_slew: repaired, typical extraction, 0 of 7011 clock pins over 0.150 ns at typical on 0 nets, worst 0.115 ns at kernel_x[107]$_DFF_PN0_/CLK
    clock: done in 2739 s

The 18 kernel lanes' ``sg13g2_slgcp_1`` gates, which drive eight registers
each and come in one size only, each got one ``sg13g2_buf_8`` at the centre
of their registers (24 groups, as six lanes split into two). The other 34
nets are leaves of the router's gated trees (``u_router.g_stage[0..4]``,
``u_router.issue_clk``) and the ECO's split net ``eco_slew_net_818102``,
whose registers stand up to 1,150 um from their leaf buffer, most of them
along the lower edge of bank 8's SRAM. The builder's leaf buffers of those
trees all stand far from these registers (the nearest of ``issue_clk`` 656
to 786 um away). Each far group got an ``sg13g2_buf_8`` at its centre and
``sg13g2_buf_16`` repeaters at most 400 um apart, routed on Metal3 to Metal5,
fed from one tree level higher for each stage added (39 groups of one
buffer, 47 of two, 4 of three, 2 of four).

A first trial of the stage repeated the wire every 300 um with
``sg13g2_buf_8`` from the leaf nets themselves, on every routing layer. It
also met the slew (0 pins over, worst 0.115 ns), but the chains clocked
``u_router.at_result[58]`` 0.70 ns later at slow (3.644 ns), the core_clk
spread grew to 1.251 ns, and ECO round 4 found hold at -0.424 ns (slow) and
-0.373 ns (fast). One of its repeater nets of 305 um from buffer to buffer
was routed out to x = 812 um and back, 0.318 pF. That trial was stopped
before its ECO round ended.

ECO round 4 then repaired what the new clock arrivals changed:

::

    eco: routed         slow setup WNS    0.034  TNS      0.000  hold WNS   -0.004  TNS     -0.004
    eco: routed         fast setup WNS    1.813  TNS      0.000  hold WNS   -0.135  TNS     -1.165
    eco: repaired       fast setup WNS    1.813  TNS      0.000  hold WNS    0.050  TNS      0.000
    eco: 67 nets changed, 65 of them in their connections, 0 routed nets stripped
    eco: 0 router DRC markers
    eco: after          slow setup WNS    0.034  TNS      0.000  hold WNS    0.143  TNS      0.000
    eco: after          fast setup WNS    1.813  TNS      0.000  hold WNS    0.050  TNS      0.000
    eco4: done in 2444 s

Clock tree on the extraction
----------------------------

``make measure`` on the final database:

==========  ======  =========  ==============  ==============  ==============  ==========
Clock       Corner  Registers  Insertion (ns)  Earliest (ns)   Latest (ns)     Skew (ns)
==========  ======  =========  ==============  ==============  ==============  ==========
axi_aclk    slow           72           2.839           2.825           3.044       0.220
axi_aclk    fast           72           1.230           1.219           1.313       0.094
core_clk    slow         6930           2.594           2.391           3.259       0.868
core_clk    fast         6930           1.153           1.065           1.563       0.497
==========  ======  =========  ==============  ==============  ==============  ==========

::

    measure: FAIL core_clk skew 0.868 ns at slow, over 0.600 ns

The repair costs the skew bound that ``runs/22`` met (0.559 ns). The latest
registers are those behind the longest chains:
``u_router.g_stage[0].entering[49]`` to ``[60]`` at 3.255 ns (their leaf
``clknet_4_14_0_u_router.issue_clk`` 738 um away, three stages),
``u_router.at_read[30]`` to ``[43]`` at 3.106 ns and
``u_router.at_result[58]``, ``[59]`` at 3.085 ns. The router's far
registers ``at_result[51]`` to ``[57]`` were at 2.794 to 2.798 ns before
the stage. Feeding each chain from higher up the tree brought the latest
register 0.39 ns earlier than in the first trial (3.259 against 3.644 ns),
but the buffers of a chain take longer than the tree levels given up.
Only 25 of the 6,930 registers lie more than 0.6 ns after the earliest
(2.991 ns): 12 ``u_router.g_stage[0].entering``, 5 ``rotate_record``, 4
``u_router.at_read`` and 4 ``u_router.at_result``. The mean insertion
(2.594 ns) stays under release 1.0's 2.883 ns. The check is listed in
``signoff/pending``. Moving those registers nearer their tree, or building
the router's gated trees with leaves that span no more than the repeater
spacing, needs the clock-tree stage and a full rebuild from it, which was not
run.

The same report gives 67.3% of the free core in 91,837 cells without fill,
and 43,649 decap cells of 1.356 nF (494,671 um2, 75.1% of the sites that the
logic left free), against 44,108 cells and 1.371 nF after ``runs/22``'s ECO.

Timing models
-------------

The models of ``runs/22`` held the core_clk port's routed net (0.185 pF over
about 1 mm) as one lump on their clock pin, and the port's own
``sg13g2_buf_4`` then added its delay into that lump on top of the wire delay
already inside the arcs, with the models' own slower slews at the two clock
roots. At slow, the driver and the RC net bring the block's two roots 0.207
and 0.294 ns after the port edge (late), where the driver into the lump gives
0.230 ns before the arcs' wire of 0.038 and 0.105 ns.

``flow/view_sdc.tcl`` now measures, at every load of each input that has a
driving cell, the block's own arrival and slew, lumps the net as a chip
driver sees it, and writes the difference between the two arrivals with the
block's slew to ``views_inputs_CORNER.csv`` (121 loads of 120 inputs; the
four inputs without an arrival, ``axi_aresetn``, ``core_rst_n``,
``scan_en`` and ``test_mode``, are left to the calculator). ``flow/views.tcl``
sets those slews and puts the differences on the port-to-load wire arcs in
both passes, after the derate. Timing terms of the worst path of each group
at slow, from the layout of ``runs/22`` (ns):

======================  ======================  ========  ============  ===========
Group, check            Term                    Block     Model before  Model after
======================  ======================  ========  ============  ===========
``shot_in_*`` setup     slack                   0.1776    0.2483        0.1777
``shot_in_*`` hold      slack                   0.6062    0.5371        0.6062
``shot_out_*`` setup    slack                   1.4224    1.4932        1.4225
``shot_out_*`` hold     clock-to-output arc     (0.4447)  2.7228        2.6602
``shot_out_*`` hold     slack                   0.3625    0.4252        0.3625
``s_axi_*`` setup       slack                   6.6438    6.6445        6.6437
``scan_*`` hold         slack                   0.3487    0.4114        0.3487
======================  ======================  ========  ============  ===========

On this run's final database, ``make views-readback`` (block / model,
difference) passed at every corner:

===============  ========================  ========================  ========================
Group, check     Slow                      Typical                   Fast
===============  ========================  ========================  ========================
shot_in setup    0.171 / 0.171 (+0.000)    1.171 / 1.171 (+0.000)    1.746 / 1.746 (+0.000)
shot_in hold     0.611 / 0.612 (+0.001)    0.379 / 0.379 (+0.000)    0.216 / 0.216 (+0.000)
shot_out setup   1.386 / 1.386 (+0.000)    2.603 / 2.603 (+0.000)    3.299 / 3.299 (+0.000)
shot_out hold    0.353 / 0.353 (+0.000)    0.208 / 0.208 (+0.000)    0.119 / 0.119 (+0.000)
s_axi setup      6.644 / 6.644 (+0.000)    8.032 / 8.032 (+0.000)    8.779 / 8.779 (+0.000)
s_axi hold       0.376 / 0.376 (+0.000)    0.200 / 0.200 (+0.000)    0.093 / 0.093 (+0.000)
scan setup       2.927 / 2.927 (+0.000)    3.625 / 3.625 (+0.000)    4.045 / 4.045 (+0.000)
scan hold        0.339 / 0.339 (+0.000)    0.196 / 0.196 (+0.000)    0.107 / 0.107 (+0.000)
===============  ========================  ========================  ========================

``make views-readback-fails`` failed, as it should, on the slow model made
0.2 ns optimistic (``read_views: shot_in_* setup: the model reads 0.200 ns
better than the block``). With the clock ports alone corrected, a trial read
``shot_in_*`` setup 0.17747 against the block's 0.17763 ns, and the bad model
then read 0.199 ns better, so every driven input is corrected. The models
equal the block for the specification's port driver (``sg13g2_buf_4``); a
chip that drives the ports otherwise sees part of the lumped-against-RC
difference again. ``set_pi_model``, ``set_elmore``,
``set_assigned_transition`` and ``set_arc_delay`` are OpenSTA commands, not
SDC. The shift mode was not read back through the models.

Sign-off run
------------

``signoff run signoff/cec_engine.toml -j 8 --record`` passed every check:

::

    PASS  slack        42 of 42 items passed, 328 s
    PASS  clocks       16 of 16 items passed, 590 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  ir           2 of 2 items passed, 1330 s
    PASS  lvs          10 of 10 items passed, 1715 s
    PASS  drc          3 of 3 items passed, 5142 s
    SIGNOFF PASS cec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.034 ns at slow (+1.171 typical, +1.746 fast), hold
+0.050 ns at fast in both modes, clock slew 115 ps at typical, 107.62 mW on
the workload (35.84 mW in the clock network, 39.74 mW in the SRAMs), static
drop 0.27%. The run wrote ``runs/signoff.csv``. A first run on the same build
was stopped after ten minutes, when its clocks check failed only because
``signoff/pending`` still listed the clock slew, which then passed. The own
checks ran beside it on the same build with ``make -k``: scan shift (every
bit back on eight chains of 875), four-state reset, memories, path margins
and views read-back passed and failed on their bad inputs as they should, and
``make measure`` failed on the skew as above. ``signoff run --release`` was
not run, since the skew leaves an item open.

Before and after
----------------

Slow corner unless named. ``runs/22`` is the layout before the clock-slew
stage.

================================================  ======================  ======================  ======================
Figure                                            Release 1.0             ``runs/22``             This run
================================================  ======================  ======================  ======================
clock pins over 150 ps at typical (sign-off)      0                       162 (414 ps)            0 (115 ps)
``shot_in_*`` setup, models / block (ns)          +0.664 / +0.262         +0.248 / +0.178         +0.171 / +0.171
``shot_out_*`` setup, models / block (ns)         +1.722 / +1.245         +1.493 / +1.422         +1.386 / +1.386
``s_axi_*`` setup, models / block (ns)            +7.106 / +6.647         +6.644 / +6.644         +6.644 / +6.644
worst model-block difference, slow / fast (ns)    0.477 / not read        0.071 / 0.040           0.001 / 0.000
core_clk registers, earliest to latest (ns)       2.199 to 3.704          2.386 to 2.944          2.391 to 3.259
core_clk spread, slow / fast (ns)                 1.505 / 0.627           0.559 / 0.314           0.868 / 0.497
core_clk mean insertion, slow / fast (ns)         2.883 / 1.232           2.585 / 1.149           2.594 / 1.153
decap after the ECO (nF, share of free sites)     0                       1.371 (75.3%)           1.356 (75.1%)
setup at global route, WNS (ns)                   -0.133                  -0.277                  -0.277
setup routed, before the ECO (ns)                 -0.896                  -1.030                  -1.030
setup after the last ECO round (ns)               +0.044                  +0.033                  +0.034
hold after the last ECO round, fast (ns)          +0.052 func             +0.050 func             +0.050 func
power on the workload (mW), of it clock           93.67, 21.86            106.63, 34.87           107.62, 35.84
ECO rounds and clock stage (s)                    3,541                   9,890                   9,890 + 2,739 + 2,444
================================================  ======================  ======================  ======================

Global-route margin (the gap of 0.753 ns from global route to extraction)
was not worked on in this run.
