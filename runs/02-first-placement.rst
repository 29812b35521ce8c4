First placement: ripple carries
===============================

The first run through placement (flow as committed in "Add constraints by
mode and the flow through placement") used Yosys's generic adder map.

Timing at slow with ideal clocks, 5% OCV and 260 ps uncertainty::

    PLACE setup_wns_slow_ns                  -2.973
    PLACE setup_tns_slow_ns                  -297.888
    PLACE shot_in_slack_slow_ns              0.030
    PLACE placer_overflowed_tiles            24965 (34.65%)

The worst path ran from ``u_intake.read_pointer`` through the head mux and the
origin subtract into ``u_bank_4.read_inside``. The subtract was a chain of
about 30 ``o21ai``/``a21oi`` gates: the generic map builds ripple carries and
ABC keeps their structure.

Fix: ``flow/synth.tcl`` maps ``$alu`` and ``$lcu`` cells through Yosys's
Kogge-Stone choice before the fine mapping. The next placement gave::

    PLACE setup_wns_slow_ns                  -1.575
    PLACE setup_tns_slow_ns                  -78.242

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells without buffers
   * - ripple carries
     - -2.973
     - -297.9
     - 68,284
   * - Kogge-Stone
     - -1.575
     - -78.2
     - 70,244

The placer's overflow figure (34% of its tiles) is its own estimate. No global
route was run at this stage.
