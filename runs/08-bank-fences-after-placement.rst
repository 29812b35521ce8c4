Bank fences applied after global placement
==========================================

Commit "Fence each bank along its SRAM and move bank 8 to the south core
edge", run with ``make groute`` on ``build/flow``.

Synthesis now keeps the nine charge banks as modules, so every cell of bank N
is named ``u_bank_N/...`` (68,827 cells without buffers, 6,968 flip-flops).
The floorplan sizes one fence for each bank, 27 rows high and as wide as its
SRAM, along the SRAM's pin edge, two back to back in each channel, and stood
bank 8 on the south core edge with its fence across the spine::

    floorplan: cell area with scan flops (A)         1058650 um2
    floorplan: die                                   2398.41 x 1598.94 um
    floorplan: bank fence                                 27 rows
    floorplan: south band under the columns           189.98 um
    floorplan: bank 0 cells      43092 um2 (53.8% of its fence, flops 19926 um2)
    floorplan: cells outside the banks  670143 um2 (51.0% of the core outside the fences)

Placement
---------

The global placer of the installed OpenROAD does not place into the fences:
it counts the same 312,940 um2 of fixed area inside every fence, wherever the
fence lies, and diverges::

    [INFO GPL-0014] Region name: bank_0.
    [INFO GPL-0015] Region area:                 80064.029 um^2
    [INFO GPL-0017] Fixed instances area:       312940.454 um^2
    [INFO GPL-0019] Utilization:                   -19.899 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

With the rows under the SRAMs kept and the SRAMs covered by blockages instead,
the same count rose to 1,720,258 um2. The fences are therefore lifted before
global placement and applied after it: each bank cell outside its fence moves
to the nearest point inside it, each other cell inside a fence moves out
towards the spine, and global placement spreads the result again from there
with an initial density penalty of 0.01, in two rounds::

    place: after global placement, 15701 bank cells outside their fence, 8808 other cells inside a fence
    place: after fence round 1, 7295 bank cells outside their fence, 4735 other cells inside a fence
    place: after fence round 2, 4889 bank cells outside their fence, 2647 other cells inside a fence

What matters for routing is a bank cell in a channel that its SRAM does not
face, whose nets then cross an SRAM row where Metal2 to Metal4 are blocked.
Counted by a scratch script over banks 0 to 7 (own channel within 60 um,
spine, other channel):

.. list-table::
   :header-rows: 1

   * - Database
     - Own channel
     - Spine
     - Wrong channel
   * - plain global placement
     - 11,081
     - 6,720
     - 4,441
   * - after both fence rounds and legalisation (``5_place.odb``)
     - 24,237
     - 1,591
     - 44

Placement repair ended at -0.021 ns (``repair_timing`` report at slow, placement
parasitics).

Clock tree
----------

::

    cts: final          slow setup WNS   -0.444  TNS     -6.928  hold WNS    0.082
    cts: final          fast setup WNS    1.634  TNS      0.000  hold WNS    0.080

The worst paths (a scratch ``report_checks`` on ``7_cts.odb`` with placement
parasitics) ran from the AXI4-Lite request flops to the register file:
``request_address[0]`` to ``expiry_index[5]`` at -0.444 ns, with the
``axi_aclk`` tree 0.65 ns later at the launch than ``core_clk`` at the capture
and 0.36 ns of inter-clock uncertainty, then ``origin_x[0]`` to the router's
first stage (-0.401 ns, eleven buffers of wire at the end) and the head copy
and bank factor selects (-0.18 and -0.13 ns).

Global route
------------

A short global route of the same clock-tree database (five congestion
iterations, the flow's layer adjustments, scratch script) left 1,673
overflowed gcell edges, against 9,242 for the flat placement of "Clock tree
after the path fixes"::

    Metal2          445167        218600           49.11%             1 /  6 / 399
    Metal3          573710        316013           55.08%             9 /  1 / 560
    Metal4          583818        117195           20.07%             1 / 11 / 520
    Metal5          696755        128853           18.49%            10 /  1 / 194
    Total          2299450        780661           33.95%            21 / 19 / 1673

752 of the 808 entries of its congestion report are gcells of no capacity at
the corners of bank 8 (x 600 to 1,000 um and 1,400 to 1,800 um, y 100 to
300 um). Bank 8 on the south edge left 8.66 um between its top and the foot of
row 4, so every net from the west and east parts of the south band (intake,
registers and AXI4-Lite, corrector) to the spine squeezed past its corners or
over it. The flow's global route stopped at its 40th extra iteration without
converging and was ended.

Result: the fences cured the channel overflow of the earlier runs; bank 8
must leave the south band open. The next run stands bank 8 at the north edge
of the spine ("Bank 8 on the north edge").
