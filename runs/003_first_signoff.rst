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

The global router left no gcell over its tracks (table in runs/README.rst). The run's folder was
not kept, so its five worst setup and hold paths, its detailed router's violation count and its
hold buffer count were not recorded. Run 006 gives them for the release layout.
