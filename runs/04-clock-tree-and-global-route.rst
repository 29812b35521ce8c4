Clock tree and the first global route
=====================================

The placement of "Placement repair and broadcast nets" was taken through scan
stitching (``flow/scan_stitch.tcl``), the clock tree (``flow/cts.tcl``) and a
global route, by running the stage scripts directly on ``build/flow``.

Scan stitching put the 6,203 flip-flops on eight chains of 775 and 776, with
three lockup latches where a chain passes between ``core_clk`` and
``axi_aclk``. The clock tree report at slow::

    cts: before repair  slow setup WNS   -2.985  TNS   -267.485  hold WNS   -0.360
    cts: after repair   slow setup WNS   -0.797  TNS     -3.682  hold WNS    0.083
    cts: final          slow setup WNS   -1.018  TNS    -19.886  hold WNS    0.088
    cts: final          fast setup WNS    1.567  TNS      0.000  hold WNS    0.080
    cts: core_clk registers 3.960 ns at slow

The SRAM clocks lead the registers by 0.29 to 0.65 ns (bank 2 the least).
Repair inserted 1,688 hold buffers. Legalising the repaired cells cost 0.22 ns
of setup, which is not recovered in this stage.

Global routing did not converge. A short route with three congestion
iterations (``global_route -allow_congestion``, layer adjustments 0.3, 0.25,
0.1 and 0.1 on Metal2 to Metal5) reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          439220        220867           50.29%             0 /  4 / 1202
    Metal3          564932        322297           57.05%             7 /  1 / 171
    Metal4          575328        123709           21.50%             1 /  5 / 3170
    Metal5          687108        127216           18.51%             4 /  0 / 130
    Total          2266588        794089           35.03%            12 / 10 / 4673

The average use is 35%, so the overflow is local. Most of it is vertical, over
the west and east SRAM rows 2 and 3 (y from 800 to 1100 um), where the SRAMs
block Metal1 to Metal4 and leave no vertical track. The nets in those
overflowing tiles join channel 1 to channel 2 straight across the SRAMs. They
are the broadcast nets from the spine to the banks (the registered shot charge
``charge_wide`` into banks 4 and 6), whose Steiner trees take in flip-flops
that the placer put in the wrong channel, and scan links that the stitcher
ordered across the SRAM rows. The second cluster lies round bank 8 in the
south band.

The cause is placement, not capacity: each bank's cells must stay in the
channel that its SRAM faces, and the scan order must not cross an SRAM row.
The placer measures wire length straight across an SRAM, which it cannot
route, so it sees no cost in splitting a bank between two channels.

One fix was tried and failed. An inclusive placement region for each channel,
holding the registers of its banks (2,072 registers), stopped global placement
at once::

    [ERROR GPL-0301] Utilization 139.039 % exceeds 100%.

The placer treats a region as a fence that other cells may not enter, and the
three channel regions cover most of the free core. A region also catches only
registers, because the flattened netlist keeps no bank name on the gates.

The next step tried was hierarchical synthesis, so that every gate keeps its
bank's name, with one fence per bank along its SRAM's pin edge (recorded in
"Bank fences with hierarchical synthesis"). No detailed route, GDS or whole
sign-off exists yet.
