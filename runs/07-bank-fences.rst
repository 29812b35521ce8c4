Bank fences with hierarchical synthesis
=======================================

The global routes of "Clock tree and the first global route" and "Clock tree
after the path fixes" overflowed where a bank's cells were split between two
channels. This run tried to hold every cell of a bank in the half channel that
its SRAM faces. Copies of ``flow/synth.tcl`` and ``flow/floorplan.tcl`` were
used, and the committed scripts were left as they are.

Synthesis kept the nine ``charge_bank`` instances as modules
(``read_slang --keep-hierarchy`` and ``keep_hierarchy`` on the bank modules,
everything else flattened), so that every gate of a bank keeps the bank's
name. Each bank then has 38,400 um2 of cells. The floorplan made one exclusive
fence for each bank: its half of channel 1 or 2 on its own side of the spine,
about 73,000 to 75,500 um2 (51% to 53% of it filled), and the strip above bank
8 (143,800 um2) for bank 8.

Global placement stopped::

    [INFO GPL-0015] Region area:                 75498.960 um^2
    [INFO GPL-0017] Fixed instances area:       312940.454 um^2
    [INFO GPL-0019] Utilization:                   -19.516 %
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

The placer counts two whole SRAMs (2 x 150,102 um2) as fixed area inside a
fence that only borders their halos, so every fence reads a negative free
area, and the density model diverges. The fences are 63 um high, so they
cannot be inset far enough from the SRAMs to avoid that.

Not tried yet, in order: fences inset from the SRAM halo edges with the
channels grown to keep their area; placement guides instead of fences;
pre-placing each bank's cells in its half channel and running global
placement from that start.

Moving the misplaced bank cells
-------------------------------

The third approach was tried on the same hierarchical netlist without fences.
After ordinary placement (WNS -0.266 ns at slow, a short global route
overflowing 10,843 gcell edges), a script moved every bank cell that stood
beside an SRAM column in the wrong channel into its own channel, then
legalised::

    move: 6530 bank cells moved into their channel
    [INFO DPL-0005] Max displacement: +/- 4166 sites horizontally, +/- 105 rows vertically.
    worst slack max -14.399
    Total          2289063       1318980           57.62%            41 / 46 / 194789

A quarter of the banks' cells (6,530) had been placed in the wrong channel,
which confirms the cause. The channels cannot take them back, because the
placer had also filled them with spine logic, so legalisation spread the cells
along the channels by up to 2 mm and both timing and routing collapsed. The
channels must be sized for their four banks (about 154,000 um2 of bank cells
each) and kept for them, which is a floorplan change: taller channels, or a
stack with fewer SRAM rows back to back, before any fence can hold.
