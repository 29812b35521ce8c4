Interface
=========

This page lists what you see at the ports and registers of ``cec_engine``.
The arithmetic, the issue rule and the pipeline are in the specification.

Ports
-----

Every output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_aclk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by two, rising edges aligned
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``shot_in_valid``
     - in
     - 1
     - core_clk
     - input record valid
   * - ``shot_in_ready``
     - out
     - 1
     - core_clk
     - intake buffer has a free entry
   * - ``shot_in_data``
     - in
     - 64
     - core_clk
     - input record
   * - ``shot_out_valid``
     - out
     - 1
     - core_clk
     - output record valid
   * - ``shot_out_ready``
     - in
     - 1
     - core_clk
     - deflection sequencer takes the record
   * - ``shot_out_data``
     - out
     - 64
     - core_clk
     - corrected record
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 10
     - axi_aclk
     - write address channel (byte address)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_aclk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_aclk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 10
     - axi_aclk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_aclk
     - read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs (low in the RTL, wired by scan stitching)

Shot ports
----------

Both shot ports use valid and ready. A record moves at an edge at which valid
and ready are both high. A source must hold valid and the record until the
transfer. The engine holds ``shot_out_valid`` and ``shot_out_data`` until the
transfer, and ``shot_in_ready`` does not depend on ``shot_in_valid`` in the
same cycle. Records leave in arrival order.

AXI4-Lite register port
-----------------------

The port is an AXI4-Lite slave with a 10-bit byte address and 32-bit data,
without PROT. It handles one transaction at a time.

* A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high. ``s_axi_awready`` and ``s_axi_wready`` come from one flip-flop, so
  they are equal in every cycle, and are high for one cycle. The response follows when the write has been performed in the core
  (for a pausing register, after it has landed).
* A read is accepted when ``s_axi_arvalid`` is high and no write is waiting
  (``s_axi_awvalid`` and ``s_axi_wvalid`` both high). When a write and a read
  are both waiting on an idle port, the write is taken first.
* The two low address bits are ignored. Byte lanes whose ``s_axi_wstrb`` bit
  is low are left unchanged.
* ``OKAY`` (0) answers every access to a listed address. ``SLVERR`` (2)
  answers an access to an unlisted address (a read then returns zero) and an
  accepted access that a core reset cut off. An access to an unlisted address
  never pauses issue.
* A response that is already valid when a core reset asserts keeps its
  value until it is taken.
* No AXI4-Lite ready signal is high while either domain is in reset.

The timing of an access is counted in ``core_clk`` edges from the
``axi_aclk`` edge that transfers it (edge 0):

* A read, or a write that does not pause issue, is performed at edge 2. A
  read returns the values that hold between edges 1 and 2 (``STATUS``,
  ``TICK``), and a new ``TICK_PRESCALE`` is compared from edge 3.
* A pausing write stops issue from edge 3 (edge 2 may still issue). It lands
  at edge 3 on an idle engine, and otherwise at the edge after the last
  issued shot has entered the output buffer or at the edge after a running
  clear ends, whichever is later. Issue may resume at the edge after the
  landing.
* A grid clear starts at its landing edge. ``STATUS.CLEAR_BUSY`` is high for
  the 512 cycles that follow, and issue may resume from the 513th edge after
  the start.
* ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the third ``axi_aclk`` edge
  after the edge at which the access is performed or lands. On an idle engine
  that is four ``axi_aclk`` cycles after the transfer.
* An access is cut off by a core reset when ``core_rst_n`` falls before the
  ``axi_aclk`` edge ahead of the one at which its response would rise. It is
  answered with SLVERR (read data zero) at the second or third ``axi_aclk``
  edge after ``core_rst_n`` falls.
* After a reset, the ready signals can be high from the fourth ``axi_aclk``
  edge after the later of the two reset ports rises (the fifth when the rise
  is too close to an edge for the first synchroniser stage).

Registers
---------

Offsets are byte addresses. Fields not listed read as zero, and writes to
them are ignored. A write to a read-only register is ignored and answered with
OKAY. Kernel coefficients read back sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Pauses issue
     - Function
   * - 0x000
     - ``CONTROL``
     - W
     - 0 ``CLEAR``
     - 0
     - yes, when it starts a clear
     - writing 1 (with ``s_axi_wstrb[0]`` high) starts a grid clear; reads
       as zero
   * - 0x004
     - ``STATUS``
     - R
     - 0 ``CLEAR_BUSY``, 1 ``IDLE``
     - 0, 1
     - no
     - grid clear running (also the clear after a core reset); intake
       buffer, pipeline and output buffer empty (a running clear does not
       clear ``IDLE``)
   * - 0x008
     - ``ORIGIN_X``
     - RW
     - 19:0
     - 0
     - yes
     - X of the grid's lower left corner
   * - 0x00C
     - ``ORIGIN_Y``
     - RW
     - 19:0
     - 0
     - yes
     - Y of the grid's lower left corner
   * - 0x010
     - ``GRID_SHIFT``
     - RW
     - 3:0
     - 10
     - yes
     - cell size is 2^GRID_SHIFT units
   * - 0x014
     - ``TICK_PRESCALE``
     - RW
     - 15:0
     - 35
     - no
     - one tick every TICK_PRESCALE + 1 cycles
   * - 0x018
     - ``EXPIRY_INDEX``
     - RW
     - 5:0
     - 48
     - yes
     - table index at which a cell has expired
   * - 0x01C
     - ``TICK``
     - R
     - 11:0
     - 0
     - no
     - current tick
   * - 0x080 + 4k (k = 0..8)
     - ``KERNEL_X[k]``
     - RW
     - 11:0 signed
     - 0
     - yes
     - X coefficient for neighbourhood position k
   * - 0x0C0 + 4k (k = 0..8)
     - ``KERNEL_Y[k]``
     - RW
     - 11:0 signed
     - 0
     - yes
     - Y coefficient for neighbourhood position k
   * - 0x100 + 4k (k = 0..63)
     - ``DECAY_TABLE[k]``
     - RW
     - 15:0
     - 0
     - yes
     - decay factor, 0x8000 is 1.0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Pausing register write during traffic
     - Issue stops, the shots in flight finish with the old value, the write
       lands, issue resumes. Every shot sees either the old or the new value
       in all of its stages, and the order of shots is kept.
   * - Grid clear during traffic
     - Shots issued before the clear see the old grid and finish their centre
       writes. The clear then zeroes every cell, including those writes. Shots
       issued after it see an empty grid.
   * - Register write during a grid clear
     - A pausing write lands after the clear. A ``TICK_PRESCALE`` write and any
       read are served at once.
   * - AXI4-Lite write and read waiting together
     - The write is taken first.
   * - Shot centre write and sweep write on one cell
     - The shot's value stands. The sweep drops its write of that cell.
   * - Two shots in flight on one cell
     - The later shot sees the earlier shot's update (forward or
       substitution), whatever the read distance.
   * - ``shot_out_ready`` low for a long time
     - The output buffer fills, issue stops at eight shots in flight, the
       intake buffer fills and ``shot_in_ready`` falls. Waiting shots are
       stamped only when they issue.
   * - Core reset alone
     - Shot state and registers are lost, the grid is cleared, an accepted
       AXI4-Lite access that it cuts off gets SLVERR.
   * - AXI reset alone
     - The transaction in progress gets no response. A write that the core
       performs or lands at the first ``core_clk`` edge after ``axi_aresetn``
       falls still takes effect, one at the second edge may, and any later
       one is dropped. A write takes effect whole or not at all. Shots are
       untouched.
   * - Access in the first cycle after a reset ends
     - Held off by the ready signals until the logic behind the port is out
       of reset, then served normally.
