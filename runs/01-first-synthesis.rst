First synthesis and the lane count
==================================

The RTL of commit "Drive the SRAM pins from bank flops and shorten the
intake, table and predictor paths" was synthesised with ``flow/synth.tcl`` at
the slow corner, once with the default ``LANES = 9`` (``make synth``) and once
with ``-G LANES=6`` added to the ``read_slang`` line of a copy of the script.
The first synthesis of the full RTL, before the path fixes of the later
records, gave the same order (70,712 cells at 9 lanes, 71,763 at 6). The counts below leave out the
buffers that ABC inserts, because the floorplan stage removes them before
placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells without buffers
     - ABC buffers
     - Flip-flops
     - Cell area without buffers (um2)
   * - 9
     - 70,013
     - 72,859
     - 6,947
     - 952,788
   * - 6
     - 72,493
     - 75,248
     - 6,815
     - 972,801

Both counts lie far above the 32,000 cells of the requirements' estimate and
within the 96,000 that the size check allows (1.5 times the 64,000 of the
limits). Six lanes give more cells than nine, because the three-phase
predictor needs wider operand selection and two sum trees. Nine lanes are
therefore both nearer 32,000 and the only count that meets the 2-cycle
interval, so the block is built with 9 lanes.

The cells are dominated by the nine charge banks (Booth multiplier,
carry-save tree, two 37-bit adds and the 64-bit capture register each), the
ten 64:1 read ports of the decay table, and the predictor's nine 20 x 12
multipliers.

Not checked here: the cell counts after placement repair, which add buffers
again (see the placement records).
