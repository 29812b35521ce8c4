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
from the views. Its views, own checks and sign-off run were still running
when this record was written.
