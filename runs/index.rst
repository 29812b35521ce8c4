Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and 260 ps uncertainty, hold at the fast
corner. Placement figures use estimated parasitics with ideal clocks. Area is
the placed standard-cell area without fill. The record of each run is the file
named in the first column.

Release 1.0 is commit ``b05e785``, with the layout of ``runs/18``, rebuilt
from an empty build folder in ``runs/19``. Three changes closed it. The decay
table got one clock gate, which cut the router's markers from 600 to 800 in
each earlier routed run to 12 (``runs/15``). The clock tree halves every clock
net of more than eight loads and splits leaves whose buffer sits far from its
registers (``runs/16``, ``runs/17``). The ECO works on the routed database in
three rounds, each on the extraction of the round before (``runs/16``). It
repairs setup by sizing and reads the extraction again after each setup pass,
delays the clock of port registers clocked too early, splits the few nets
whose slew no larger driver mends, and keeps the wires of nets that only meet
a resized cell (``runs/18``).

The flow after release 1.0 lets the tree builder meet the fanout limit and
the clock slew, delays the early leaves and places decap cells before the
route (``runs/20``), and writes timing views that read back within 0.05 ns of
the block on a database without a route (``runs/21``). Routed and repaired,
it failed sign-off on the clock slew at typical, and its views read up to
0.071 ns better than the block (``runs/22``). A clock-slew stage on the routed
database and a fourth ECO round met the clock slew, and the views now carry
the block's own input arrivals and read back within 0.001 ns, but the
repeaters spread the core_clk registers over 0.868 ns (``runs/23``). Far
register groups then shared repeater chains fed from the tree net of nearest
predicted arrival, the spread came to 0.576 ns, and a fifth ECO round mended
the slew that the fourth round's hold buffers cost; that layout signs off
with ``--release`` and is release 1.1, commit ``f6cd800`` (``runs/24``).
The RTL after release 1.1 mends the register port's reset crossings and the
issue rule, and its layout was built to the third ECO round (``runs/25``).
Two skew rounds and a shift-mode repair on the routed database closed it as
release 1.2 (``runs/26``). An expiry map that would keep the rate on a
contact array at a pitch of three cells did not fit the frozen outline
(``runs/27``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01-first-synthesis
     - Drive the SRAM pins from bank flops
     - synthesis, 9 and 6 lanes
     -
     -
     -
     -
     -
     - 952,788 and 972,801 (synthesis)
   * - 02-first-placement
     - Add constraints by mode and the flow through placement
     - placement
     - -2.973
     - -297.9
     - -0.177
     - placer estimate 34.7% of tiles
     - not routed
     - 1,112,022
   * - 03-placement-repair
     - Map adders to Kogge-Stone trees
     - placement
     - -0.734
     - -8.7
     - -0.174
     - placer estimate 33.9% of tiles
     - not routed
     - 1,157,527
   * - 04-clock-tree-and-global-route
     - Map adders to Kogge-Stone trees
     - clock tree, global route (not converged)
     - -1.018
     - -19.9
     - +0.080
     - 4,673
     - not routed
     -
   * - 05-rtl-path-fixes
     - Drive the SRAM pins from bank flops
     - placement
     - -0.335
     - -5.0
     - -0.176
     - placer estimate 34.1% of tiles
     - not routed
     - 1,198,643
   * - 06-clock-tree-after-path-fixes
     - Drive the SRAM pins from bank flops
     - clock tree, global route (not converged)
     - -0.418
     - -3.4
     - +0.080
     - 9,242
     - not routed
     -
   * - 07-bank-fences
     - Drive the SRAM pins from bank flops (scripts copied and changed)
     - global placement (stopped, GPL-0307)
     -
     -
     -
     -
     - not routed
     -
   * - 08-bank-fences-after-placement
     - Fence each bank along its SRAM and move bank 8 to the south core edge
     - clock tree, global route (not converged)
     - -0.444
     - -6.9
     - +0.080
     - 1,673 after 5 iterations
     - not routed
     -
   * - 09-bank-8-north
     - Stand bank 8 at the north edge of the spine
     - global route (converged)
     - -0.508
     - -1.8
     - +0.081 (slow), -0.004 (fast)
     - 0
     - see the record
     -
   * - 10-capped-detailed-route
     - Cap the detailed router at eight iterations and one antenna round
     - detailed route, 9 iterations and part of an antenna round (stopped)
     - -0.508 (global route)
     - -1.8
     - +0.081 (slow), -0.004 (fast)
     - 0
     - 897 router violations after 9 iterations; 636 with Metal2 at 0.45 (scratch)
     -
   * - 11-post-route-chain-trial
     - Run no antenna round after the capped detailed route
     - final, GDS, views and a whole sign-off run on a one-iteration trial route (scratch)
     - -15.456 (old extraction rules), -1.959 (sign-off run)
     -
     -
     -
     - 45,537 router violations after iteration 0 (trial only)
     - 1,327,295 (89,552 cells)
   * - 12-first-routed-signoff
     - Scale the final and ECO parasitics for the slow and fast corners as sign-off does
     - detailed route (9 iterations), final, GDS, views, whole sign-off run
     - -1.795 (routed, extracted)
     - -228.966
     - -0.086 (slow), -0.065 (fast)
     - 0
     - 636 router markers; sign-off 426 markers and 83 shorts; DRC 128
     - 1,327,295 (89,552 cells)
   * - 13-clean-checkout-signoff
     - Pin make signoff to eight cores and record its figures in runs/signoff.csv
     - make signoff from a clean checkout: every stage, views, own checks, sign-off run
     - -1.795 (routed, extracted)
     - -228.966
     - -0.086 (slow), -0.065 (fast)
     - 0
     - 636 router markers
     - as runs/12
   * - 14-layer-rc-correlation
     - Fit the flow's layer RC to the pattern-rule extraction for each corner (trial without the later parts of the next commit)
     - layer RC fit, ECO attempt, trial to global route and detailed route
     - -0.669 (routed, extracted; -0.489 at global route)
     - -16.376
     - -0.027 (slow), -0.001 (fast)
     - 0
     - 783 router markers, 31 antenna nets
     -
   * - 15-spine-window
     - Space the clock trunk's buffers 300 um apart (table with one clock gate, shift-mode and second hold repair)
     - window report, clock tree trials, global route of three variants, detailed route, ECO
     - -0.288 at global route; -0.954 routed and extracted, before the ECO; -2.158 after the ECO
     - -4.192 at global route; -16.188 routed; -79.559 after the ECO
     - +0.120 (slow), +0.080 (fast) at global route; -0.098 (slow), -0.005 (fast) routed; +0.054 (slow), -0.003 (fast) after the ECO
     - 0
     - 12 router markers and 44 antenna nets after the route; 0 markers and 0 antenna nets after the ECO
     -
   * - 16-eco-rounds
     - Run the ECO in three rounds, each on the extraction of the round before
     - every stage from an empty build folder, ECO by sizing in three rounds, final, views, own checks, sign-off run (SIGNOFF FAIL on stale pending rows only; open: slack, clocks, electrical)
     - -0.954 routed; -0.262, -0.121, -0.105 after ECO rounds 1 to 3; -0.105 sign-off
     - -16.188 routed; -0.132 sign-off
     - +0.079 (slow), +0.049 (fast) func; +0.021 shift fast (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off routing, DRC and LVS clean
     - 1,341,194 (91,691 cells)
   * - 17-split-tree-signoff
     - Split clock nets of more than eight loads, and leaves whose buffer sits far from its registers
     - ECO rounds 2 and 3, final, views, own checks, sign-off run (SIGNOFF OPEN; open: slack, clocks, electrical)
     - -0.896 routed; -0.374, -0.049, -0.051 after ECO rounds 1 to 3; -0.051 sign-off
     - -13.216 routed; -0.116 sign-off
     - +0.076 (slow), +0.051 (fast) func; +0.038 shift fast (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off routing, DRC and LVS clean
     - 1,349,984 (92,146 cells)
   * - 18-eco-on-extraction
     - ECO: keep the wires of nets that only meet a resized cell, and keep split buffers off the SRAMs
     - ECO in three rounds, final, views, own checks, sign-off run (every item passed; FAIL only on the three stale pending rows, then removed); then SIGNOFF PASS from make signoff and from signoff run --release (release 1.0)
     - -0.896 routed; -0.272, +0.044, +0.044 after ECO rounds 1 to 3; +0.044 sign-off
     - -13.216 routed; 0 sign-off
     - +0.066 (slow), +0.052 (fast) func; +0.027 shift fast (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; sign-off routing, DRC and LVS clean
     - 1,350,552 (92,156 cells)
   * - 19-clean-rebuild-of-release
     - Record release 1.0: SIGNOFF PASS from make signoff and from signoff run --release on commit b05e785 (flow inputs equal to release 1.0)
     - every stage from an empty build folder to the views, own checks, make signoff (SIGNOFF PASS, 29 passed), signoff run --release (SIGNOFF PASS, 30 passed), path margins and views read-back
     - -0.133 at global route; -0.896 routed; -0.272, +0.044, +0.044 after ECO rounds 1 to 3; +0.044 sign-off
     - -0.917 at global route; -13.216 routed; 0 sign-off
     - +0.066 (slow), +0.052 (fast) func; +0.027 shift fast (sign-off)
     - 0
     - 30 router markers and 38 antenna nets after the route; 0 and 0 after the ECO; sign-off routing, DRC and LVS clean
     - 1,350,552 (92,156 cells)
   * - 20-balanced-tree-and-decap
     - Build the clock tree balanced in the builder, delay early leaves, place 1.38 nF of decap before the route, repair global route to a 0.2 ns margin
     - clock tree (core_clk 0.460 ns spread, 2.720 ns mean at slow on placement estimates), global route, detailed route (stage stopped on DPL-0033 in the fill, no database written)
     - -0.220 after the tree; -0.277 at global route
     - -0.243 after the tree; -1.270 at global route
     - +0.128 (slow), +0.080 (fast) at global route
     - 0
     - 90 router markers after nine iterations
     -
   * - 21-views-against-the-block
     - Write timing views whose arcs carry the derate and whose constraints count from the clock ports
     - views and read-back on release 1.0's clock-tree database with placement estimates (no route)
     -
     -
     -
     -
     -
     -
   * - 22-routed-balanced-tree
     - Record the balanced tree, decap and global route of the current flow
     - detailed route, three ECO rounds, views, sign-off run (SIGNOFF FAIL on clock slew at typical, 162 pins), own checks (views read-back fails by 0.071 ns)
     - -0.277 at global route; -1.030 routed; -0.085, +0.033, +0.033 after ECO rounds 1 to 3; +0.033 sign-off
     - -1.270 at global route; -9.200 routed; 0 sign-off
     - +0.050 (fast) func and shift
     - 0
     - 64 router markers and 33 antenna nets after the route; 0 and 0 after the ECO; sign-off routing, DRC and LVS clean
     - 1,383,562 (91,647 cells)
   * - 23-clock-slew-and-views
     - Buffer the clock nets whose pins exceed the slew at typical on the routed database, add a fourth ECO round, and put the block's input arrivals into the timing models
     - clock-slew stage (a first trial stopped), ECO round 4, final, views, sign-off run (SIGNOFF PASS, 29 passed), own checks (measure fails at 0.868 ns skew; views read-back within 0.001 ns)
     - +0.033 before the clock stage; +0.034 after ECO round 4; +0.034 sign-off
     - 0
     - +0.050 (fast) func
     - 0
     - 0 router markers, 0 antenna nets after the clock stage and ECO round 4; sign-off routing, DRC and LVS clean
     - 1,389,068 (91,837 cells)
   * - 24-shared-clock-chains
     - Feed the clock-slew stage's far register groups by shared chains chosen by predicted arrival
     - clock-slew stage, ECO round 4, a sign-off run stopped after failing slew at slow (5 pins, 0.805 ns), ECO round 5, final, views, sign-off run (SIGNOFF PASS, 29 passed) and --release run (SIGNOFF PASS, 30 passed): release 1.1, own checks (all pass; measure at 0.576 ns skew; views read-back within 0.001 ns)
     - +0.033 before the clock stage; +0.035 after ECO rounds 4 and 5; +0.035 sign-off
     - 0
     - +0.051 (fast) func and shift
     - 0
     - 0 router markers, 0 antenna nets after the clock stage and ECO rounds 4 and 5; sign-off routing, DRC and LVS clean
     - 1,389,299 (91,885 cells)
   * - 25-mended-reset-and-issue
     - Keep the read phase at two-edge spacing (with the mended reset crossings and the left-out centre write)
     - every stage from an empty build folder to the views; scratch sign-off checks on the routed database; sign-off run (SIGNOFF FAIL: fanout 16 at two clock roots, removal in shift -0.028 ns at fast; 27 passed)
     - -0.093 after the tree; -0.204 at global route; -0.627 routed; -0.124 and -0.086 after ECO rounds 1 and 2; +0.052 after ECO round 4 and at sign-off
     - -1.522 at global route; -4.971 routed; -0.095 after ECO round 2; 0 after ECO round 4
     - +0.080 (fast) at global route; +0.006 (fast) routed; +0.003 (fast) after ECO round 4; removal in shift -0.028 at sign-off
     - 0
     - 4 router markers and 37 antenna nets after the route; 0 and 0 after ECO round 2; sign-off routing, DRC and LVS clean
     - 1,389,613 (92,441 cells)
   * - 26-skew-fanout-and-shift
     - Keep the decap cells through the shift stage, and bound the decap in make measure
     - two skew rounds (0.844 to 0.616 to 0.547 ns at slow, two clock roots split for fanout), ECO rounds 4 and 5, shift stage, final, views, sign-off run (SIGNOFF PASS, 29 passed), own checks (all pass); later ``--record`` (SIGNOFF PASS, 29 passed) and ``--release`` (SIGNOFF PASS, 30 passed) with the contact array out of the sign-off bench; ``make signoff`` with ``contacts`` among the own checks (command SIGNOFF PASS, 29 passed; ``contacts`` fails, the listed miss; the other twelve pass; exit 2)
     - +0.021 after ECO round 4; +0.020 final; +0.020 sign-off
     - 0
     - +0.041 (fast) after ECO round 4; +0.050 (fast) after the shift stage; +0.050 (fast) func and shift at sign-off
     - 0
     - 0 router markers, 0 antenna nets after every stage; sign-off routing, DRC and LVS clean
     - 1,398,532 (92,787 cells)
   * - 27-expiry-map-trial
     - Trial patch ``runs/27-expiry-map.patch`` on "Hold the contact array to the required rate and list its miss"
     - synthesis and floorplan of an expiry map in place of issue condition 6 (59.9% of the free core against 52%; not taken), its testbench (14 runs pass, contact array at 2.000 cycles and latency 12)
     -
     -
     -
     -
     -
     - 1,231,112 with scan flip-flops (synthesis), against 1,080,658
