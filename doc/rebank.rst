Charge grid on 512x64 SRAMs
===========================

The charge grid holds 9,216 cells of 32 bits, each a 20-bit charge and a
12-bit time stamp, in nine banks. It was planned on nine 1024x32 single-port
SRAMs with one cell in each word. The current memory release withdraws that
shape, so each bank is now one RM_IHPSG13_1P_512x64_c2_bm_bist holding two
cells in each word. The capacity is the same (9 x 512 x 64 = 9 x 1,024 x 32 =
294,912 bits), every word of every bank is used, and the interval and latency
are those of the plan. The flow builds its memory list from the installed kit
and leaves the 1024x32 shape out, so no stage reads its views.

Address map
-----------

Cell (c, r) lies in bank 3 (r mod 3) + (c mod 3). Inside its bank the cell is
placed by the two quotients r div 3 and c div 3, each 0 to 31, which a
1024-word bank would take as one 10-bit address. The lowest bit of the column
quotient now selects the half, and the other nine bits are the word address.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``A_ADDR[8:4]``
     - r div 3
   * - ``A_ADDR[3:0]``
     - (c div 3) div 2
   * - half
     - (c div 3) mod 2

Cell (10, 7), for example, is half 1 of word 33 in bank 4. The router forms
the word and half of all nine banks at the issue edge, and each bank carries
its half flag with the shot down to the select.

Word layout
-----------

The two cells of a word are interleaved bit by bit. SRAM bit 2i holds bit i of
half 0 and SRAM bit 2i + 1 holds bit i of half 1.

.. list-table::
   :header-rows: 1

   * - Cell bits
     - Half 0
     - Half 1
   * - charge, 19:0
     - SRAM bits 0, 2, ... 38
     - SRAM bits 1, 3, ... 39
   * - stamp, 31:20
     - SRAM bits 40, 42, ... 62
     - SRAM bits 41, 43, ... 63
   * - write mask ``A_BM``
     - 0x5555_5555_5555_5555
     - 0xAAAA_AAAA_AAAA_AAAA

With this order the half select takes its two inputs from neighbouring
``A_DOUT`` pins, 11.24 um apart in the kit's LEF, instead of from opposite ends
of the 784.48 um pin edge. The stamps lie at the high end of the pin edge, and
the east banks are mirrored (MY or R180), so that the stamp bits of every bank
face the spine, where the table lookup starts.

Reads and writes
----------------

A shot reads one word from each bank at its read edge R. ``A_DOUT`` goes
straight into the 64-bit capture register at R + 1 with no logic in front,
because the SRAM's clock-to-output time leaves about 1.16 ns at the slow
corner. In the next cycle the bank forms the table index of both halves side
by side (the shot's stamp bits 11:6 less each cell's bits 31:26) and then
selects one by the half flag. One multiplexer picks the charge of the
addressed half, or the result register for a substitution, and a neighbour
outside the grid reads as zero.

The centre write at R + 5 never reads the partner cell. The bank drives the
new cell on both halves of ``A_DIN`` and enables its own half alone through
``A_BM``, so the partner keeps whatever a shot or the sweep last wrote there.
A later shot that reads the other half of a word just written therefore needs
no bypass, and the forward and substitution cases by read distance are those
of the plan. The expiry sweep reads a word at a free edge, judges both cells,
and writes back only the expired halves. Its mask leaves out a half that a
centre write renewed in between. A grid clear writes zero under the full mask.
``A_DLY`` is tied to 1, the BIST port is tied off, and ``A_MEN`` is held low
while ``test_mode`` or ``scan_en`` is high.

Pipeline and latency
--------------------

No stage was added. Against a one-cell word the bank differs in three
places: a capture register twice as wide, the half select in the table-lookup
cycle, and the mask on every write. The half select follows the index subtract, so the
table round trip gains one 2:1 multiplexer level and no wire. The read stays
at R, the centre write at R + 5 and the bank loop at two cycles, so a shot
that finds the engine idle enters the output buffer at R + 9 and is handed
over 12 cycles after it was accepted. Half as many words also halves the grid
clear and the sweep's pass to 512 cycles and 512 words, which the least
prescaler of the specification assumes.

Measured results
----------------

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Run with ``tests/run_bench.sh`` (``make bench``) at commit 720eeab, whose RTL
is that of "Give the decay table one clock gate, with a write enable on each
entry". The testbench compares every output record bit for bit with the
reference model. All twelve runs passed.

.. list-table::
   :header-rows: 1

   * - Figure (``workload`` run)
     - Specification
     - Measured
   * - shot interval, 4,000 shots offered every two cycles
     - at most 2.0 cycles
     - 2.000 cycles
   * - latency, worst shot
     - at most 14 cycles
     - 12 cycles
   * - records equal to the reference model
     - every record
     - 4,000 of 4,000

The ``backpressure`` run offers six bursts of eight shots, one per cycle, to an
idle engine with ``shot_out_ready`` high, and fails on any burst shot whose
latency differs from the table below. It passed, with 1,908 records equal to
the model, so each of the 48 burst shots had exactly this latency. The
shots waiting ahead are those accepted earlier and not yet issued when the
shot is accepted.

.. list-table::
   :header-rows: 1

   * - Shot in the burst
     - Shots waiting ahead
     - Latency (cycles)
   * - 0
     - 0
     - 12
   * - 1
     - 0
     - 13
   * - 2
     - 1
     - 14
   * - 3
     - 1
     - 15
   * - 4
     - 2
     - 16
   * - 5
     - 2
     - 17
   * - 6
     - 3
     - 18
   * - 7
     - 3
     - 19

Each shot waiting ahead adds two cycles, and a shot accepted one cycle after
an issue waits one more for the interval. Shots offered at the service rate
never queue, which is why the 14-cycle bound holds for the workload.

Timing margins
~~~~~~~~~~~~~~

The figures below come from the sign-off run and ``make path-margins`` of
``runs/18``, on the layout of commit "ECO: keep the wires of nets that only
meet a resized cell, and keep split buffers off the SRAMs", which release 1.0
carries. Slack is taken on the routed layout,
extracted with the kit's pattern rules (capacitance times 1.12 at slow and 0.88 at fast), flat with the kit's SRAM
Liberty at each corner, 5% OCV and 260 ps setup and 50 ps hold uncertainty.
The kit has no -40 C view of the SRAM, so its -55 C view stands in at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.044
     - +0.066
   * - func, typical
     - +1.264
     - +0.084
   * - func, fast
     - +1.797
     - +0.052
   * - shift, slow
     - +16.502
     - +0.066
   * - shift, typical
     - +18.252
     - +0.084
   * - shift, fast
     - +18.701
     - +0.027

.. list-table::
   :header-rows: 1

   * - Path
     - Check, corner
     - Budget or requirement
     - Slack (ns)
   * - SRAM clock to ``captured_word``
     - setup, slow
     - 1.16 ns plus the SRAM clock lead
     - +1.466
   * - bank registers to ``A_ADDR``
     - hold, fast
     - 0.34 ns SRAM hold
     - +0.140
   * - bank registers to ``A_DIN``
     - hold, fast
     - 0.41 ns SRAM hold
     - +0.115
   * - bank registers to ``A_BM``
     - hold, fast
     - 0.41 ns SRAM hold
     - +0.175
   * - bank loop, forward and multiply into the product register
     - setup, slow
     - one cycle
     - +0.179
   * - bank loop, charge add and saturation into the result register
     - setup, slow
     - one cycle
     - +1.414
   * - table round trip, capture to ``selected_factor``
     - setup, slow
     - one cycle
     - +0.044
   * - ``shot_in_valid``, ``shot_in_data`` to the first register
     - setup, slow
     - 5.65 ns outside (2.785 ns inside)
     - +0.262
   * - ``shot_in_ready``
     - setup, slow
     - 5.65 ns outside
     - +1.330
   * - ``shot_out_*``, both ways
     - setup, slow
     - 3.9 ns outside
     - +1.245
   * - ``s_axi_*``, both ways
     - setup, slow
     - 7.0 ns outside
     - +6.647
   * - every port, func
     - hold, fast
     - 0 ns outside
     - +0.081

Every path class meets its check. The table round trip is the closest, at
+0.044 ns on bank 5 at slow, after the ECO of ``runs/18``. The capture of the
wide word and the hold of the masked writes, which the rebanking changed, meet
their checks at every corner. Scan shift is the shift mode above: hold
+0.027 ns at fast, setup over 16 ns at every corner.

Memory shapes
~~~~~~~~~~~~~

``make memories`` runs ``scripts/check_memories.py`` in KLayout on the final
netlist, the LEF list that the layout was written with and the GDS, which
``make views`` copies unchanged to ``cec_engine.v`` and ``cec_engine.gds``. It
requires nine RM_IHPSG13_1P_512x64_c2_bm_bist instances and no other kit memory
in the netlist, the 512x64 LEF and no 1024x32 LEF in the list, and nine 512x64
placements and no 1024x32 cell in the GDS. ``make memories-fails`` runs it on a
copy of the netlist with one SRAM renamed to the 1024x32 and must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make memories``, six items
     - PASS, 6 of 6 items
   * - ``make memories-fails``
     - failed, as it should (2 of 6 items failed)
   * - files in ``build/flow/views`` that contain the string 1024x32
     - none of the 17 files
