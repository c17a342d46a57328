003: first whole sign-off run
=============================

The first routed layout (the flow's stages through ``final``, built from the RTL of commit
2d6fe7e, which the frozen RTL equals) went through the whole sign-off run,
``signoff run signoff/rru.toml`` with ``-j 8``. It took 35 minutes.

Every check passed except two::

   FAIL  drc          3 of 4 items passed, 1597 s
         fail rule/M6.W.2: 81 of 'Max. vertical width of M6 : 640nm' at (137.98, 59.32) in rru ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rru: run once with --record, and commit it
   figures: ... power_mw=63.769 period_ns=0.941 setup_slack_ns=0.052834 hold_slack_ns=0.007843

Cause. The SRAM grid's M8 straps were 0.8 um wide. The stacked vias from the M5 straps up to M8
take the strap's width into their M6 pads, and the kit allows M6 no wider than 0.64 um. The
markers lie over the SRAMs, where the macro grid runs.

Fix. The M8 straps of the SRAM grid are 0.544 um (commit cc31592), and the next run records its
figures with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
   * - setup slack, worst mode and corner
     - +52.8 ps
   * - hold slack, worst mode and corner
     - +7.8 ps
   * - power (workload, typical corner)
     - 63.8 mW (estimate: SRAMs typical-only)
   * - M6.W.2 markers
     - 81
   * - mutants, coverage, gate simulation, equivalence, crossings, LVS, IR drop
     - pass

Not checked by this run: the project's own scripts, which ran on the next layout.

Paths and buffers
-----------------

The run's folder was not kept, so the layout was built again from a clean clone of commit bc14a58
(the flow and RTL that run 003 read) with ``make layout-final`` at the same 8 threads, and judged by
``signoff run signoff/rru.toml --only slack,electrical,drc -j 4``. The rebuilt layout gave the same
figures (setup_slack_ns=0.052834, hold_slack_ns=0.007843, the same 81 M6.W.2 markers, 86,306 cells
after the routing stage), so the paths below are run 003's. The five worst paths
(``python3 scripts/run_paths.py``)::

   setup at SS, the 5 worst of 35 reported paths
    slack ps  mode   group     startpoint                                     endpoint
        52.8  func   core_clk  u_search.u_interp.narrow_across_q[3]$_DFF_P_   u_search.u_interp.narrow_d_q[3][10]$_DFF_P_
        54.7  func   core_clk  u_search.u_interp.narrow_across_q[3]$_DFF_P_   u_search.u_interp.narrow_d_q[3][9]$_DFF_P_
        60.6  func   core_clk  u_search.g_lane[1].u_lane.quad_q[3]$_DFF_P_    u_search.g_lane[1].u_lane.row_sad_q[10]$_DFF_P_
        64.9  func   core_clk  u_classifier.f4_owner[0]$_DFFE_PP_             u_classifier.r_rows_ok_early$_DFFE_PP_
        65.5  func   core_clk  u_search.u_interp.vert_low_q[11][6]$_DFF_P_    u_search.u_interp.wide_d_q[2][17]$_DFF_P_

   hold at FF, the 5 worst of 25 reported paths
    slack ps  mode   group     startpoint                                          endpoint
         7.8  func   core_clk  u_tables.gen_bank[1].gen_tile[1].scale[4]$_DFF_P_   u_pix_in.spare[22]$_DFFE_PP_
         7.8  shift  core_clk  u_tables.gen_bank[1].gen_tile[1].scale[4]$_DFF_P_   u_pix_in.spare[22]$_DFFE_PP_
         7.9  func   core_clk  u_tables.gen_bank[0].gen_tile[5].scale[6]$_DFF_P_   u_tables.gen_bank[0].gen_tile[4].scale[6]$_DFF_P_
         7.9  shift  core_clk  u_tables.gen_bank[0].gen_tile[5].scale[6]$_DFF_P_   u_tables.gen_bank[0].gen_tile[4].scale[6]$_DFF_P_
         9.0  func   core_clk  u_tables.gen_bank[0].gen_tile[5].scale[3]$_DFF_P_   u_tables.gen_bank[0].gen_tile[0].scale[5]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Figure (rebuilt layout)
     - Run 003
   * - hold buffers, scan hop / SRAM input / functional (``scripts/hold_buffers.py``)
     - 1,654 / 1,748 / 1,072
   * - hold buffers in all
     - 4,474
   * - global route after repair, gcell edges in the adjustments' reserve (over their tracks)
     - 2 (0)
   * - detailed router violations
     - 0
   * - antenna violations after repair
     - 0
