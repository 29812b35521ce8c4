Placement repair and broadcast nets
===================================

With prefix adders the placed design missed by 1.58 ns. Three causes were
read from the paths and fixed together.

* ``repair_timing`` was limited to four passes. Run to convergence on the
  same database it reached -0.75 ns, and the worst path moved to the
  predictor's ``offset_x`` registers (adder tree and clamp in one cycle).
* The predictor now registers the scaled 25-bit sums and the corrector clamps
  them. The corrector had several nanoseconds of slack.
* The library's transition limit is 2.5 ns. Repair left ``sg13g2_buf_1``
  chains with 1.9 ns slews on the broadcast nets (``expiry_index`` to the
  nine banks, the reset). The SDC now sets a 0.75 ns limit.
* The sweep wrote two edges after its read straight from the capture
  register, so the SRAM enable saw the expiry compare (``A_MEN``, -1.81 ns).
  The expired mask is now registered before the write, which keeps the
  specification's bound of 70 edges per sweep step.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Free-core utilisation
   * - four repair passes, clamp in predictor
     - -1.814
     - -291.8
     - -0.180
     - 56.4%
   * - all fixes above
     - -0.734
     - -8.7
     - -0.174
     - 57.9%

The remaining worst paths are the intake head to the router's issue stage
(-0.73 ns), the router's centre-write decode to the SRAM bit mask of bank 7
(-0.48 ns, a chain of 13 slew buffers across the die), the table round trip
(-0.44 ns) and the predictor's multiply (-0.31 ns). Hold is not repaired
before the clock tree.
