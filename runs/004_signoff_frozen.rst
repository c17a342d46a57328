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

The run's folder was not kept, so the layout was built again from a clean clone of commit b217a7d
with ``make layout-final`` at the same 8 threads, and its slack judged by ``signoff run
signoff/rru.toml --only slack,electrical -j 4``. The rebuilt layout gave the same figures
(setup_slack_ns=0.022882, hold_slack_ns=0.007169, 87,727 cells after the routing stage), so the
paths below are run 004's. The five worst paths (``python3 scripts/run_paths.py``)::

   setup at SS, the 5 worst of 35 reported paths
    slack ps  mode   group     startpoint                            endpoint
        22.9  func   core_clk  u_scaler.scale_1[2]$_DFF_P_           u_scaler.rounded_x_2[9]$_DFF_P_
        26.1  func   core_clk  u_scaler.scale_1[2]$_DFF_P_           u_scaler.rounded_x_2[10]$_DFF_P_
        27.4  func   core_clk  u_classifier.group[1][28]$_DFFE_PP_   u_classifier.c_min_x[3]$_DFF_P_
        27.4  func   core_clk  u_classifier.group[1][28]$_DFFE_PP_   u_classifier.c_min_x[4]$_DFF_P_
        27.4  func   core_clk  u_classifier.group[1][28]$_DFFE_PP_   u_classifier.c_min_x[8]$_DFF_P_

   hold at FF, the 5 worst of 25 reported paths
    slack ps  mode   group     startpoint                                  endpoint
         7.2  func   core_clk  u_search.u_interp.wide_c_q[0][11]$_DFF_P_   u_search.u_interp.j_third_q[0]$_DFF_P_
         7.2  func   core_clk  u_search.u_interp.wide_c_q[3][10]$_DFF_P_   u_search.u_interp.j_third_q[23]$_DFF_P_
         7.2  shift  core_clk  u_search.u_interp.wide_c_q[0][11]$_DFF_P_   u_search.u_interp.j_third_q[0]$_DFF_P_
         7.2  shift  core_clk  u_search.u_interp.wide_c_q[3][10]$_DFF_P_   u_search.u_interp.j_third_q[23]$_DFF_P_
         7.3  func   core_clk  u_search.u_interp.wide_d_q[0][3]$_DFF_P_    u_search.u_interp.vert_low_q[13][6]$_DFF_P_

The worst setup paths run through the scaler's rounding and the classifier's minimum, and the worst
hold paths between two stages of the half-pel interpolator, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure (rebuilt layout)
     - Run 004
   * - hold buffers, scan hop / SRAM input / functional (``scripts/hold_buffers.py``)
     - 2,463 / 2,593 / 937
   * - hold buffers in all
     - 5,993
   * - global route after repair, gcell edges in the adjustments' reserve (over their tracks)
     - 2 (0)
   * - detailed router violations
     - 0
   * - antenna violations after repair
     - 0
