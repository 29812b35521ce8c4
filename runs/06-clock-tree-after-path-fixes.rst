Clock tree after the path fixes
===============================

The placement of "RTL path fixes at placement" was taken through scan
stitching and the clock tree by running ``flow/scan_stitch.tcl`` and
``flow/cts.tcl`` on ``build/flow``. The clock-tree report at slow and fast::

    cts: after repair   slow setup WNS   -0.053  TNS     -0.053  hold WNS    0.083
    cts: legal          slow setup WNS   -0.418  TNS     -3.395  hold WNS   -0.001
    cts: final          slow setup WNS   -0.418  TNS     -3.424  hold WNS    0.098
    cts: final          fast setup WNS    1.650  TNS      0.000  hold WNS    0.080

Repair reached -0.053 ns, and legalising the repair and hold buffers gave back
0.37 ns. The final hold repair after legalisation holds both corners.

The netlist written from this database (``build/lead``, not committed) was
given to the project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift_sim.sh``
     - PASS: 6,947 flip-flops on 8 chains of 868 and 869, 600 pattern bits
       a chain, every bit back
   * - ``scripts/scan_shift_sim.sh --swap`` (two scan links exchanged)
     - FAIL, as it must
   * - ``scripts/xprop_check.sh``
     - PASS: no control output unknown after reset
   * - ``scripts/xprop_check.sh --no-reset``
     - FAIL, as it must

A short global route (three congestion iterations, as in "Clock tree and the
first global route") overflowed more than before::

    Metal2          452284        226309           50.04%             1 /  4 / 3745
    Metal3          576819        341523           59.21%             8 /  1 / 635
    Metal4          587672        108298           18.43%             1 /  8 / 4600
    Metal5          702414        149629           21.30%             7 /  0 / 262
    Total          2319189        825759           35.61%            17 / 13 / 9242

The overflow again lies over the SRAM rows (vertical, y from 400 to 1,100 um),
now mostly on the east side. Each bank now registers its own write and access
controls, which adds nine flip-flop groups that the placer spreads across
both channels. The cause and the next step are those of "Clock tree and the
first global route": the banks' cells must be held in their channels.
