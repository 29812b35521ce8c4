Integration notes
=================

``cec_engine`` is a hard block for the data-path chip. It sits south of the
deflection DAC block, which abuts its north edge, and takes the shot stream
from the pattern decompression block on its west side. This page lists what
the chip level must provide and what it can rely on.

Clocks
------

Drive ``core_clk`` at 115 MHz and ``axi_aclk`` at 57.5 MHz from the chip's
divide-by-two of the same source. The rising edges of ``axi_aclk`` must
coincide with every second rising edge of ``core_clk`` at the block pins to
within 100 ps. The block's constraints budget exactly that as inter-clock
uncertainty, on top of the 260 ps setup and 50 ps hold uncertainty of each
clock. No path between the clocks is false or multicycle, so a larger
misalignment is not covered by sign-off.

In scan shift both clock pins are driven by the tester at 25 MHz.

Resets
------

``core_rst_n`` and ``axi_aresetn`` may be asserted at any time and
independently. Each is released inside the block through a two-stage
synchroniser. After a core reset the block clears its charge grid, and
``shot_in_ready`` rises 515 core cycles after ``core_rst_n`` is released. Hold
``test_mode`` low in functional operation, because it bypasses every reset
synchroniser.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers. The chip must deliver inputs and take outputs within these
budgets at the slow corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Edge
   * - ``shot_in_*``
     - 5.65 ns
     - 5.65 ns (``shot_in_ready``)
     - west, south band
   * - ``shot_out_*``
     - 3.9 ns
     - 3.9 ns
     - east, south band
   * - ``s_axi_*``
     - 7.0 ns
     - 7.0 ns
     - south
   * - ``scan_*``, ``test_mode`` (shift)
     - 40% of 40 ns
     - 40% of 40 ns
     - south

The decompression block sits across the data spine and has unregistered FIFO
ports, so the shot input leaves the block under 2.8 ns. ``shot_in_data`` and
``shot_in_valid`` reach a flip-flop through one load-enable level, and
``shot_in_ready`` comes straight from a flip-flop. Every other output also
comes from a flip-flop.

Power
-----

The block's supply pins are its TopMetal1 stripes (``VDD`` and ``VSS``).
TopMetal2 is left to the chip, which connects to the stripes from above. The
static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: the block is signed off at 1.5% measured from its TopMetal1
pins, which leaves 1.5% for the chip grid down to those pins.

Abutment
--------

The north edge takes no pins and may abut the DAC block directly. Signals use
Metal1 to Metal5 only, so the chip may route over the block on TopMetal2.
