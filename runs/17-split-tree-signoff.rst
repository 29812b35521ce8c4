The split clock tree signed off, and where the ECO's setup goes
===============================================================

The flow of ``52c4950`` ("Split clock nets of more than eight loads, and
leaves whose buffer sits far from its registers") had been routed in
``runs/16``, and its first ECO round had started. The build folder kept
every stage, so ``make -j 3 signoff`` went on from the first ECO round's
database: rounds 2 and 3 (462 s and 460 s), final, GDS, views, the own
checks and ``signoff run signoff/cec_engine.toml -j 8 --record``.

ECO rounds
----------

Extracted setup and hold at func slow and fast, as each round prints them:

============  ===================  ===================  ====================
Round         routed (input)       after its repair     after its reroute,
                                   (its own reading)    extracted again
============  ===================  ===================  ====================
1             -0.896 (-13.216) ns  -0.068 ns            -0.374 (-1.344) ns
2             -0.374 ns            0.000 ns             -0.049 (-0.214) ns
3             -0.049 ns            +0.004 ns            -0.051 (-0.116) ns
============  ===================  ===================  ====================

Hold after round 3: +0.076 ns slow, +0.051 ns fast. Round 1 repaired 38
antenna nets (42 after its route; 42, 2, 0 in three antenna rounds) and
changed 270 nets; round 2 changed 73 and round 3 31, both with no antenna
net.

Sign-off run
------------

``SIGNOFF OPEN cec_engine (not signed off): 26 passed; open: slack, clocks,
electrical``. Routing, antenna, DRC (density not checked) and LVS (SRAMs as
black boxes) pass, as do the mutants, gate simulation, power and IR drop.

==============================  ======================  ======================
Figure                          ``runs/16`` (old tree)  this run (split tree)
==============================  ======================  ======================
setup, func slow                -0.105 ns (2 ends)      -0.051 ns (5 of 15,369,
                                                        TNS -0.116)
setup, func typical / fast      +1.221 / +1.760 ns      +1.253 / +1.787 ns
hold, func slow / typ / fast    +0.079 / +0.079 /       +0.076 / +0.084 /
                                +0.049 ns               +0.051 ns
hold, shift fast                +0.021 ns               +0.038 ns
clock slew at typical           167 ps on 15 pins       passes
fanout over 8 on clock pins     35 pins                 passes
port registers' clock arrival   passes                  3 of 681 at 0.541 ns
                                                        from the mean (limit
                                                        0.5), slow
slew over 0.75 ns, slow         3 pins                  11 pins on 4 nets,
                                                        worst 0.895 ns
power                           92.91 mW                93.65 mW (SRAMs
                                                        39.74, clock tree and
                                                        gates 21.84)
IR drop, VDD / VSS              0.222%                  0.23% (2.70 mV) /
                                                        0.14% (1.73 mV)
utilisation of the free core    65.0%, 91,691 cells     65.4%, 92,146 cells
core_clk insertion, slow        2.893 ns, skew 1.550    2.901 ns (2.196 to
                                                        3.701), skew 1.505
core_clk insertion, fast        1.247 ns                1.243 ns (0.917 to
                                                        1.541), skew 0.624
axi_aclk insertion, slow, fast  2.983 / 1.294 ns        3.018 / 1.308 ns
==============================  ======================  ======================

The split tree closed the clock slew and clock fanout items that it was made
for, and halved the setup miss. Two new misses came with it:

- Port registers. The three registers clocked too early are scan-chain ends
  in the router: the head of chain 6 (``u_router.at_select[83]``, 2.361 ns
  against a mean of 2.901 ns) and the tails of chains 1 and 3
  (``u_router.at_select[120]``, ``u_router.at_read[82]``). They sit on the
  router's first-stage leaves, the earliest in the block (2.196 ns).
- Slew at slow, on four nets whose driver has no larger cell:
  ``net1609``, 1.86 mm long behind an ``sg13g2_buf_16`` (0.895 ns at
  ``ANTENNA_249/A`` and ``fanout1616/A``); ``delaynet_50_core_clk``, a 3.6 mm
  clock net behind an ``sg13g2_buf_16`` to ``sram_clock_tap_1`` (0.791 ns);
  the scan output of ``u_router.at_product[70]`` (an ``sg13g2_sdfrbp_1``,
  431 um, 0.804 ns at ``wire8111/A``); and ``u_bank_6/_3312_``, an
  ``sg13g2_xnor2_1`` over 194 um (0.770 ns).

Where the ECO loses its setup
-----------------------------

Two causes were found by timing the same path before and after a round, on
the round's own extractions.

1. Antenna repair detours. Round 1's worst path after its reroute was bank
   8's table round trip at -0.374 ns, which had read -0.285 ns before the
   round. Nothing on it had been resized. Its net ``net1705`` (behind
   ``fanout1717``, an ``sg13g2_buf_1``) had been given an antenna diode
   (``ANTENNA_183``), and its reroute took the wire from 265 um to 558 um
   (0.078 to 0.142 pF): ``fanout1717`` went from 0.545 to 0.807 ns. The
   route stage leaves 38 antenna nets, which only round 1 meets.
2. The ECO's own reading is better than the layout. Round 3 read +0.004 ns
   after its repair and -0.051 ns once extracted again. Its worst path
   after the round, bank 6's table round trip, had the same cells as before
   the round (-0.041 ns before, -0.051 ns after), so no repair of that path
   had been made. A resized cell's nets lose their extracted parasitics in
   the session, and are then timed without wire, so a path that touches a
   resized cell reads better than it is and the repair stops early.

A trial of the first ECO round on this run's routed database, with the
extraction read again after each setup pass (four passes, no margin),
confirmed the second cause: the passes read -0.068, 0.000, 0.000 and
0.000 ns on their own, and -0.111, -0.054, -0.039 and -0.054 ns once the
extraction was read again. The trial
was stopped during its reroute, to give the machine to the run below.

The fixes
---------

``flow/eco.tcl`` and ``flow/eco_repairs.tcl`` now:

- read the round's extraction again after each setup pass, up to four
  passes, and repair to a margin of 0.1 ns over the session's reading, which
  was 0.05 ns better than the extraction's;
- put a buffer (``sg13g2_buf_1``, up to three) on the clock pin of each port
  register clocked more than 0.40 ns before its clock's mean at slow; on
  this run's layout (a session without routing) two each took the three
  registers from 2.479, 2.481 and 2.501 ns to 2.658, 2.664 and 2.685 ns
  against a mean of 3.045 ns (the session's clock arrivals read 0.12 to
  0.14 ns later than the sign-off run's);
- split each net whose slew no larger driver mends, with a buffer halfway
  between the driver and the loads that see the slew (``sg13g2_buf_8``,
  ``sg13g2_buf_16`` on a clock net), after the setup passes and before the
  hold repair. On the same session the four nets were split and the slew
  violations went from 11 to 3; the session then read setup at -0.546 ns,
  since the split net keeps its whole extracted wire until the next round's
  extraction, which is why the split comes after the setup passes.

Not done
--------

The antenna detours of round 1 are not yet avoided; the rounds after it
repair them. No ``signoff run --release`` was made on this layout.
