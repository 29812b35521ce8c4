Layer RC fitted to the extraction, and an ECO attempt on the routed layout
==========================================================================

Three runs on the routed layout of ``runs/12`` and one trial of the flow with
its changes. The routed layout is the one that ``make signoff`` rebuilt from a
clean checkout (``runs/13``).

Layer RC against the extraction
-------------------------------

``scripts/rc_correlation.tcl`` read the routed database with its typical SPEF
(the kit's pattern-rule extraction at factor 1.0) and wrote, for each of the
89,804 routed signal and clock nets, the extracted wire resistance and
capacitance and the routed and global-routed length on each layer.
``scripts/fit_layer_rc.py`` fitted, by least squares over the 86,824 signal
nets, the capacitance and resistance per micron of each layer against the
global-routed lengths, which the flow's estimates use (resistance with a
constant per net for the vias)::

    layer    global-routed   fitted C    platform C   fitted R    platform R
             length (um)     (fF/um)     (fF/um)      (ohm/um)    (ohm/um)
    Metal2   2,303,003       0.1438      0.1691       3.0608      2.5352
    Metal3   1,888,263       0.1655      0.1828       1.0328      1.5433
    Metal4     846,350       0.2071      0.1665       1.0735      0.6314
    Metal5   1,028,650       0.1742      0.0857       0.8684      0.6841

All at the typical factor; the platform's values stand for every corner.
The extraction gives 941.81 pF of signal wire at typical on 6,066,266 um of
global-routed length (0.1553 fF/um). The platform's layer RC gives 963.80 pF,
102.3% of that at typical but 91.4% of the slow corner's (times 1.12), and it
puts Metal5 at half its extracted value and Metal4 at four fifths. On the
6,637 nets over 200 um, which go up to Metal4 and Metal5, its estimate is a
median 0.855 of the extraction at typical and 0.763 at slow, with a median
per-net error of 20.0%; the fitted values bring that error to 11.9%. The
plain wire RC of placement comes out at 0.1553 fF/um and 2.5256 ohm/um for
signal nets and 0.1608 fF/um and 1.7797 ohm/um for clock nets (platform:
0.1731 and 2.0726; 0.1448 and 2.4860), so the platform's one set is about
right at slow and 26% heavy at fast, where hold is judged.

``flow/layer_rc.tcl`` is generated from these figures and sets each corner's
values over the platform's: capacitance times 1.12 at slow and 0.88 at
fast, as the final stage and the sign-off run scale the extraction; the vias
keep the platform's values.

ECO on the routed database
--------------------------

``flow/eco.tcl`` on the routed database (eight threads), on the extracted
parasitics:

=================================  ==========================================
Step                               Result
=================================  ==========================================
routed                             setup -1.795 ns slow, hold -0.086 ns slow,
                                   -0.065 ns fast
repair_design (47 s)               511 cells resized, 214 buffers, 747 nets
repair_timing -setup (105 s)       471 cells upsized, 106 pin swaps; WNS
                                   -0.901 ns, TNS -201.2 ns (changed nets on
                                   estimates)
repair_timing -hold (12 s)         115 buffers; hold +0.050 ns
legalising the new cells (10 s)    2,234 nets changed, 1,905 routed nets
                                   stripped
global_route -end_incremental      not ended after 49 minutes; stopped
=================================  ==========================================

The incremental global route spent the time in FastRoute's maze routing to
remove overflow, stripping the non-default rule from 85 table entry clock
nets as it went. A second round on the same database with the hold repair
alone (one thread) added 115 hold buffers, changed 230 nets, none of which
still had wires, and its incremental global route ended within the same
second; that round stopped there. An ECO of the first size does not fit the
routed spine: the repairs have to be made before detailed routing, on
estimates that agree with the extraction, so that the ECO is left with a few
hold and slew fixes.

Where the router's markers are
------------------------------

Of the 636 markers that the router left, 538 lie in one window of 400 x
200 um (x 1,200 to 1,600 um, y 600 to 800 um), on the right of the spine
below the level of banks 4 and 5; 41 more lie just above it. Cell
utilisation in the window is 63.3% (4,044 cells, 3,767 of them outside the
bank modules), against 68.1% in the window to its left, which has 11. The
layout picture of the window shows Metal5 and Metal3 full across the
spine, so the markers (Metal2 spacing and shorts at pin access) come from
the wires that cross the spine rather than from the cell density.

Trial of the flow with the fitted layer RC
------------------------------------------

The flow of commit "Repair test_mode and every scan_in port, split long
clock leaves, narrow small gated trees" without three of its parts (the
clock leaf buffers legalised as they are added, the scan_in buffers and the
default rule on small gated trees, which came after this trial from its
results and from the marker count above): ``make groute`` then ``make
route`` in a build folder of its own from synthesis, beside the
clean-checkout run, on six threads up to global route and seven for the
router (results at other thread counts differ in detail). It has the
fitted layer RC, frees ``test_mode`` for repair, gives the global-route
repair 20% slew and capacitance margins, and splits clock leaves whose
sinks span more than 300 um (124 nets, 329 buffers)::

    cts: final       slow setup WNS   -0.495  TNS    -3.519  hold WNS    0.102
    cts: final       fast setup WNS    1.720  TNS     0.000  hold WNS    0.080
    groute: routed   slow setup WNS   -1.520  TNS  -229.135  hold WNS   -0.257
    groute: repaired slow setup WNS   -0.489  TNS    -3.607  hold WNS    0.083
    groute: repaired fast setup WNS    1.753  TNS     0.000  hold WNS    0.069

Global route converged with no overflow (Metal2 53.65%, Metal3 55.58%,
Metal4 22.15%, Metal5 21.50% of their resource). Before repair, the
fitted RC reads the global-routed layout 0.6 ns worse than the platform's
(-1.520 against -0.922 ns), which is the direction of the extraction.
The legalisation after the tree's repair cost 0.37 ns here (-0.126 ns after
repair, -0.495 ns legal), against 0.21 ns in the flow without the split
buffers (``runs/13``: +0.001 and -0.213 ns); the flow now legalises them as
they are added.

On this global-routed database, with only shift mode's constraints
loaded, the worst hold slack is +0.07 ns, and 18 pins break the slew or
capacitance limits at the estimate (the worst 1.04 ns on a fanout buffer's
input, and 0.90 and 0.81 ns on ``u_bank_1/_5236_/A`` and
``u_bank_3/_5247_/A``, which had 6.3 ns on the ``test_mode`` net in
``runs/12``). A second repair_design after the incremental route
raised the violators to 85 and setup to -1.115 ns, and a setup repair after
it left 58 and -0.382 ns, so the flow keeps one repair_design pass.

With the default rule on the 348 clock nets of trees of at most 16
registers (the 128 table entry gates and smaller), global routing of the
trial's clock-tree database still converged in 12 extra iterations, with
demand down from 759,126 to 755,295 (Metal5 150,544 to 147,385).

The router (nine iterations, seven threads, contended: 4 h 1 min) left 783
markers and 31 antenna nets, against 636 and 35 in ``runs/13``::

    iteration    0       1       2       3      4      5      6      7     8
    violations   46829   24428   22941   4684   2507   1712   1293   1057  783

The final stage's extraction (pattern rules, times 1.12 and 0.88, as the
sign-off run extracts)::

    final: extracted      slow setup WNS   -0.669  TNS    -16.376  hold WNS   -0.027
    final: extracted      fast setup WNS    1.743  TNS      0.000  hold WNS   -0.001

against -1.795 ns (TNS -228.966 ns) and hold -0.086 and -0.065 ns for the
flow with the platform's RC (``runs/13``). The global-route estimate and the
extraction now differ by 0.18 ns of setup (-0.489 against -0.669 ns) where
they differed by 1.36 ns (-0.431 against -1.795 ns). On the same
extracted parasitics, ``report_check_types -max_slew -violators`` finds 26
pins over the 0.75 ns limit at slow and none at fast (the worst 0.89 ns, on
``u_bank_5/write_word[5]`` and ``u_bank_7/write_word[5]``), where the
sign-off run of ``runs/12`` found 4,396 and 20. No sign-off run was made on
this trial.

The flow with all of the changes
--------------------------------

Commit "Record the clean-checkout make signoff: a whole verdict in both
modes, equal to runs/12" (flow of "Repair test_mode and every scan_in port,
split long clock leaves, narrow small gated trees"), ``make groute`` on
eight threads, beside the sign-off run of ``runs/13``::

    cts: final       slow setup WNS   -0.071  TNS    -0.164  hold WNS    0.091
    cts: final       fast setup WNS    1.755  TNS     0.000  hold WNS    0.080
    groute: routed   slow setup WNS   -1.714  TNS  -163.669  hold WNS   -0.129
    groute: repaired slow setup WNS   -0.689  TNS    -3.406  hold WNS    0.089
    groute: repaired fast setup WNS    1.741  TNS     0.000  hold WNS   -0.043

The tree comes out 0.42 ns better than the trial's with its leaf buffers
legalised as they are added; global route converged (12 extra iterations)
but the repair leaves -0.689 ns of setup and -0.043 ns of hold at fast,
both worse than the trial's at this stage. It was not routed.
