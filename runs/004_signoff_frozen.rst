004: whole sign-off run of the frozen design
============================================

The frozen RTL (commit b217a7d) was laid out to GDS with ``make layout-final`` (the SRAM grid's
M8 straps at 0.544 um after run 003) and then judged by ``signoff run signoff/rru.toml -j 8
--record`` in 31 minutes, followed by ``make signoff-own``. The command gave::

   PASS  slack        42 of 42 items passed, 781 s
   PASS  drc          3 of 3 items passed, 1322 s
         note: the deck ran on 114 of the die's 570 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1386 s
         note: survivor 26 (all): rtl/rru_refine_seq.sv:67: u_search.g_lane[1].best_slot[12] stuck at 1
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - setup slack, worst mode and corner (func, SS)
     - +52.8 ps
     - +22.9 ps
   * - hold slack, worst mode and corner (FF)
     - +7.8 ps
     - +7.2 ps
   * - M6.W.2 markers
     - 81
     - 0
   * - router violations
     - 0
     - 0
   * - placed cells
     - 86,306 (flow report)
     - 82,198
   * - power, workload at the typical corner (estimate)
     - 63.8 mW
     - 63.8 mW
   * - static IR drop
     - pass
     - 0.75% (5.3 mV)

The project's own checks on the same layout all passed: SLVT 5.1% of cells, core_clk insertion
280.7 ps and skew 34.2 ps at SS (24.0 ps at FF) at the registers without derates, ``regfile``
setup slack +32.8 ps at SS and hold slack +9.7 ps at FF, the four-state reset simulation
(4 checks), the shift of all 17 chains, and the floorplan check with the utilization of the L at
51.7%. The floorplan check reports the 16 core chains of 1,102 to 1,103 flops as open against the
900-flop target.

Not judged here: the IR drop was computed with the supplies fed over all 54 and 53 M9 pin shapes,
not over real bumps, so it reads low. DRC ran on a sample of 114 of 570 windows. Setup slack fell
from +52.8 ps to +22.9 ps between the runs, because the layout was rebuilt from the current
netlist rather than the trial one; the paths were not compared.

Paths and buffers
-----------------

The worst setup path at SS ran from ``u_scaler.scale_1[2]`` to ``u_scaler.rounded_x_2[9]`` (+22.9
ps, group ``core_clk``), and the worst hold path at FF from ``u_interp.wide_c_q`` to
``u_interp.j_third_q`` (+7.2 ps, in both modes). The router reported no gcell over its tracks and
0 violations after detailed routing. The run's folder was not kept, so the other four worst paths
of each kind and the hold buffer count by class were not recorded for this run. Run 006 gives
them for the release layout, and its baseline layout without the chain reorder stands in for the
hold buffers before the reorder.
