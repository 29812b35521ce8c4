Charging-effect correction engine
=================================

The charging-effect correction engine (``cec_engine``) corrects every shot of
the variable-shaped-beam writer for the charge that earlier shots left on the
mask. It keeps a 96 x 96 grid of charge cells. For each shot it reads the 3 x 3
neighbourhood around the shot's cell, decays every cell to the shot's time,
adds the shot's own charge to the centre cell and writes it back, and applies
an X and a Y kernel to the decayed neighbourhood. The corrector adds the two
offsets to the shot's X and Y and sends the record on to the deflection
sequencer.

The block is built in IHP SG13G2 with the kit's standard cells and nine
RM_IHPSG13_1P_512x64_c2_bm_bist single-port SRAMs. It is one flat level. The
ports and registers are listed in the interface description. This document
gives the rules that the RTL, the reference model and the testbench share.

The RTL is frozen at commit "Hold the register request in the core domain",
with the die of 2,404.08 x 1,602.72 um given under Floorplan. A later RTL
change needs a reason from a timing or sign-off report, a review finding or a
failing test, named in its commit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - every unit except the AXI4-Lite protocol logic
   * - ``axi_aclk``
     - 17.39 ns (57.5 MHz)
     - ``axi_lite_slave`` and the ``s_axi_*`` ports

``axi_aclk`` is made at chip level by dividing ``core_clk`` by two. It rises
with every second rising edge of ``core_clk`` and is aligned with it at the
block pins, so both clocks are synchronous and are timed together. The
constraints add 100 ps of inter-clock uncertainty for that alignment, which
integration must hold. No signal crosses between the domains through a
synchroniser except the asynchronous assertion of a reset.

Each domain has its own active-low reset (``core_rst_n``, ``axi_aresetn``). A
reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain. The register handshake has a third reset,
asserted while either reset port is low and released through a synchroniser
in the ``axi_aclk`` domain (see Resets). While ``test_mode`` is high, every
synchroniser is bypassed and the reset port drives its flip-flops directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - free, timed as an input
     - both clock pins at 40 ns (25 MHz) from the tester

Every flip-flop is a scan flip-flop on one of eight chains. Clock gates take
``scan_en`` on their test enable. The SRAM enable is forced low while
``test_mode`` or ``scan_en`` is high, so shifting never writes a memory.

Shot records
------------

Input and output records have the same 64-bit layout. All fields are
unsigned.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:44
     - X (20 bits)
   * - 43:24
     - Y (20 bits)
   * - 23:16
     - width W
   * - 15:8
     - height H
   * - 7:0
     - dose D

The output record carries the corrected X and Y and the input's W, H and D
unchanged. Records leave in the order in which they arrived.

Charge grid and memory map
--------------------------

Cell coordinates
~~~~~~~~~~~~~~~~

The grid covers 96 x 96 cells. A shot's cell is found per axis from the grid
origin and the grid shift (registers ``ORIGIN_X``, ``ORIGIN_Y`` and
``GRID_SHIFT``):

* ``cx = (X - ORIGIN_X) >> GRID_SHIFT`` when ``X >= ORIGIN_X``, else the shot
  is outside the grid,
* ``cy`` likewise from Y,
* the centre cell ``(cx, cy)`` is inside the grid when ``0 <= cx <= 95`` and
  ``0 <= cy <= 95``.

The neighbourhood is the nine cells ``(cx + dx, cy + dy)`` with ``dx`` and
``dy`` in -1, 0 and +1. Neighbourhood position ``k = 3 (dy + 1) + (dx + 1)``
numbers them 0 to 8, row by row from the lowest Y, so the centre is ``k = 4``.
A neighbour outside 0..95 on either axis reads as zero charge and is never
written.

A shot whose centre cell lies outside the grid leaves the grid unchanged and
passes with zero offsets, so its output record equals its input record.

Banks, words and halves
~~~~~~~~~~~~~~~~~~~~~~~

Cell ``(c, r)`` is stored in

* bank ``3 (r mod 3) + (c mod 3)``,
* word ``16 (r div 3) + ((c div 3) div 2)`` of that bank,
* half ``(c div 3) mod 2`` of that word.

Every 3 x 3 neighbourhood therefore reads exactly one word from each of the
nine banks, and all nine reads are made on one edge.

A cell is 32 bits: the charge in bits 19:0 and the time stamp in bits 31:20.
The two cells of a word are interleaved bit by bit. SRAM bit ``2i`` holds bit
``i`` of half 0 and SRAM bit ``2i + 1`` holds bit ``i`` of half 1, so the
time stamps occupy SRAM bits 63:40. A write drives the new cell on both halves
of the data input and selects its half with the bit mask.

Arithmetic
----------

Every quantity below is an exact integer. Division by a power of two rounds
toward minus infinity (an arithmetic right shift).

Shot charge
~~~~~~~~~~~

``Q = (W * H * D) >> 4``. The product has 24 bits, so Q fits in 20 bits and
needs no saturation.

Decay
~~~~~

The decay table (``DECAY_TABLE[0..63]``) holds unsigned 16-bit factors in
which 0x8000 is 1.0. For a cell with charge ``C`` and stamp ``Sc``, read by a
shot with stamp ``S``:

* table index ``i = (S[11:6] - Sc[11:6]) mod 64``,
* factor ``F = DECAY_TABLE[i]``,
* decayed charge ``C' = min((C * F) >> 15, 2^20 - 1)``.

The index counts the 64-tick boundaries that lie between the two stamps, not
the ticks themselves. A cell that is hit many times inside one 64-tick period
then still decays by exactly one factor per boundary, and a table of the form
``F[i] = 0x8000 * a^i`` gives the same result however often a cell is
written.

Centre update
~~~~~~~~~~~~~

When the centre cell is inside the grid, it is written back as charge
``min(C'_centre + Q, 2^20 - 1)`` with the shot's stamp ``S``.

Offsets
~~~~~~~

The X kernel ``KERNEL_X[0..8]`` and the Y kernel ``KERNEL_Y[0..8]`` hold
signed 12-bit coefficients, indexed by neighbourhood position. With ``C'_k``
the decayed charge at position k (zero outside the grid):

* ``OX = clamp((sum over k of KERNEL_X[k] * C'_k) >> 12, -2^19, 2^19 - 1)``,
* ``OY`` likewise with ``KERNEL_Y``,
* corrected ``X = clamp(X + OX, 0, 2^20 - 1)``, and likewise for Y.

The centre enters the offsets as decayed (``C'_4``), before the shot's own
charge is added. The sum of nine products needs 37 bits with sign. OX and OY
are zero for a shot whose centre is outside the grid.

Time stamps
-----------

Tick counter
~~~~~~~~~~~~

A 12-bit tick counter advances once every ``TICK_PRESCALE + 1`` core cycles.
It is held at zero with its prescale count while the core domain is in reset
and during the grid clear that follows every core reset. In the first cycle in
which ``shot_in_ready`` is high after a core reset, the tick and the prescale
count are both zero. At every later edge the prescale count is compared with
``TICK_PRESCALE``: when it is equal or greater, it returns to zero and the tick
advances by one (modulo 4096), else it advances by one. With a constant
prescaler the tick in cycle ``n`` after that first cycle is therefore
``floor(n / (TICK_PRESCALE + 1)) mod 4096``. Writing ``TICK_PRESCALE`` does not
restart the count.

Stamp at issue
~~~~~~~~~~~~~~

A shot is stamped when it leaves the intake buffer, not when it is accepted:
its stamp is the tick in the cycle that ends with its issue edge (see
Issue). A shot that waits in the intake buffer behind a stalled output
therefore carries the time at which it reads the grid, and no shot ever reads
a cell with a stamp later than its own.

Expiry sweep
~~~~~~~~~~~~

A 12-bit stamp aliases after 4096 ticks, so an old cell could look young. To
avoid that, every bank sweeps its 512 words in a loop, in the edges that carry
no shot access to that bank (free edges, defined under Issue). The sweep reads
a word at a free edge and notes the tick at that edge. A cell whose index
against that tick, ``(tick[11:6] - Sc[11:6]) mod 64``, is at or above
``EXPIRY_INDEX`` has expired. The sweep writes every expired cell of the word
back as zero charge with the noted tick as its stamp, at a later free edge at
least two edges after its read, using the bit mask. It drops the write of a
cell when a shot's centre write to that cell lands after the sweep's read and
before its write. A word with no expired cell is not written.

Programming rules that keep the results independent of the sweep:

* ``DECAY_TABLE[i]`` must be zero for every ``i >= EXPIRY_INDEX``. Change
  ``EXPIRY_INDEX`` only between a grid clear and the next shot.
* ``TICK_PRESCALE`` must be at least the least prescaler below.

With those rules an expired cell contributes zero whether or not the sweep has
reached it, so no output depends on when the sweep passes. The reference model
therefore has no sweep. It keeps unbounded stamps and uses the factor
``DECAY_TABLE[i]`` for ``i = floor(S / 64) - floor(Sc / 64)`` when ``i < 64``,
and zero otherwise.

Least prescaler
~~~~~~~~~~~~~~~

A cell's index lies between ``EXPIRY_INDEX`` and 63 for exactly
``(64 - EXPIRY_INDEX) * 64`` ticks, and the sweep must visit its word inside
that window. The issue rule below leaves every bank a free edge at least once
in every 34 edges. A sweep step (a read, then a write at least two edges
later) therefore takes at most 70 edges, and a full pass of 512 words at most
35,840 edges. The window must hold a full pass plus one step:

``(64 - EXPIRY_INDEX) * 64 * (TICK_PRESCALE + 1) >= 35,910``

At the reset value ``EXPIRY_INDEX = 48`` this gives ``TICK_PRESCALE >= 35``,
which is its reset value. One tick is then 36 cycles (313 ns at 115 MHz), one
table step 2,304 cycles (20.0 us) and the whole stamp range 147,456 cycles
(1.28 ms).

Issue and the pipeline
----------------------

Edges are rising edges of ``core_clk``. A shot is accepted at the edge at which
``shot_in_valid`` and ``shot_in_ready`` are both high, and its record is
written into the intake buffer at that edge. The buffer holds eight records.
``shot_in_ready`` comes from a flip-flop and is high in every cycle in which
the buffer has a free entry (it is low during reset and the reset's grid
clear).

Issue
~~~~~

The router takes records from the intake buffer in order. The edge at which it
takes one is the shot's issue edge ``I``. Every bank samples the shot's read
address at the read edge ``R = I + 1``, and the centre cell is written at
``R + 5``. Every issued shot reads all nine banks at its read edge, whether or
not its cells lie in the grid. Only a shot whose centre is inside the grid
makes a centre write, and it leaves that write out when the shot issued two
edges after it has the same centre cell. That shot takes the result through
the forward (read distance 2) and writes the cell itself, so a run of shots on
one cell at the 2-cycle interval writes the cell once, from its last shot.

The engine issues at the edge that ends cycle ``c`` when all of the following
hold in cycle ``c``:

#. The intake buffer is not empty. A record accepted at the edge that ends
   cycle ``a`` can issue at the edge that ends cycle ``a + 1`` at the
   earliest.
#. At least ``INTERVAL`` edges have passed since the previous issue edge
   (``INTERVAL = ceil(18 / LANES)``, 2 for 9 lanes and 3 for 6 to 8 lanes).
#. There was no issue at the edge that ends cycle ``c - 5``, and with
   ``INTERVAL = 2`` none at the edge that ends cycle ``c - 3``. The first
   would put the new read on that shot's centre write edge. The second would
   move the reads onto the write edges of the shots before it, and the first
   rule would then hold every later issue three edges apart for as long as
   shots wait. With 9 lanes issue edges are therefore 2, 4 or more edges
   apart.
#. Fewer than eight shots are in flight, counting every shot issued at an
   earlier edge and not yet handed over at ``shot_out_valid`` and
   ``shot_out_ready`` at an earlier edge. The output buffer has eight entries,
   so it can never overflow.
#. No register write or grid clear is pending or running (see Register
   writes).
#. No bank has a busy run of 30 or more (sweep guarantee).

An edge is busy for a bank when it carries a shot read (any shot) or a centre
write into that bank. A bank's busy run in cycle ``c`` is the number of
consecutive busy edges for that bank that end with the edge that starts cycle
``c`` (zero when that edge was free). Shots on one cell and fills that step
through a cell leave their bank free edges, so they never meet condition 6.
It acts on a run of shots at the 2-cycle interval that are centred in one bank
with each shot's centre cell differing from the next one's, for example an
array of contacts at a pitch of three cells in X and Y. Such a run reads the
bank at every even edge and writes it at every odd edge, so a single-port
bank has no edge left for the sweep. From an idle engine condition 6 holds
issue for two edges before the 19th shot of the run and again after every
further 18 shots (18 shots in 38 edges, 54.5 Mshot/s), and the latency of the
run's shots grows by two cycles at each hold until the intake buffer fills.
On such runs the engine therefore misses one shot every two cycles and the
14-cycle latency bound.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
     - Unit
   * - A
     - record written into the intake buffer
     - ``shot_intake``
   * - I (at least A + 1)
     - stamp, cell coordinates and range flags registered
     - ``grid_router``
   * - R = I + 1
     - bank addresses, half, centre and hazard flags at the SRAM pins; read
       sampled; shot charge Q registered
     - ``grid_router``, ``charge_bank``
   * - R + 1
     - read word captured beside the SRAM
     - ``charge_bank``
   * - R + 2
     - half select, substitution, table index, table lookup
     - ``charge_bank``, ``decay_table``
   * - R + 3
     - decay product registered (the loop forward enters here)
     - ``charge_bank``
   * - R + 4
     - shift, saturation and charge add into the result register; decayed
       charges out
     - ``charge_bank``
   * - R + 5
     - centre cell written; decayed charges rotated into neighbourhood order
     - ``charge_bank``, ``neighborhood_rotator``
   * - R + 6 to R + 8
     - lane products (X then Y) and sums
     - ``offset_predictor``
   * - R + 9 = I + 10
     - corrected record written into the output buffer
     - ``shot_corrector``

With 6 to 8 lanes the predictor needs one more edge and the record is written
into the output buffer at ``I + 11``. ``shot_out_valid`` comes from a
flip-flop. It is high in the cycle after the edge that writes a record into an
empty output buffer, and stays high while the buffer holds a record.

Hazards
~~~~~~~

A later shot B may read a cell that an earlier shot A updates as its centre.
Both lie in the same bank, because a cell always lives in one bank. The later
shot must see the value that A wrote. The bank supplies it by read distance
``d = R_B - R_A``:

.. list-table::
   :header-rows: 1

   * - d
     - Source of the cell for B
   * - 2
     - forward from A's result register into the multiplier input
   * - 3 or 4
     - substitution from the result register at R + 2 (3 only with 6 to 8
       lanes)
   * - 5
     - never issued (condition 3)
   * - 6 or more
     - the SRAM, which the last shot of A's run on the cell wrote at its
       R + 5

When several shots in flight have updated the same cell, B sees the latest of
them. A shot that updates the other half of the same word, or another word of
the same bank, needs no bypass, because the bit mask leaves every other cell of
the word untouched.

The forward path is the bank loop: result register, forward mux, 20 x 16
multiply, product register, shift, add and saturation, result register. It
spans two edges and cannot be cut further, because shots two edges apart must
see each other. The forwarded cell's factor depends only on the two shots'
stamps, so it is looked up early through the table's tenth read port.

Latency
~~~~~~~

Latency is counted from the input handshake edge to the output handshake
edge, with ``shot_out_ready`` high. A shot that finds the engine idle issues
at ``A + 1``, enters the output buffer at ``A + 11`` and is handed over at
``A + 12``, so its latency is 12 cycles with 9 lanes (13 with 6 to 8). A shot
that waits in the intake buffer is delayed by its issue edge. With shots
offered at the service rate (one per ``INTERVAL`` cycles) no shot waits, and
the bound of 14 cycles holds with 9 lanes, except on the runs that issue
condition 6 holds (see Issue). A shot that arrives one cycle late
after a free issue slot waits one cycle for its read phase (condition 3), and
the shots behind it wait as long, so the bound still holds. A burst that arrives faster than
the service rate queues, and shot ``j`` of a burst offered every cycle to an
idle engine is handed over ``12 + j`` cycles after its acceptance with 9
lanes, as long as the intake buffer has room.

Register writes and grid clear
------------------------------

A write to ``KERNEL_X``, ``KERNEL_Y``, ``DECAY_TABLE``, ``ORIGIN_X``,
``ORIGIN_Y``, ``GRID_SHIFT`` or ``EXPIRY_INDEX`` pauses issue. It lands once
every issued shot has entered the output buffer, and issue then resumes. Every
shot therefore uses one consistent set of registers: shots issued before the
landing use the old values in every stage, and shots issued after it use the
new ones. The AXI4-Lite write response is sent after the landing. Writes to
``TICK_PRESCALE`` and reads of any register do not pause issue.

A grid clear (``CONTROL.CLEAR``) also pauses issue. Like a register write it
waits until every issued shot has entered the output buffer, so the last
centre write has landed. It then writes zero (charge 0, stamp 0) into every
word of every bank, one word per bank per edge, which takes 512 cycles. Issue
resumes after the last clear write. ``STATUS.CLEAR_BUSY`` is high from the
moment the clear starts until it ends, also during the clear that follows a
core reset, and the write response is sent when the clear starts. A pausing register write that arrives during a clear lands
after it. The sweep is idle during a clear, and a sweep write still pending
when the clear starts is dropped.

Resets
------

A core reset alone (``core_rst_n`` low, ``axi_aresetn`` high):

* flushes the intake buffer, the pipeline and the output buffer,
* returns every register to its reset value, so the kernels, the decay table
  and the origin are zero and shots pass unchanged,
* holds ``shot_in_ready`` and ``shot_out_valid`` low from the assertion,
* runs a grid clear after its release, with ``shot_in_ready`` low until the
  clear ends, and restarts the tick counter then (``shot_in_ready`` rises 515
  cycles after ``core_rst_n`` is released: two synchroniser edges, 512 clear
  edges and the ready flip-flop),
* takes the AXI4-Lite readys low at once and keeps the register port from
  accepting an address or data until both domains are out of reset. A write
  or read that it cuts off is answered with SLVERR (read data zero).

An AXI reset alone (``axi_aresetn`` low, ``core_rst_n`` high):

* returns the AXI4-Lite interface to idle and drops the transaction in
  progress without a response,
* clears the core's end of the register handshake at a ``core_clk`` edge, so
  a write that has not landed in the core is dropped and a pause that it
  started ends at that edge,
* leaves the register file and the shot stream untouched.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite ready signals are low while either domain is in reset and until the
handshake synchroniser has released and ``link_up`` has risen.

Reset domains
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Clears asynchronously
   * - core
     - ``core_rst_n``, released by a synchroniser on ``core_clk``
     - every ``core_clk`` flip-flop with a reset, including the core's end of
       the register handshake (``core_link``, ``request_seen``, the held
       request, ``acknowledge_toggle`` with its data and error, and
       ``hold_request``)
   * - AXI
     - ``axi_aresetn``, released by a synchroniser on ``axi_aclk``
     - the AXI4-Lite state, the response flip-flops, ``link_up``,
       ``acknowledge_seen`` and the captured answer
   * - handshake
     - either port low, released by a synchroniser on ``axi_aclk``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` only

``request_toggle`` and the request fields have no reset. ``request_toggle`` is
cleared at every ``axi_aclk`` edge while ``link_up`` is low, and the fields are
loaded only at the edge that transfers an access.

Reset crossings
~~~~~~~~~~~~~~~

A reset may fall at any point of a clock cycle, and flip-flops whose data
depends on it can see it on different sides of an edge. Every crossing is
therefore made so that one flip-flop decides:

* The handshake reset clears the two ready flip-flops directly (one for
  ``s_axi_awready`` and ``s_axi_wready``, one for ``s_axi_arready``), so no
  AXI4-Lite ready is high after either reset port falls. The ready
  flip-flops feed only the ready ports, and the state machine never reads
  them.
* ``link_up`` is the only flip-flop that samples the handshake reset. Every
  decision of the AXI4-Lite side is taken from it. A transfer is confirmed by
  ``link_up`` at the edge after it, which sampled the reset at the same edge
  that the master sampled the ready, so an access whose ready the reset took
  returns to idle without a response, and one that was transferred is
  answered once.
* The core's answer (``acknowledge_toggle``, its data and error) can be
  cleared by a core reset at any point of the ``axi_aclk`` cycle. The
  AXI4-Lite side captures it at one edge and answers two edges later, with
  the value of ``link_up`` sampled at the edge in between. A core reset that
  touched the captured answer fell before the capture, so ``link_up`` is then
  low and the answer is replaced by SLVERR with read data zero, decided in
  one place. ``acknowledge_seen`` copies ``acknowledge_toggle`` at every
  ``axi_aclk`` edge, and only the state that waits for the core takes a
  difference between the two as an answer, so a toggle that a core reset
  cleared while the port was idle is never taken as one.
* ``core_link`` samples ``link_up`` on ``core_clk``. ``link_up`` rises at an
  ``axi_aclk`` edge, which is a timed path, and falls through the AXI reset's
  asynchronous clear, so ``core_link`` falls at the first or the second
  ``core_clk`` edge after ``axi_aresetn`` falls. It is the only core
  flip-flop that sees that fall. While ``core_link`` is low the core
  clears ``request_seen``, ``acknowledge_toggle`` and ``hold_request`` at an
  edge and treats no request as pending. An AXI reset alone therefore ends a
  pause, and stops commits and clear starts, at a ``core_clk`` edge that every
  flip-flop of the intake, the router and the register file sees the same
  way. ``issue``, the intake pop, the register write enables and
  ``clear_active`` see no reset that is not their own.
* The request toggle and fields change only at ``axi_aclk`` edges. A toggle
  that an AXI reset clears changes one edge after ``link_up`` has fallen, and
  the core sees it with ``core_link`` already low, so it is never served.
* A write that is performed or lands at or before the edge at which
  ``core_link`` falls still takes effect, with exactly the value that was
  transferred, and gets no response. Any later one is dropped.

A core reset falls on the block's pins at a time that the chip decides. Its
path to the ready ports (through the handshake synchroniser's clear and the
ready flip-flops' clear) and its path to ``link_up`` must both reach their
ends before the ``axi_aclk`` edge that the master samples. The integration
notes give the window in the ``axi_aclk`` cycle within which ``core_rst_n``
must fall.

Lanes
-----

``LANES`` sets the number of multiply-accumulate lanes (6 to 9). The 18
coefficient products of a shot are spread over ``INTERVAL`` cycles. With 9
lanes a shot is accepted every two cycles (57.5 Mshot/s), and with 6 to 8
lanes every three (38.3 Mshot/s), except on the runs that issue condition 6
holds (see Issue). The block is built with 9 lanes.

Floorplan
---------

The SRAMs stand in rows of two, one flush with the west core edge and one
flush with the east, with a vertical spine between them. The east banks are
mirrored, so every bank's stamp bits (SRAM bits 63:40) lie at the end of its
pin edge nearest the spine. Bank 8 stands between the columns, flush with the
north core edge like row 1, with its pins down into the head of the spine.

.. list-table::
   :header-rows: 1

   * - Row (north to south)
     - West
     - East
     - Pins
   * - 1 (north edge)
     - bank 0 (R0)
     - bank 1 (MY)
     - down, into channel 1; bank 8 (R0) between them, down into the
       spine
   * - 2
     - bank 2 (MX)
     - bank 3 (R180)
     - up, into channel 1
   * - 3
     - bank 4 (R0)
     - bank 5 (MY)
     - down, into channel 2
   * - 4
     - bank 6 (MX)
     - bank 7 (R180)
     - up, into channel 2
   * - south band
     - intake, shot input pins
     - corrector, shot output pins
     - registers and AXI4-Lite, with their pins on the south edge below
       the spine

A halo of 40 um is kept on every SRAM pin edge and 10 um on the other edges.
Each bank's cells (capture, half select, write data, sweep, multiplier
cluster and update) stand in a fence along its SRAM's pin edge, as wide as
the SRAM and one row clear of its halo. The two fences of a channel stand back
to back. Bank 8's fence lies across the head of the spine below its pin halo.
The spine holds the router, the decay table, the rotator and the predictor,
and it meets the south band along its whole width, so that the intake, the
corrector and the registers reach it without passing an SRAM. No pin stands
on the north edge, which abuts the DAC block, so the SRAMs along it block no
route.

The fences steer placement only. The global placer of the installed
OpenROAD cannot place into fences beside fixed macros (it counts every SRAM
inside each fence and diverges), so the cells are placed without them, each
bank cell outside its fence is then moved to the nearest point inside it,
every other cell inside a fence is moved out towards the spine, and the
placer spreads the result again from there with a high density penalty, in
two rounds. The fences are lifted before repair, the clock tree and
legalisation, so that a buffer on a bank net may stand beside its loads.

The outline is derived from the synthesised area in ``flow/floorplan.tcl``.
Utilisation is the standard-cell area (every flip-flop counted as its scan
flip-flop) over the core area that the SRAMs and their halos leave free, and
it starts at 52%. A fence is sized for the largest bank at 55%. A column's
fixed height ``H0`` is four SRAM heights, their halos and two channels of
two fences and three rows each. With the blocked area ``B`` and the cell area
``A``, the core height ``H`` solves ``1.5 H^2 + c H - (A / 0.52 + B) = 0``
for a 3:2 die (``c`` accounts for the margins round the core), and the
column leaves a south band of ``H - H0``, which must be at least 120 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - SRAM
     - 784.48 x 191.34 um
   * - cell area with scan flip-flops
     - 1,062,475 um2
   * - SRAMs with halos
     - 1,712,182 um2
   * - column height H0
     - 1,386.28 um
   * - core
     - 2,383.68 x 1,580.04 um
   * - die
     - 2,404.08 x 1,602.72 um (3:2)
   * - spine between halos
     - 794.72 um
   * - bank fence
     - 27 rows (102.06 um), 43,092 to 43,185 um2 of cells, 53.2 to 53.9%
       full
   * - channels 1 and 2
     - 57 rows each between the halos
   * - south band under the columns
     - 193.76 um
   * - cells outside the banks
     - 673,968 um2, 50.6% of the core outside the fences
   * - utilisation of the free core at the floorplan
     - 51.7%

The figures come from the floorplan of the run recorded as "Bank 8 on the
north edge", which is the outline frozen with the RTL.

The power grid has Metal1 followpins, vertical TopMetal1 stripes joined to
them by stacked vias, and horizontal Metal5 stripes over every SRAM that cross
its Metal4 supply straps (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS).
A VDD stripe crosses the 39 um band next to each SRAM's pin edge, where its VDD
straps lie. The block's supply pins are the TopMetal1 stripes. Signals route
on Metal1 to Metal5.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Decap cells (``sg13g2_decap_8``, and ``sg13g2_decap_4`` in narrower gaps) are
placed before the detailed route, next to the clock buffers, the bank
registers and the spine. They must go in before the route because the kit's
decap cells break Metal1 spacing to wires that are already routed. The SRAMs
are left out of the sizing, since each has its own array decoupling.

The logic and the clock tree draw 53.93 mW on the sustained workload at the
typical corner (93.67 mW in all less 39.74 mW in the SRAMs, from the sign-off
of the run recorded as "An ECO that judges each pass on the extraction").
The record gives no split into switching, internal and leakage power, so all
of it is counted as switched charge, which overstates it slightly. At 1.2 V
and 115 MHz this is 391 pC per cycle, of which 158 pC is drawn by the clock
tree and clock gates (21.86 mW).

The chip's grid is taken to replenish the block at its mean current (44.9 mA)
and no faster within a cycle. In the first quarter of the cycle (2.17 ns) the
block is assumed to draw all of the clock charge and half of the rest, 275 pC,
of which the grid delivers 98 pC. The other 177 pC (45% of the cycle's charge)
must come from capacitance next to the cells. The droop budget is 60 mV (5% of
VDD), so 2.95 nF is needed in all.

Part of it is already there, because a quiet logic cell holds each of its
nodes at a rail and its device capacitance also decouples the supply.
``scripts/decap_capacitance.sh`` measures every cell with ngspice and the kit's
models as the small-signal capacitance from VDD to VSS, with the inputs of a
logic cell tied low in one copy and high in another. At typical, 1.2 V, it
gives 0.43 fF/um2 for ``sg13g2_inv_1``, 0.46 for ``sg13g2_dfrbp_1``, 0.60 for
``sg13g2_nand2_1`` and 0.75 for ``sg13g2_o21ai_1``. At 0.45 fF/um2 over the
1,350,552 um2 of cells this is 0.61 nF. The low end is taken so that the cells
that switch in the window are not counted, and the wires of quiet nets are
left out. The decap must add the other 2.34 nF. The table gives the decap
cells at 1.2 V, and between 1.08 and 1.32 V they change by at most 0.7%.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area
     - Typical, 25 C
     - Slow, 125 C
     - Fast, -40 C
   * - ``sg13g2_decap_4``
     - 7.26 um2
     - 17.92 fF (2.47 fF/um2)
     - 17.14 fF
     - 18.65 fF
   * - ``sg13g2_decap_8``
     - 12.70 um2
     - 35.47 fF (2.79 fF/um2)
     - 33.92 fF
     - 36.93 fF

That much decap does not fit. The free core is the core (3,766,310 um2) less
the SRAMs and halos inside it (1,701,879 um2), measured on the frozen outline
as ``make measure`` counts it. The same run's 1,350,552 um2 of cells fill
65.4% of it and leave 713,878 um2 of free sites. At least 30% of these are kept
as plain fill for the ECO's buffers and sizing, so 1.38 nF is placed, the
capacitance of 39,000 ``sg13g2_decap_8``.

.. list-table::
   :header-rows: 1

   * - Decap
     - Cells
     - Capacitance
     - Area
     - Free sites
     - Droop
   * - needed for 60 mV
     - 65,990 ``sg13g2_decap_8``
     - 2.34 nF
     - 838,110 um2
     - 117%
     - 60 mV
   * - placed
     - 39,000 ``sg13g2_decap_8`` or the same capacitance (44,372 cells of
       both kinds in the run recorded as "A clock tree balanced by the
       builder")
     - 1.38 nF (1.32 nF slow)
     - 495,331 um2
     - 69.4%
     - 89 mV (7.4% of VDD)

The flow places the cells with ``insert_decap`` up to 1.38 nF, where the
grid's static drop is largest, and a gap narrower than seven sites (3.36 um)
takes ``sg13g2_decap_4``, so the count is larger than 39,000 for the same
capacitance. The droop of 89 mV is
177 pC over the 1.38 nF placed and the 0.61 nF of quiet cells. It is an
estimate from the mean power, not a simulation of the grid, and it will be
larger next to the clock buffers than the block average. Note that the
sign-off run judges static IR drop only (0.22% on VDD in the same run), so
dynamic IR drop is not judged. The decap adds about 0.03 mW of leakage at
typical (0.79 nW a cell in the kit's typical Liberty).

Clock tree
----------

Both clocks enter on the south edge. The register tree is built with clusters
of at most eight sinks, the library's fanout limit. Once routed, the tree is
trimmed on the slow extraction: a clock buffer over the fanout limit gets a
copy for its further loads, late gated trees take their clock from higher up
their delay chains, and early leaves get a buffer ahead of them, so that the
core_clk registers lie within 0.6 ns of each other at slow. The SRAM clock pins are
tapped about 0.5 ns ahead of the register tree at the slow corner, which adds
that much to the SRAM read path and takes it from the setup of the SRAM
inputs, and covers part of the SRAM input hold (0.92 ns on the address and
1.01 ns on data and mask at slow). The ``axi_aclk`` tree is delayed at its
root to match the insertion delay of the ``core_clk`` tree, because the two
clocks are timed together.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at slow
   * - shot input to its first flip-flop
     - 8.695 - 5.65 - 0.26 = 2.785 ns before setup and derate
   * - SRAM read data to the capture register
     - 8.695 - 6.6 x 1.05 - 0.26 - 0.35 = 1.16 ns, plus about 0.5 ns from
       the early SRAM clock
   * - table round trip (bank, spine, bank)
     - one cycle
   * - bank loop
     - two cycles, one on each side of the product register
   * - latency
     - 12 cycles of 14 for a shot that finds the engine idle
   * - IR drop
     - 1.5% per rail from the TopMetal1 pins (the block's share of 3%)
