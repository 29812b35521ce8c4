Integration notes
=================

``cec_engine`` is a hard block of the data-path chip, one flat level with nine
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. It sits south of the deflection DAC
block, which abuts its north edge, takes the shot stream from the pattern
decompression block on its west side and hands corrected shots to the
deflection sequencer on its east side. This page gives what you need to place,
power, clock, test and time it. Figures named by a run come from that run's
record in ``runs/``. The columns headed ``runs/18`` hold the figures of
the sign-off run of release 1.0, whose layout the hand-off views are built
from.

Outline
-------

The outline was frozen with the RTL. The die origin is the block's lower left
corner.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 2,404.08 x 1,602.72 um (3:2)
   * - core
     - 2,383.68 x 1,580.04 um, at (10.08, 11.34) um
   * - margin, die to core
     - 10.08 um west and east, 11.34 um north and south

The SRAMs stand in rows of two, flush with the west and east core edges, with
the spine between them. Banks 0, 8 and 1 stand against the north core edge
with their pins down, so nothing of the block needs routing along that edge.
The north edge carries no pin and may abut the DAC block directly.

Pins
----

Every signal pin lies on the west, east or south edge. The pins on the west
and east edges stand in the south band, from the core's lower edge up to 10 um
below the lowest SRAMs of the columns (banks 6 and 7, whose lower edge is at
y = 215.10 um). The south pins stand below the spine, between the 10 um halos
of the two SRAM columns. Placement sets each pin's place inside its range,
and the LEF abstract gives the exact shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Range (um)
     - Layer
     - Ports
     - Pins
   * - west
     - y 11.34 to 205.10
     - Metal3
     - ``shot_in_valid``, ``shot_in_ready``, ``shot_in_data[63:0]``
     - 66
   * - east
     - y 11.34 to 205.10
     - Metal3
     - ``shot_out_valid``, ``shot_out_ready``, ``shot_out_data[63:0]``
     - 66
   * - south
     - x 804.56 to 1,599.28
     - Metal2
     - ``s_axi_*`` (102 pins), ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``core_clk``, ``core_rst_n``,
       ``axi_aclk``, ``axi_aresetn``
     - 124
   * - north
     - none
     -
     -
     - 0

Signals route on Metal1 to Metal5 only. The supply pins are described under
Power.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Inside the block both
SRAM supplies (``VDD!`` for the periphery and ``VDDARRAY!`` for the array) are
connected to ``VDD``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shapes
     - Role
   * - Metal1
     - horizontal
     - followpins, 0.44 um
     - standard-cell rails
   * - Metal5
     - horizontal
     - 1.8 um, 20 um pitch, over every SRAM
     - crosses each SRAM's Metal4 supply straps, with a VDD stripe inside the
       39 um band next to the pin edge
   * - TopMetal1
     - vertical
     - 2.2 um, one VDD and one VSS stripe in every 75.6 um, starting 13.6 um
       from the core's west edge
     - block supply pins, joined to Metal1 by stacked vias
   * - TopMetal2
     - free
     -
     - the chip's

You connect the block by running the chip's TopMetal2 straps across it and
dropping vias onto every TopMetal1 stripe. TopMetal1 carries the supply pins,
so the chip must not route signals on it over the block.

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add. The block is held to 1.5% measured from its TopMetal1 pins,
and the chip grid may lose the other 1.5% (18 mV at 1.2 V) down to those pins.
The block's figure treats every TopMetal1 stripe as held at the supply along
its whole length, so the drop along the stripes between your vias counts
against the chip's 1.5%. Power and IR drop are computed at the typical corner with the SRAM power
of the kit's Liberty model, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure, sustained workload
     - ``runs/12`` (estimate)
     - ``runs/18`` (estimate)
   * - power
     - 97.44 mW (about 81 mA at 1.2 V)
     - 93.67 mW (about 78 mA at 1.2 V)
   * - SRAMs
     - 39.74 mW
     - 39.74 mW
   * - clock tree and clock gates
     - 25.87 mW
     - 21.86 mW
   * - static IR drop, worst rail
     - 0.216% (2.59 mV)
     - 0.22% (2.68 mV) on VDD, 0.14% (1.74 mV) on VSS

The block holds its own decoupling: ``sg13g2_decap_8`` and ``sg13g2_decap_4``
cells of 1.38 nF in all, placed before the detailed route where the grid's
static drop is largest, which is where the clock buffers, bank registers and
spine switch. The specification derives that figure from the switched charge
per cycle on the sustained workload (section Decoupling capacitance), and
estimates the local droop at 89 mV with it. The chip cannot add decap inside
the placed block. Dynamic IR drop is not judged by the sign-off run, which
checks static drop only, so the droop figure is an estimate that you must
cover in the chip's own dynamic analysis.

Clocks
------

Drive ``core_clk`` at 115 MHz (8.695 ns) and ``axi_aclk`` at 57.5 MHz from the
chip's divide-by-two of the same source. The rising edges of ``axi_aclk`` must
coincide with every second rising edge of ``core_clk`` at the block pins to
within 100 ps, at every corner. The block's constraints budget exactly that as
inter-clock uncertainty (0.36 ns setup and 0.15 ns hold, against 0.26 ns and
0.05 ns within one clock). No path between the clocks is false or multicycle,
so a larger misalignment is not covered by sign-off. Inside the block a chain
of buffers at the ``axi_aclk`` root matches the two trees at the slow corner,
so you align the pins only.

The Liberty views carry the block's own tree inside their arcs. When you build
the chip's tree, give each clock pin of the block the mean insertion delay of
its clock below as an insertion offset, so that the chip balances its own
registers with the block's registers and not with the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - ``runs/12`` mean (ns)
     - ``runs/12`` earliest to latest (ns)
     - ``runs/18`` mean (ns)
     - ``runs/18`` earliest to latest (ns)
   * - ``core_clk``
     - slow
     - 3.524
     - 3.264 to 4.082
     - 2.883
     - 2.199 to 3.704
   * - ``core_clk``
     - fast
     - 1.496
     - 1.365 to 1.800
     - 1.232
     - 0.917 to 1.544
   * - ``axi_aclk``
     - slow
     - 3.536
     - 3.522 to 3.778
     - 3.018
     - 3.006 to 3.237
   * - ``axi_aclk``
     - fast
     - 1.519
     - 1.509 to 1.613
     - 1.308
     - 1.296 to 1.390

The figures of ``runs/12`` are of an earlier tree with a buffer every 100 um.
The tree of ``runs/18`` has a buffer every 300 um on its trunk, halves every
clock net of more than eight loads and splits leaves whose buffer sits far
from its registers. Its core_clk registers spread over 1.505 ns at slow
(2.199 to 3.704 ns), and the timing models carry that spread in their port
arcs. The registers on port paths are held within 0.5 ns of the mean: the
three that the tree clocked earliest (scan-chain ends in the router) have two
clock buffers each from the ECO, and sit 0.32 ns before the mean at slow.

The flow after release 1.0 lets the tree builder meet the fanout limit and
the clock slew itself, with buf_8 and buf_16 and the clock gates clustered by
eight within 400 um, and then delays the leaves that come early. Routed and
extracted, that tree spread its core_clk registers from 2.386 to 2.944 ns at
slow (``runs/22``), but 162 clock pins were over the 150 ps clock slew at
typical: those of the kernel lanes' clock gates, which come in one size only,
and those of router gated-tree leaves that reach registers up to 1,150 um
from their buffer. A clock-slew stage on the routed database buffers them
(``runs/23``, ``runs/24``): each small clock gate drives one buffer for all its
registers, and far register groups of one gated tree share a repeater chain
and a hub buffer, fed from the tree net whose predicted arrival lies nearest
the median register. Two rounds on the slow extraction then balance the
registers (``runs/26``): a gated tree or leaf that comes late takes its clock
from higher up its delay chain, and an early leaf gets a buffer ahead of it.
The core_clk registers of release 1.2 spread from 2.387 to 2.934 ns at slow
(0.547 ns, mean 2.570 ns) and from 1.038 to 1.418 ns at fast (mean 1.138
ns), within the 0.6 ns that the flow aims at. axi_aclk's mean is 2.736 and
1.184 ns.

Resets
------

``core_rst_n`` and ``axi_aresetn`` are active low and may be asserted
independently. The assertion is asynchronous and reaches the block's
synchronisers within one core_clk period. The release is synchronised inside
the block through two stages, so the chip needs no synchroniser of its own.
Each pulse must meet the minimum reset pulse width of the kit's flip-flops.

``core_rst_n`` also clears the AXI4-Lite ready flip-flops at once, and the
AXI4-Lite master must see them low at the next ``axi_aclk`` edge. At slow the
readys fall up to 2.90 ns after ``core_rst_n`` falls at the pin (1.14 ns at
fast), and the AXI4-Lite outputs leave 7.0 ns outside. The figures are
``scripts/reset_paths.tcl``'s on the final database of ``runs/26`` with its
extraction. 0.68 ns of the slow figure is a delay cell at the ``core_rst_n``
pin, which holds removal at the AXI handshake synchroniser in scan shift.
Assert ``core_rst_n`` no later than 7.0 ns after a rising edge of
``axi_aclk`` at the block pins, for example from a flip-flop on
``axi_aclk``. A fall later in
the cycle can let the master take a transfer that the block has already
dropped, and the master then waits for a response that never comes.

After a core reset the block clears its charge grid, and ``shot_in_ready``
rises 515 core cycles after ``core_rst_n`` is released. The AXI4-Lite ready
signals stay low while either domain is in reset and can rise from the fourth
``axi_aclk`` edge after the later reset port rises. The specification gives
what a reset of one domain alone does.

In functional operation hold ``test_mode`` and ``scan_en`` low. ``test_mode``
bypasses every reset synchroniser.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. The chip must deliver inputs and take outputs within
these budgets at the slow corner. For hold the block assumes 0 ns outside, so
an input must not change before that mean arrival and the receiver of an
output may need no hold time beyond it. Every AXI4-Lite port is timed on
``axi_aclk``, so the chip's AXI4-Lite master must run on ``axi_aclk`` itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``shot_in_*``
     - core_clk
     - 5.65 ns
     - 5.65 ns (``shot_in_ready``)
   * - ``shot_out_*``
     - core_clk
     - 3.9 ns
     - 3.9 ns
   * - ``s_axi_*``
     - axi_aclk
     - 7.0 ns
     - 7.0 ns
   * - ``scan_in``, ``scan_out`` in func
     - core_clk
     - 3.478 ns (40%)
     - 3.478 ns (40%)
   * - every port in shift
     - both, 40 ns
     - 16.0 ns (40%)
     - 16.0 ns (40%)

The decompression block sits across the data spine and has unregistered FIFO
ports, so the shot input leaves the block under 2.8 ns. ``shot_in_data`` and
``shot_in_valid`` reach a flip-flop through one load-enable level, and every
output comes straight from a flip-flop.

Test
----

Hold ``test_mode`` high for the whole scan test. It bypasses the reset
synchronisers, so each reset port drives its flip-flops directly, and it holds
every SRAM enable low, so shifting never writes a memory. Drive
both clock pins from the tester at 25 MHz (40 ns), aligned within 100 ps at
the pins as in functional operation, and hold both resets high. ``scan_en``
is timed as an input in shift mode and drives the test enable of every clock
gate, so every gated clock runs while you shift. Capture cycles with
``scan_en`` low at 25 MHz are covered by the same mode. At-speed capture is
not timed.

The SRAMs are not covered by scan, and their BIST ports are tied off inside
the block, so the chip has no BIST access to them.

Every flip-flop is an ``sg13g2_sdfrbp_1`` on one of eight chains, balanced to
within one flip-flop and ordered by placement, with both ends at the south
edge. Where a chain passes from one clock domain to the other it has an
``sg13g2_dllrq_1`` lockup latch, open while the launching clock is low, so the
next domain takes the old bit on a coincident edge whatever the skew between
the trees. Each chain keeps the flip-flops of one domain together, so it
changes domain at most once per domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flip-flops (``runs/12``)
     - Lockup latches (``runs/18``)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 875
     - 0
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 875
     - 1
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 875
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 875
     - 0
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 875
     - 0
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 875
     - 0
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 875
     - 1
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 875
     - 0

A shift simulation of the netlist (``make scan-sim``) shifts a pattern through
all eight chains and checks every bit and each chain's length. It passed on
the netlist of ``runs/12``, and on the netlist of ``runs/18`` it got every
pattern bit back on all eight chains (600 bits each), each 875 flip-flops
long.

Views
-----

``make views`` builds every stage from synthesis to the hand-off views in
``build/flow/views``, redoing only the stages whose inputs changed. Build
times vary from machine to machine. For release 1.0, a build from a clean
checkout took 2 h 16 min to the views on a machine of fifteen cores (14
router threads), most of it in the detailed route (35 min) and the three ECO
rounds (59 min), and ``make signoff`` added the own checks and the 42-minute
sign-off run (``runs/19``). With the decap cells of the current flow the
detailed route took 5,676 s and the three ECO rounds 9,890 s (``runs/22``),
and the clock-slew stage and the fourth and fifth ECO rounds 1,204 s,
1,522 s and 1,544 s (``runs/24``). For release 1.2 the two skew rounds took
2,104 s and 1,164 s and the shift stage 1,246 s (``runs/26``).
``make final`` writes the netlist and the SPEF files in ``build/flow`` and
``make gds`` the layout. ``make views`` then copies them and writes the LEF
abstract, the timing models and the SDC files. ``make memories``,
``make scan-sim`` and ``make measure`` check the same netlist and layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cec_engine.gds``
     - layout, with the kit's standard-cell and SRAM layouts merged in and no
       metal fill
   * - ``cec_engine.lef``
     - abstract with the pins, every layer that carries a wire blocked over
       the whole block apart from the pins, TopMetal2 free
   * - ``cec_engine.v``
     - netlist, without fill cells
   * - ``cec_engine_slow_1p08V_125C.lib``, ``cec_engine_typ_1p20V_25C.lib``,
       ``cec_engine_fast_1p32V_m40C.lib``
     - late timing models of the functional mode, one for each corner, for
       max paths
   * - ``cec_engine_slow_1p08V_125C_early.lib``,
       ``cec_engine_typ_1p20V_25C_early.lib``,
       ``cec_engine_fast_1p32V_m40C_early.lib``
     - early timing models, the late ones with early clock-to-output times,
       for min paths
   * - ``cec_engine_slow.spef``, ``cec_engine_typical.spef``,
       ``cec_engine_fast.spef``
     - parasitics from the kit's pattern rules, capacitance times 1.12 at slow,
       1.0 at typical and 0.88 at fast
   * - ``cec_engine_func_slow.sdc``, ``cec_engine_func_typical.sdc``,
       ``cec_engine_func_fast.sdc``, and the same for ``shift``
     - the constraints of each mode at each corner, with every port delay
       counted from the clock port

The kit has no -40 C view of the SRAM, so the fast timing model takes the
SRAM's -55 C view. Chip timing on the timing models is an estimate. For
sign-off, time the netlist with the SPEF of each corner and that corner's SDC
of the mode.

Timing models
~~~~~~~~~~~~~

Each corner has a pair of Liberty models, written from the final database
and that corner's SPEF with only that corner loaded. Read the late model for
max paths and the early one for min paths of the same corner, and read the
same corner's constraints when you time the block on its own:

.. code-block:: tcl

   read_liberty -corner slow -max cec_engine_slow_1p08V_125C.lib
   read_liberty -corner slow -min cec_engine_slow_1p08V_125C_early.lib

The arcs already hold the block's 5% on-chip variation. Setup arcs count late
data against the early clock of the capturing register and hold arcs the
reverse, the late model's clock-to-output arcs are late and the early model's
are early. Set the derate of the block instance to 1.0, so that your chip's
derate is not applied a second time:

.. code-block:: tcl

   set_timing_derate -early 1.0 [get_cells u_cec_engine]
   set_timing_derate -late 1.0 [get_cells u_cec_engine]

The block's clock tree is inside the arcs, which count from the clock pins.
The minimum and maximum clock tree paths of a clock pin give its earliest and
latest sink, and the earliest sinks of ``core_clk`` are the SRAM clock pins,
which are tapped early. Their midpoint is therefore not the clock arrival at
the port registers that the budgets count from.

Input arcs are timed with the transition that ``sg13g2_buf_4`` gives at each
pin, as in the block's own timing. Each input pin's capacitance is its whole
routed net, and the wire from the pin to each load carries the block's own
arrival there less what ``sg13g2_buf_4`` takes into that capacitance, so that
this driver and the model together time the port as the block does. If your
chip drives a port with another cell, part of the difference between the
lumped pin and the routed net comes back (0.07 ns on ``core_clk`` at slow
with ``sg13g2_buf_4``). Each clock-to-output table gives the
block's own delay at 15 fF beyond the pin capacitance and follows the output
buffer's table for other loads. Every output comes straight from a
flip-flop, so its one path is both its shortest and its longest.

Constraints for each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets under Port timing count from a register inside the block, which
no model shows, and its clock arrival differs between corners. The SDC of each
mode and corner therefore gives every port delay against the clock port, with
that register's arrival at the corner already added: late for ``-max`` and
early for ``-min``, added to input delays and taken from output delays, as the
block's own timing counts it. The ``-max`` input delay of ``shot_in_valid`` in
``cec_engine_func_slow.sdc``, for example, is the 5.65 ns budget plus the late
arrival at the reference register at slow. The files keep the sign-off port
drivers, loads, derates and case analysis of the mode.

Read-back
~~~~~~~~~

``make views-readback`` times the worst path of every port group
(``shot_in_*``, ``shot_out_*``, ``s_axi_*``, ``scan_*``) for setup and hold at
each corner twice, each in a session of its own. The first times the block as
the sign-off run does, from the final database with that corner's SPEF,
``constraints/func.sdc`` and propagated clocks. The second times the abstract
and the corner's pair of models under a top-level wrapper with that corner's
SDC. The run fails at slow or fast when a group reads better through the
models than on the block by more than 0.002 ns, which covers rounding to the
picosecond and the lumped pin load, or worse by more than 0.05 ns. It also
fails on a missing file, port group, path or arc, or an unreadable line.
Typical is reported and not held to these limits. The comparison stands in
``build/flow/reports/views_readback_CORNER.csv``, and the paths in
``views_block_CORNER.rpt`` and ``views_model_CORNER.rpt`` beside it.
``make views-readback-fails`` makes the slow model's ``shot_in_*`` setup arcs
0.2 ns more optimistic and passes only when the read-back fails on them.

On the routed layouts of ``runs/23`` and ``runs/24`` every group reads within 0.001 ns of
the block at slow, typical and fast. The models of ``runs/22`` read up to
0.071 ns better at slow, because they held the clock port's routed net as one
lump on the clock pin and the port driver then added its delay on top of the
wire delay already in the arcs. The views of release 1.0 read 0.40 to
0.48 ns better than their block at slow (``runs/18``), so with those you
must allow for the difference in the chip's timing.

When a group reads differently, ``scripts/view_terms.tcl`` splits the
difference of its worst path into terms: derate, uncertainty, the reference
of the port delay, the SRAM clock pins in a clock tree path, clock latency
inside the arcs, check times, port parasitics and slews, and the port load in
the clock-to-output tables.
