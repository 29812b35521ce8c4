Bank 8 on the north edge
========================

Commits "Hold the register request in the core domain" (RTL) and "Stand bank
8 at the north edge of the spine" (flow), run with ``make`` on a fresh build
folder. This is the first run to reach detailed routing.

Floorplan
---------

Bank 8 stands between the columns, flush with the north core edge, pins
down into the head of the spine, with its fence below its halo. The south
band runs the whole width and meets the spine along it::

    floorplan: cell area with scan flops (A)         1062475 um2
    floorplan: die                                   2404.08 x 1602.72 um
    floorplan: core                                  2383.68 x 1580.04 um
    floorplan: spine, between halos                   794.72 um
    floorplan: bank fence                                 27 rows
    floorplan: south band under the columns           193.76 um
    floorplan: cells outside the banks  673968 um2 (50.6% of the core outside the fences)
    floorplan: utilisation of the free core             51.7 %

Placement
---------

::

    place: after global placement, 7579 bank cells outside their fence, 1138 other cells inside a fence
    place: after fence round 1, 5990 bank cells outside their fence, 584 other cells inside a fence
    place: after fence round 2, 6020 bank cells outside their fence, 561 other cells inside a fence

Of the bank cells of banks 0 to 7 in the legal placement, 25,085 stand in
their own channel, 854 in the spine and 16 in a channel that their SRAM does
not face (scratch count, as in "Bank fences applied after global
placement"). Placement repair ended at +0.004 ns; the placement report
(``flow/report_place.tcl``, estimated parasitics, ideal clocks)::

    PLACE utilisation_free_core_pct          57.0
    PLACE setup_wns_slow_ns                  -0.074
    PLACE setup_tns_slow_ns                  -0.352
    PLACE hold_wns_fast_ns                   -0.170
    PLACE shot_in_slack_slow_ns              0.337

Clock tree
----------

::

    cts: after repair   slow setup WNS    0.001  TNS      0.000  hold WNS    0.081
    cts: legal          slow setup WNS   -0.213  TNS     -1.023  hold WNS   -0.017
    cts: final          slow setup WNS   -0.191  TNS     -0.997  hold WNS    0.082
    cts: final          fast setup WNS    1.594  TNS      0.000  hold WNS    0.080

The register-file paths of the earlier run are gone from the worst list.

Global route
------------

Global routing converged with no overflow after 10 extra iterations::

    Metal2          447940        214954           47.99%             0 /  0 /  0
    Metal3          576871        307713           53.34%             0 /  0 /  0
    Metal4          580443        110534           19.04%             0 /  0 /  0
    Metal5          700045        115668           16.52%             0 /  0 /  0
    Total          2305299        748869           32.48%             0 /  0 /  0

On global-route parasitics, before and after the stage's repair::

    groute: routed         slow setup WNS   -1.285  TNS    -75.231  hold WNS   -0.151
    groute: routed         fast setup WNS    1.577  TNS      0.000  hold WNS   -0.086
        0* | ... |   -0.800 |     -205.6 |      -70.0 |    337 | u_router.issue_inside$_DFF_PN0_/D
    final  | ... |   -0.507 |     -186.8 |       -0.9 |      5 | u_router.issue_inside$_DFF_PN0_/D

A second global route of the same clock-tree database with the layer
adjustments raised to 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4 and
Metal5), to move wire off Metal2 for the detailed router, had not converged
after 22 extra iterations (about 14 minutes) and was stopped once the main
run's detailed route had fallen below 14,000 violations. The flow keeps
0.3, 0.25, 0.1 and 0.1.

Detailed route
--------------

``flow/route.tcl`` on 8 threads. Violations after each optimisation
iteration (most of them Metal2 shorts and spacing in the first three)::

    0: 57274   1: 34220   2: 32849   3: 6573   4: 3035   5: 1880   6: 1269
    7: 1055    8: 897     9: 855    10: 721   11: 693   12: 562

Iterations 0 to 2 took 14 to 20 minutes each and the later ones 6 to 10, each
removing 10 to 20% of what was left. The route was stopped during iteration 13
for lack of session time, before it wrote a database, so no routed database,
antenna round, GDS or whole sign-off run came from it. Next: cap the router's
iterations so that a database is written, or cut its work first (move wire off
Metal2 with a global route that converges, lower the fence and spine density).
