Whole make signoff from a clean checkout
========================================

Commit "Pin make signoff to eight cores and record its figures in
runs/signoff.csv" (flow of ``runs/12``, frozen RTL), cloned afresh, with an
empty build folder and an empty home directory: ``make -j 3 signoff``, which
runs synthesis, every flow stage to the views, the project's own checks and
``signoff run signoff/cec_engine.toml -j 8 --record``. Every flow stage on
eight threads. A second flow run used the other cores of the machine beside
it for most of its time (``runs/14``).

Stages
------

Stage times from make's log (contended: the second flow run took six or
seven threads beside this one from synthesis to the end of its route)::

    synth 185 s   floorplan 13 s   scan 3 s   pdn 14 s   place 382 s
    stitch 102 s  cts 978 s        groute 3,414 s        route 11,922 s
    final 188 s   gds 19 s

Every stage gave the figures of the build folder of ``runs/12``, to the
picosecond and to the marker, so the flow repeats from committed files::

    cts: final       slow setup WNS   -0.191  TNS    -0.997  hold WNS    0.082
    groute: repaired slow setup WNS   -0.431  TNS    -0.962  hold WNS    0.082
    groute: repaired fast setup WNS    1.539  TNS     0.000  hold WNS    0.002
    route: 45,537  22,995  22,754  3,952  1,521  1,102  968  733  636 violations
    final: extracted slow setup WNS   -1.795  TNS  -228.966  hold WNS   -0.086
    final: extracted fast setup WNS    1.643  TNS     0.000  hold WNS   -0.065

The router's nine iterations took 28.1, 34.6, 26.3, 25.1, 15.9, 19.4, 16.1,
8.5 and 17.2 minutes (3 h 11 min, against 2 h 47 min uncontended).

Sign-off run
------------

``make -j 3 signoff`` stopped after GDS: the scan shift simulation and its
failing case ran side by side and raced in their shared work folder
(``build/flow/scan_sim``), so the one build failed on a broken precompiled
header and the other ran the passing binary on the swapped netlist. Commit
"Run each own check's failing case after its passing case, which share a
work folder" orders the pairs; the checkout took that commit (it changes no
stage input, so make kept every stage) and ``make -j 3 signoff`` went on
from the views.

Own checks, on the final netlist and GDS: the scan shift simulation passes
all eight chains and fails the swapped netlist; the four-state reset check
passes and fails the netlist without resets; the memory check passes and
fails the netlist with one 1024x32 SRAM; views and ``make measure`` as in
``runs/12``.

``signoff run signoff/cec_engine.toml -j 8 --record`` took 87.5 minutes
(DRC 4,828 s of it, contended) and wrote ``runs/signoff.csv`` with the same
figures as ``runs/12``. Verdict: SIGNOFF OPEN (not signed off), 22 checks
passed; open: routing, antenna, drc, lvs, slack, clocks and electrical, each
with the figure of ``runs/12`` and a row in ``signoff/pending``: 187 Metal2
spacing, 197 Metal2 shorts, 17 Metal3 spacing, 24 Metal3 shorts and 1
Metal4 short, 83 shorts; 35 antenna nets; DRC 108 M2.b, 8 M2.a, 12 M3.b;
35 LVS shorts; setup -1.7947 ns (308 of 15,497 endpoints), hold -0.0858,
-0.0309 and -0.0654 ns, removal in shift mode -0.0116 and -0.0404 ns;
clock slew 464 ps at typical on 50 pins; slew over 0.75 ns at 4,396, 98
and 20 pins, and scan_in[6] and scan_in[7] without a buffer. Not
applicable: frozen, rebuilt, levels, faults, record.
