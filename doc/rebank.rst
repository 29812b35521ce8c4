Charge grid on 512x64 SRAMs
===========================

The charge grid holds 9,216 cells of 32 bits (a 20-bit charge and a 12-bit
time stamp) in nine banks. The plan put one cell in each word of a 1024x32
SRAM. The current memory release withdraws that shape, so each bank is one
RM_IHPSG13_1P_512x64_c2_bm_bist with two cells in each word. Capacity,
interval and latency are those of the plan, except on the runs that issue
condition 6 of the specification holds, and every word is used. The flow
takes its memory list from the installed kit without the 1024x32 shape.

Address map
-----------

Cell (c, r) lies in bank 3 (r mod 3) + (c mod 3). Cell (10, 7), for example,
is half 1 of word 33 in bank 4. The router forms the word and half of all nine
banks at the issue edge.

===============  ===============
Field            Value
===============  ===============
``A_ADDR[8:4]``  r div 3
``A_ADDR[3:0]``  (c div 3) div 2
half             (c div 3) mod 2
===============  ===============

Bit interleave and half select
------------------------------

===================  ========================  ========================
Cell bits            Half 0                    Half 1
===================  ========================  ========================
charge, 19:0         SRAM bits 0, 2, ... 38    SRAM bits 1, 3, ... 39
stamp, 31:20         SRAM bits 40, 42, ... 62  SRAM bits 41, 43, ... 63
write mask ``A_BM``  0x5555_5555_5555_5555     0xAAAA_AAAA_AAAA_AAAA
===================  ========================  ========================

The half select takes its two inputs from neighbouring ``A_DOUT`` pins,
11.24 um apart, instead of from opposite ends of the 784.48 um pin edge. The
east banks are mirrored (MY or R180), so that the stamp bits of every bank
face the spine. ``A_DOUT`` goes straight into the 64-bit capture register,
because the SRAM's clock-to-output time leaves about 1.16 ns at the slow
corner.

Masked writes
-------------

The centre write drives the new cell on both halves of ``A_DIN`` and enables
only its own half through ``A_BM``. The partner cell keeps its value, so a
shot that reads the other half needs no bypass. The expiry sweep writes back
only the expired halves of a word, and a grid clear writes zero under the
full mask.

Pipeline and latency
--------------------

No stage was added. The bank forms the table index of both halves and then
selects one, so the table round trip gains one 2:1 multiplexer level. The read
stays at R, the centre write at R + 5 and the bank loop at two cycles. The
sign-off bench check of ``runs/18`` (release 1.0) measured the figures below,
bit-exact to the reference model. A burst offered every cycle waits in the
intake buffer.

=================================  =============  =============
Run and figure                     Specification  Measured
=================================  =============  =============
``workload``, shot interval        2.0 cycles     2.000 cycles
``workload``, latency              at most 14     12 cycles
``backpressure``, burst shot j     12 + j cycles  12 + j cycles
=================================  =============  =============

Margins
-------

Slack is from the sign-off run and ``make path-margins`` of ``runs/18``, on
the routed layout of release 1.0 with 5% OCV. The kit has no -40 C view of
the SRAM, so its -55 C view stands in at the fast corner.

=======================================  ===========  =============  ==========
Path                                     Check        Budget (ns)    Slack (ns)
=======================================  ===========  =============  ==========
SRAM clock to ``captured_word``          setup, slow  1.16 + lead    +1.466
bank registers to ``A_ADDR``             hold, fast   0.34           +0.140
bank registers to ``A_DIN``              hold, fast   0.41           +0.115
bank registers to ``A_BM``               hold, fast   0.41           +0.175
bank loop, multiply                      setup, slow  one cycle      +0.179
bank loop, charge add                    setup, slow  one cycle      +1.414
table round trip (bank 5)                setup, slow  one cycle      +0.044
``shot_in_valid``, ``shot_in_data``      setup, slow  2.785 inside   +0.262
``shot_in_ready``                        setup, slow  5.65 outside   +1.330
``shot_out_*``                           setup, slow  3.9 outside    +1.245
``s_axi_*``                              setup, slow  7.0 outside    +6.647
every port                               hold, fast   0 outside      +0.081
=======================================  ===========  =============  ==========

Setup WNS in ``func`` is +1.264 ns at typical and +1.797 ns at fast. Hold
WNS is +0.052 ns in ``func`` and +0.027 ns in ``shift``, both at fast.
``make memories`` found no 1024x32 in the final netlist, LEF list or GDS.
