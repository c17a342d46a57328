002: first placement with scan and timing repair
=================================================

The CI flow ran from a clean clone at commit 8322a00 (``.ci/run``, 398 s in all): synthesis,
floorplan of the L, macros, pins, grid, taps, scan swap, global placement, chain stitch and
detailed placement with setup repair, then the equivalence check and the early sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - ``regfile`` WNS (ps)
     - Cells
     - Utilization of the L
   * - global placement
     - +9.9
     - 0
     - +38.1
     - 82,139
     - 52.0%
   * - chain stitch
     - -6.3
     - -6.4
     - -6.3
     -
     -
   * - detailed placement, before repair
     - -19.5
     - -35.9
     - -4.7
     -
     -
   * - detailed placement, after repair
     - +16.7
     - 0
     - +19.2
     - 82,025
     - 51.9%

Slack is at the SS corner with the scan flops, clock gates, 5% derates and 28 ps of setup
uncertainty in, and ideal clocks. The stitch costs about 16 ps, because the chain buffers load
the scan flops' outputs, and the repair after detailed placement recovers it. SLVT cells make
7.2% of the placed cells.

The equivalence check proved the placed netlist equal to the RTL with scan held off. The early
sign-off passed its sdc, constrained, exceptions and tap checks.

An earlier trial of the same flow without the repair step, on the RTL before the search units
were finished, stood at -278 ps on the interpolator's centre row. The interpolator was then
rebuilt with time-shared filter banks and copied select registers.

Open: the 16 core chains hold 1,102 to 1,103 flops, against the target of 900, because the
17,634 core flops exceed 16 x 900.
