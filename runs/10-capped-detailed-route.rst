Detailed route capped, and less of Metal2 reserved at global route
===================================================================

Commit "Cap the detailed router at eight iterations and one antenna round"
(flow) on the frozen RTL, run with ``make route`` on a fresh build folder,
routing on eight threads. Beside it, a second global and detailed route of
the same clock-tree database ran from a scratch copy of the scripts with the
global-route adjustments of Metal2 and Metal3 raised, on six threads.

Rebuild
-------

The fresh build reproduced "Bank 8 on the north edge" stage for stage:
synthesis 109 s, floorplan 10 s, placement 287 s, scan stitching 60 s,
clock tree 635 s, global route and repair 1,318 s, with the same figures::

    cts: final          slow setup WNS   -0.191  TNS     -0.997  hold WNS    0.082
    cts: final          fast setup WNS    1.594  TNS      0.000  hold WNS    0.080
    groute: repaired       slow setup WNS   -0.508  TNS     -1.754  hold WNS    0.081
    groute: repaired       fast setup WNS    1.656  TNS      0.000  hold WNS   -0.004

Detailed route, flow settings
-----------------------------

``-droute_end_iter 8`` runs iterations 0 to 8. Violations and wall time of
each (the router's log, eight threads; the counts equal those of the stopped
route of the earlier run, whose record understated the first iterations'
time)::

    iteration    0       1       2      3      4      5      6      7      8
    violations   57274   34220   32849  6573   3035   1880   1269   1055   897
    minutes      37.3    32.9    23.5   22.7   15.4   14.1   15.8   14.4   about 19

After iteration 0, 35,135 of the 57,274 were Metal2 spacing and shorts;
after iteration 7, 936 of 1,055. ``check_antennas`` then found 74 nets in
violation; the antenna round put diodes on them and ran the router again on
the routed database (iteration 0 in about 5 minutes, then falling)::

    antenna round iteration    0      1      2      3      4      5
    violations                 6140   2548   2355   1777   1727   1665

The stage was still in that round's later iterations when the session's
time ran out, so again no routed database, GDS or whole sign-off run came
from it.

Less of Metal2 reserved (scratch run)
-------------------------------------

Global-route adjustments of 0.45 on Metal2 and 0.35 on Metal3 (the flow keeps
0.3 and 0.25; Metal4 and Metal5 stay at 0.1) on the same clock-tree database,
the rest of ``flow/global_route.tcl`` and ``flow/route.tcl`` unchanged, on six
threads. Global routing converged after 12 extra iterations::

    Metal2          360089        192016           53.32%             0 /  0 /  0
    Metal3          516087        287468           55.70%             0 /  0 /  0
    Metal4          580443        128685           22.17%             0 /  0 /  0
    Metal5          700045        149247           21.32%             0 /  0 /  0

against 214,954, 307,713, 110,534 and 115,668 of demand in the flow's run:
about a tenth of the Metal2 and Metal3 wire moves to Metal4 and Metal5.
Repair ended better too::

    groute: repaired       slow setup WNS   -0.431  TNS     -0.962  hold WNS    0.082
    groute: repaired       fast setup WNS    1.539  TNS      0.000  hold WNS    0.002

The detailed router (six threads, niced below the flow's run from iteration 4
on)::

    iteration    0       1       2      3      4      5      6     7     8
    violations   45537   22995   22754  3952   1521   1102   968   733   636
    minutes      26.9    25.5    29.0   25.7   14.9   15.0   16.2  12.1  24.8

After iteration 0, 23,936 violations were on Metal2 (9,599 spacing, 14,337
shorts). ``check_antennas`` found 35 nets in violation before its antenna
round. At every iteration the lighter Metal2 leaves fewer violations, on six
threads in about the time that the flow takes on eight.

Decision
--------

The next route takes 0.45 and 0.35 on Metal2 and Metal3. The route stage
still takes over three hours on this floorplan, most of it in the first four
iterations, so the whole build to a sign-off verdict needs more than a
session's working time unless the build folder survives between sessions;
cutting the router's first iterations (Metal2 load in the fences and the
spine) is the next floorplan work.
