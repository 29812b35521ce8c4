The balanced tree and the decap routed and repaired
===================================================

``make signoff`` was run on commit "Record the balanced tree, decap and
global route of the current flow" (``c008c4d``), whose flow inputs are those
of ``runs/20`` with the legalisation after ``insert_decap``. The stages up to
global route were kept from ``runs/20`` (their inputs' hashes were unchanged),
so this run took the detailed route, the three ECO rounds, the final
database, the GDS, the views, the sign-off run and the own checks. Threads as
pinned in the flow: eight for every stage but the detailed route and the
ECO's reroutes (fourteen); ``signoff run -j 8``.

.. image:: route_22.png

The picture is ``make measure``'s of the final database.

Detailed route with decap
-------------------------

::

    [INFO DPL-0056] Placed 44379 decap cells. Total capacitance: 1.379985
    [INFO DRT-0267] cpu time = 15:40:04, elapsed time = 01:27:01, memory = 6677.78 (MB), peak = 7744.41 (MB)
    route: 64 router DRC markers
    [INFO DPL-0001] Placed 42751 filler instances.
    route: WARNING 33 nets break the antenna rules, see build/flow/reports/route_antennas.rpt
    route: done in 5676 s

The violations after the router's iterations were 44,190, 20,721, 19,773,
1,585, 354, 156, 86, 70 and 64. The decap cells took 503,436 um2 (44,379
cells), 75.5% of the sites that the logic left free, and the plain fill the
other 163,174 um2 (``scripts/measure_layout.tcl`` on ``9_route.odb``). The
specification's estimate was 495,331 um2, 69.4% of 713,878 um2 of free
sites. Here decap and fill together took 666,610 um2, with
1,381,266 um2 of logic cells (91,546) against the 1,350,552 um2 of release
1.0 that the estimate was made on, and gaps narrower than seven sites took
``sg13g2_decap_4``, which gives 2.47 fF/um2 against 2.79 for
``sg13g2_decap_8``. The two were not measured apart.

Gap from global route to extraction
-----------------------------------

The ECO's first extraction of the routed layout read -1.030 ns (TNS -9.200)
at slow, against -0.277 ns (TNS -1.270) after the repair at global route
(``runs/20``): a gap of 0.753 ns, against 0.763 ns in release 1.0 (-0.133 to
-0.896 ns). The passes of ``make route-gap`` (``scripts/route_gap.tcl``)
were run in its order by hand while the ECO ran, since the target waits for
the ECO. They timed the 50 worst endpoints of each side again, on the
global-route database with the global route redone (-0.254 ns, TNS -0.912,
where the stage had read -0.277 ns) and on the routed database with the
ECO's first extraction, 83 endpoints in all, and split each endpoint's gap
into the clock, the cells and the nets, and the nets' part into detour,
capacitance per um and resistance for the 2,054 nets that lie on both
sides' paths (``build/flow/reports/route_gap_classes.csv``):

======================  ====  =======  =======  ======  ======  ======  ======  ======
Class (launch to        Ends  Worst    Worst    Worst   Mean    Clock   Cells   Nets
capture unit)                 groute   extract  gap     gap     (mean)  (mean)  (mean)
======================  ====  =======  =======  ======  ======  ======  ======  ======
bank to bank            50    -0.230   -1.030   -0.800  -0.425  -0.008  -0.354  -0.064
top to top              12    +0.140   -0.290   -0.431  -0.021  -0.047  +0.087  -0.061
top to router           1     -0.254   +0.087   +0.341  +0.341  +0.031  +0.325  -0.015
top to predictor        4     -0.167   +0.287   +0.454  +0.719  +0.015  +0.709  -0.005
router to router        3     -0.062   +0.697   +0.732  +0.762  +0.046  +0.718  -0.001
every class             83    -0.254   -1.030   -0.800  -0.139  -0.010  -0.079  -0.050
======================  ====  =======  =======  ======  ======  ======  ======  ======

Five smaller classes (router to SRAM, top to registers, top to table,
predictor to predictor, top to intake) all gained from global route to the
extraction. On the nets of both sides the routed wires were 5.7% shorter
than the global route's, with 14.7% more capacitance per um and 24.6% more
resistance; the bank-to-bank nets 3.5% shorter, with 17.1% and 25.2% more.
On those shared nets, detour took 0.006 ns on average and capacitance and
resistance 0.040 ns, while the bank classes' cells read 0.354 ns slower on
average.

The worst endpoint, ``u_bank_4/selected_factor[1]``, is the capture end of
bank 4's decay-table round trip from ``u_bank_4/shot_epoch[1]``. Its cells
took 7.901 ns at global route and 8.312 ns extracted, its nets 0.208 and
0.547 ns, and its clock arrived 0.172 ns earlier at launch and 0.209 ns
earlier at capture. The worst path to it is not the same on the two sides
(``route_gap_groute_nets.csv`` and ``route_gap_route_nets.csv``, 31 and 25
nets, ten shared): at global route it ran through ``bank_index[26]``, and
extracted through ``bank_index[25]``, whose distribution net ``net4048``
(``sg13g2_buf_8``, nine loads) has 0.393 ns of wire delay and feeds
``sg13g2_buf_2`` and ``sg13g2_buf_1`` stages of 0.54 to 0.66 ns each. Both
paths end in a chain of seven ``sg13g2_buf_2`` wire buffers of one load each
(``u_bank_4/wire603`` to ``wire609``, 1.2 mm, 1.8 ns at global route and
2.0 ns extracted), from the table logic at the top level to bank 4's select
register. The script splits the
net part only over the shared nets (0.018 ns here); the rest of the
0.338 ns lies on the nets that only the extracted path has.

The repair at global route aimed at 0.2 ns above zero and reached -0.277 ns,
so it closed neither at zero nor at the 0.75 ns that this gap asks for.

ECO rounds
----------

Each round reads the extraction of the round before (``flow/eco.tcl``), and
takes the decap cells out with the fill and puts back those whose sites no
new or resized cell took.

=======  ================  ================  ======  =======  ======  ========
Round    Extracted before  After the round   Hold    Decap    Router  Time (s)
         (ns, TNS)         (ns, TNS)         fast    cells    markers
                                             (ns)    put back left
=======  ================  ================  ======  =======  ======  ========
1        -1.030 (-9.200)   -0.085 (-0.422)   +0.041  44,125   29      6,783
                                                     of
                                                     44,379
2        -0.085 (-0.422)   +0.033 (0)        +0.049  44,110   0       1,494
3        +0.033 (0)        +0.033 (0)        +0.050  44,108   0       1,613
=======  ================  ================  ======  =======  ======  ========

Round 1 changed 424 nets (108 of them in their connections), upsized 21
slew drivers and split 10 nets for slew, and its repair read -0.026 ns on
its own timing. Its reroute of the whole layout took 43 min, and its
antenna rounds two more detailed routes (39 nets in violation, then 1, then
0). Rounds 2 and 3 changed 50 and 4 nets. Release 1.0's rounds took 2,191, 825
and 525 s on this machine (``runs/19``), so the three rounds took 9,890 s
against 3,541 s, most of it in round 1's three detailed routes. How much of
that the decap cells cause was not measured apart.

Clock tree on the extraction
----------------------------

``make measure`` on the final database with its extracted parasitics
(``build/flow/reports/measure.txt``):

==========  ======  =========  ==============  ==============  ==============  ==========
Clock       Corner  Registers  Insertion (ns)  Earliest (ns)   Latest (ns)     Skew (ns)
==========  ======  =========  ==============  ==============  ==============  ==========
axi_aclk    slow           72           2.839           2.825           3.044       0.220
axi_aclk    fast           72           1.230           1.219           1.313       0.094
core_clk    slow         6930           2.585           2.386           2.944       0.559
core_clk    fast         6930           1.149           1.062           1.376       0.314
==========  ======  =========  ==============  ==============  ==============  ==========

::

    measure: PASS core_clk skew and insertion within 0.600 and 2.883 ns at slow

Release 1.0 read 2.883 ns (2.199 to 3.704, 1.505 ns) at slow and 1.232 ns
(0.917 to 1.544, 0.627 ns) at fast. ``make measure-fails`` failed, as it
should, on a copy of this final database with twelve buffers ahead of one
leaf (``measure: FAIL core_clk skew 1.244 ns at slow, over 0.600 ns``).
The same report gives 67.0% of the free core in 91,647 cells without fill,
and 44,108 decap cells of 1.371 nF (500,228 um2, 75.3% of the sites that the
logic left free) after the ECO.

Port margins
------------

``make path-margins`` on the final database (slack in ns, release 1.0 from
``runs/18``):

=======================================  ===========  ===========  ==========
Path                                     Check        Release 1.0  This run
=======================================  ===========  ===========  ==========
SRAM clock to ``captured_word``          setup, slow  +1.466       +1.704
bank registers to ``A_ADDR``             hold, fast   +0.140       +0.169
bank registers to ``A_DIN``              hold, fast   +0.115       +0.067
bank registers to ``A_BM``               hold, fast   +0.175       +0.098
bank loop, multiply                      setup, slow  +0.179       +0.284
bank loop, charge add                    setup, slow  +1.414       +1.707
table round trip                         setup, slow  +0.044       +0.033
``shot_in_valid``, ``shot_in_data``      setup, slow  +0.262       +0.178
``shot_in_ready``                        setup, slow  +1.330       +1.767
``shot_out_*``                           setup, slow  +1.245       +1.422
``s_axi_*``                              setup, slow  +6.647       +6.644
=======================================  ===========  ===========  ==========

Setup WNS in ``func`` is +0.033 ns at slow, +1.176 ns at typical (on
``shot_in_valid``) and +1.749 ns at fast. Hold WNS is +0.050 ns in both
modes at fast.

Views read back on the routed layout
------------------------------------

``make views-readback`` failed at slow, the first corner it reads:

::

    read_views: group      check    block    model model-block
    read_views: shot_in_*  setup    0.178    0.248   +0.070
    read_views: shot_in_*  hold     0.606    0.537   -0.069
    read_views: shot_out_* setup    1.422    1.493   +0.071
    read_views: shot_out_* hold     0.362    0.425   +0.063
    read_views: s_axi_*    setup    6.644    6.644   +0.000
    read_views: s_axi_*    hold     0.376    0.376   +0.000
    read_views: scan_*     setup    2.937    2.937   +0.000
    read_views: scan_*     hold     0.349    0.411   +0.062
    Error: read_views.tcl, 344 read_views: the slow read-back failed on the findings above

Every core_clk group is off by 0.062 to 0.071 ns, and the axi_aclk groups
agree. The models clock core_clk later than the block does, against the same
port budgets. On the clock-tree database with placement estimates every
group agreed within 0.001 ns (``runs/21``).

The cause lies in the clock port's net, which on the routed layout runs from
the pin at (903, 0) um to two ``sg13g2_buf_16`` roots, the farther at (1237,
713) um, with 0.1527 pF of wire and 0.0325 pF of pins. Timed at slow with
the port's ``sg13g2_buf_4`` driving the extracted RC, that driver and wire
bring the registers 0.145 to 0.153 ns after the port edge, and the resolved
port delays carry that. The models are written with the driver replaced by
its transition, so their arcs hold none of it, and the Liberty clock pin
holds the whole net as one 0.1852 pF lump. Read back with the same driver,
that lump takes 0.208 ns early and 0.230 ns late, with no wire resistance in
front of it, so the models' core_clk reaches the registers 0.066 to 0.074 ns
later than the block's (``shot_in_valid`` setup capture 2.419 against 2.348
ns). The axi_aclk port net is 0.0069 pF, and its groups agree. On the
clock-tree database the estimated port net was short, so the term was not
seen there.

Moving the difference into the port budgets was tried on copies of the
scripts and not adopted. It brought slow within 0.002 ns on seven groups, but
``scan_*`` setup, whose worst path runs from a core_clk budget into an
axi_aclk register, then read 0.069 ns worse, and at fast four groups still
read 0.009 to 0.014 ns better, because the fast corner's reference register
sits on another branch of the tree. The read-back at fast without that change
found ``shot_in_*`` and ``shot_out_*`` setup 0.040 ns better and
``shot_out_*`` hold 0.027 ns better than the block. The difference has to come
out of the models' own clock arcs, by annotating the clock port net's wire
with the block's arrival at each load less what the read-back's driver adds
on the lump. That has not been done. Typical was not read back.

Sign-off run
------------

``signoff run signoff/cec_engine.toml -j 8 --record`` failed on one check:

::

    FAIL  clocks       14 of 16 items passed, 982 s
            fail slew/func/typ_1p20V_25C: 414.12 ps (at most 150), u_router.at_result[53]$_DFF_PN0_/CLK; 162 of 7002 pins over
            fail slew/shift/typ_1p20V_25C: 414.12 ps (at most 150), u_router.at_result[53]$_DFF_PN0_/CLK; 162 of 7002 pins over

Timed at typical on the final database, the 162 clock pins over 150 ps lie on
24 nets:

==============================================  =====  ============================  =============
Nets                                            Pins   Driver                        Worst (ps)
                                                over
==============================================  =====  ============================  =============
``kernel_x_clk`` and ``kernel_y_clk`` of the    144    ``sg13g2_slgcp_1`` clock      186 to 278
18 kernel lanes ``g_kernel[0..8].g_lane[0]``           gate, eight registers each
``clknet_4_2_0_u_router.g_stage[4]...``         4      ``sg13g2_buf_16``             414
``eco_slew_net_818102``                         4      ``sg13g2_buf_16`` (ECO split) 410
``clknet_4_13_0``, ``clknet_4_14_0``,           10     ``sg13g2_buf_16``             157 to 251
``clknet_5_24_0``, ``clknet_5_29_0`` (router
gated trees)
==============================================  =====  ============================  =============

The kernel lanes are the clock gates that the flow now lets drive their
registers directly (``runs/20``: a gate of eight registers or fewer lost the
builder's root and two leaf buffers). The kit has its clock gates in size 1
only (``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``), and the gate gives 186 to 278
ps into eight registers at typical. The flow's stages time the slow and fast
corners only, so no stage held the clock slew to the specification's 150 ps
at typical before the sign-off run. The other six nets are branches of the
router's gated trees driven by ``sg13g2_buf_16``. ``eco_slew_net_818102`` is
the output of one of the two clock nets that ECO round 1 split for slew at
slow (``clknet_6_59_0_core_clk_regs`` and
``clknet_4_3_0_u_router.g_stage[4].u_gate.gated_clk``).

Every other check passed, among them slack 42 of 42 (setup +0.033 ns at
slow, hold +0.050 ns), electrical 19 of 19, corners 12 of 12, routing,
antenna, DRC (4,890 s, the longest item) and LVS, IR drop 2 of 2 and power
4 of 4. Power on the workload is 106.63 mW, of it 34.87 mW in the clock
network and 39.74 mW in the SRAMs, against 93.67, 21.86 and 39.74 mW at
release 1.0, so the clock network draws 13.0 mW more. Static drop is
0.28% on VSS and 0.14% on VDD.

::

    SIGNOFF FAIL cec_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. That file was put back to
the record of release 1.0, which it holds for ``--release`` runs, because
this run is not signed off. Since the run failed, ``make signoff``
stopped before its own checks, which were run beside it with ``make -k``
on the same build (figures above): measure, path margins, scan shift,
four-state reset and memories passed and failed on their bad inputs as
they should, and the views read-back failed.

Before and after
----------------

Release 1.0 from ``runs/18`` and ``runs/19``; this flow from this run, with
the global route from ``runs/20``. Slow corner unless named.

================================================  ======================  ======================
Figure                                            Release 1.0             This flow
================================================  ======================  ======================
``shot_in_*`` setup, models / block (ns)          +0.664 / +0.262         +0.248 / +0.178
``shot_out_*`` setup, models / block (ns)         +1.722 / +1.245         +1.493 / +1.422
``s_axi_*`` setup, models / block (ns)            +7.106 / +6.647         +6.644 / +6.644
core_clk registers, earliest to latest (ns)       2.199 to 3.704          2.386 to 2.944
core_clk spread, slow / fast (ns)                 1.505 / 0.627           0.559 / 0.314
core_clk mean insertion, slow / fast (ns)         2.883 / 1.232           2.585 / 1.149
clock pins over 150 ps at typical                 0                       162
decap placed / after the ECO (nF)                 0 / 0                   1.380 / 1.371
decap share of the sites left by the logic        0                       75.3%
setup at global route, WNS (TNS) (ns)             -0.133 (-0.917)         -0.277 (-1.270)
setup routed, before the ECO (ns)                 -0.896 (-13.216)        -1.030 (-9.200)
gap, global route to extraction (ns)              0.763                   0.753
setup after the ECO (ns)                          +0.044                  +0.033
hold after the ECO, fast (ns)                     +0.052 func             +0.050 func
router markers, antenna nets after the route      30, 38                  64, 33
detailed route stage (s)                          2,087                   5,676
ECO rounds 1, 2, 3 (s)                            2,191, 825, 525         6,783, 1,494, 1,613
logic cells without fill, area (um2)              92,156, 1,350,552       91,647, 1,383,562
power on the workload, clock network (mW)         93.67, 21.86            106.63, 34.87
static drop, VDD / VSS                            0.22% / 0.14%           0.14% / 0.28%
sign-off verdict                                  SIGNOFF PASS            SIGNOFF FAIL (clocks)
================================================  ======================  ======================

Open and not done
-----------------

The clock slew at typical and the views read-back are listed in
``signoff/pending``. Neither was repaired in this run.

The clock slew was visible before the route. Timed at typical with placement
estimates, the clock-tree database of this flow has 231 of 7,128 clock pins
over 150 ps, worst 0.440 ns on ``u_router.at_result[49]``. A copy of the
clock-tree stage that keeps one of the builder's buffers under each gate of
eight registers or fewer, placed at its registers, brought that to 87 pins,
with the core_clk registers from 2.585 to 3.075 ns at slow (0.490 ns, against
0.461 ns) and setup unchanged at -0.220 ns. The other 87 pins lie on 20 leaf
nets of the router's gated trees, each of 4 to 7 registers spread over 615
to 1,652 um behind an ``sg13g2_buf_16``. That copy is not in the flow. The clock slew needs a
buffer between each small clock gate and its registers again, or an ECO
stage that adds one on the routed database, and a clock-slew check at
typical in the flow's own stages. The views need the clock port net's wire
in the models' clock arcs. The gap from global route to the extraction
(0.75 ns) is three times the margin that the repair at global route aims
at, and the repair did not reach even that. ``signoff run --release`` was
not run, since the run above failed. The views were not read back at
typical and fast, and the term split was taken at slow only.
