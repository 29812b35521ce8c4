Post-route chain on a one-iteration trial route
===============================================

Commit "Run no antenna round after the capped detailed route" (flow) on the
frozen RTL. The stages after the detailed route had never run on a routed
database, so they were first run on a deliberately short one, beside the
flow's own route: the global-routed database of the scratch run in
``runs/10`` (Metal2 and Metal3 at 0.45 and 0.35), routed with
``-droute_end_iter 0`` (iteration 0 only) on six threads from a scratch copy
of ``flow/route.tcl``. The figures below are of that dirty layout and judge
the scripts, not the design.

Trial route
-----------

Iteration 0 took 34.9 minutes and left 45,537 violations; the router's
marker report lists 30,305 (8,854 Metal2 spacing, 7,321 Metal2 shorts,
9,918 rechecks). ``check_antennas`` found 24 nets in violation.

Final stage and extraction rules
--------------------------------

``flow/final.tcl`` as it stood extracted each corner with the kit's separate
maximum, nominal and minimum OpenRCX rule sets, and timed the trial route at
-15.456 ns (slow setup). The worst path ran through a ``sg13g2_nand2b_1``
with 5.83 ns of delay, driving one net of about 390 um (driver at (908,
1049), loads at (909, 660) and (910, 663)). That net's total capacitance::

    placement estimate (the platform's layer RC)            0.072 pF
    kit's maximum rule set                                   0.853 pF
    kit's OpenRCX pattern rules (nominal)                    0.235 pF

The sign-off run extracts with the pattern rules and takes capacitance times
1.12 at the slow corner and 0.88 at the fast one (its note under
``corners``). On the pattern rules, unscaled, the same trial route timed at -1.22 ns in
the flow's own report, and the sign-off run found -1.959 ns at the slow
corner.
The final stage and the ECO now extract once with the pattern rules and
write each corner's SPEF with ``adjust_rc`` (times 1.0, 1.12 and 0.88).
``adjust_rc`` scales the extracted values, not the last adjusted ones: on the
net above, 0.2311 pF became 0.2589 pF at 1.12 and then 0.1816 pF at 0.88.
Run again with the new extraction (commit "Scale the final and ECO
parasitics for the slow and fast corners as sign-off does", four threads,
2.9 minutes), the final stage's own report equals the sign-off run's slack
to the picosecond::

    final: extracted      slow setup WNS   -1.959  TNS   -240.032  hold WNS   -0.118
    final: extracted      fast setup WNS    1.662  TNS      0.000  hold WNS   -0.097

    sign-off, func:  setup slow -1.959376, hold slow -0.117959, hold fast -0.097402

The other stages and checks
---------------------------

Each ran on the trial's final database in the scratch build folder:

=============================  ========  ==============================================
Step                           Time      Result
=============================  ========  ==============================================
final (old extraction rules)   4.5 min   final.odb, .def, .v and three SPEF
gds (KLayout stream-out)       18 s      210 cells, none empty; 110 MB
views, slow Liberty only       3.3 min   Liberty, boundary and mode SDC, LEF abstract
memories                       15 s      PASS, 6 of 6 items
scan shift simulation          95 s      PASS on the final netlist
four-state reset check         28 s      PASS on the final netlist
measure, with the picture      2.0 min   64.3% of the free core with 89,552 cells
=============================  ========  ==============================================

The whole sign-off run (``-j 6``, beside the flow's route on eight threads)
took 4,597 s; the DRC decks ran for about an hour of it, beside the other
checks. On this layout it passed structure, crossings, equiv, rtl, gatesim,
placement, macros, grid, power, ir and the IR-drop goal, corners,
parasitics, sdc, constrained and exceptions, all of which were pending, and
found the routing, DRC, LVS, antenna, slack, clock and electrical misses that
a one-iteration route leaves. One LVS fault and one DRC M2.a marker sit at
the same place, (388.37, 701.91), where a wire touches an SRAM's inner
Metal2 at its edge; the flow's route is to be read for the same.

Decision
--------

The extraction rules change as above before the flow's routed database
reaches the final stage. Every script after the route runs as written. A
whole sign-off run takes over an hour, most of it DRC, so it starts as soon
as the routed database's GDS is written.
