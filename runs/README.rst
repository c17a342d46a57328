Runs
====

Each row is a run that decided something. The record beside it gives the reports' lines, the
cause and the fix. Slack is setup slack at the SS corner unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 001 first synthesis, ``LANES`` 3 and 4
     - 83e09f6
     - synthesis
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,855 / 72,278
     - 18,646 / 19,219
     - 001_first_synthesis.rst
   * - 002 first placement with scan and repair
     - 8322a00
     - detailed placement
     - +16.7
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 82,025
     - n/a
     - 002_first_placement.rst
   * - 003 first whole sign-off
     - bc14a58 (RTL of 2d6fe7e)
     - GDS, sign-off FAIL (drc, record)
     - +52.8
     - 0
     - +7.8
     - 0
     - 81 (M6.W.2)
     - 86,306
     - 13,375
     - 003_first_signoff.rst
   * - 004 whole sign-off of the frozen design
     - b217a7d
     - GDS, SIGNOFF PASS
     - +22.9
     - 0
     - +7.2
     - 0
     - 0
     - 82,198
     - 13,477
     - 004_signoff_frozen.rst
   * - 005 reference stream on both inner edges, attempt B
     - 54a4304
     - GDS, sign-off slack and electrical
     - +27.0
     - 0
     - +8.0
     - 0
     - 0 (router)
     - 84,833 (flow)
     - n/a
     - 005_reference_split.rst
   * - 006 scan chains by clock leaf, whole sign-off of the release layout
     - 08d572b
     - GDS, SIGNOFF PASS
     - +27.0
     - 0
     - +8.0
     - 0
     - 0
     - 84,833 (flow)
     - 13,227
     - 006_release_signoff.rst
   * - 007 frame counts by ECO on the release layout, clock slew of a far leaf
     - 7746675
     - ECO GDS, SIGNOFF FAIL (clocks); 1.0 SIGNOFF PASS
     - +27.0 (1.0)
     - 0
     - +8.0 (1.0)
     - 0
     - 0
     - 84,833 (1.0)
     - 13,227 (1.0)
     - 007_frame_count_eco.rst
   * - 007 frame counts by ECO, after the leaf fix
     - 1d43111
     - ECO GDS, SIGNOFF PASS
     - +26.7
     - 0
     - +8.0
     - 0
     - 0
     - 85,239 (flow)
     - 13,279
     - 007_frame_count_eco.rst
   * - 008 release 1.2, gated RTL, port gates two levels up
     - c399678
     - GDS, SIGNOFF FAIL (mutants 80%, rtl, clocks: port registers 62 ps from the mean)
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - 008_clock_gating.rst
   * - 008 packed arrays, port gates one level up
     - dad15f7
     - GDS, SIGNOFF PASS; own check failed (core_clk skew 46.6 ps at SS)
     - +55.9
     - 0
     - +9.5
     - 0
     - 0
     - 70,587 (placed, sign-off)
     - 12,539
     - 008_clock_gating.rst
   * - 008 release 1.2, port gates one level up through a buffer
     - 9cfa0eb
     - GDS, SIGNOFF PASS, own checks passed
     - +32.8
     - 0
     - +8.5
     - 0
     - 0
     - 76,614 (flow)
     - 12,553
     - 008_clock_gating.rst
   * - 009 mutant survivors, DRC draws on the release layout
     - 566b512 (case), 3210396 (proof); layout of 9cfa0eb
     - bench, gatesim, mutants PASS; DRC draws
     - n/a (layout of 008)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 009_survivors_drc.rst
   * - 010 release 1.2 layout timed at 833 ps
     - a81ccbb (layout of 9cfa0eb)
     - sign-off slack only
     - -44.0 (sign-off), -49.0 (flow SPEF)
     - -2.1
     - +8.5
     - n/a
     - n/a
     - n/a
     - n/a
     - 010_speed_grade.rst
   * - 010 run b: synthesis at 833 ps, one hold repair at global route, input pads
     - 15b4380
     - GDS, slack PASS at both periods
     - +16.3
     - 0
     - +1.1
     - 0
     - 0
     - 75,435 (flow)
     - n/a
     - 010_speed_grade.rst
   * - 010 run d: hold stage after detailed routing, gates a level up
     - 2d081dc (attempt)
     - GDS, slack PASS at both periods; own skew check failed (70.9 ps)
     - +18.5
     - 0
     - +8.0
     - 0
     - 0
     - 75,990 (flow)
     - n/a
     - 010_speed_grade.rst
   * - 010 release 1.3, two grades on one layout
     - 89b8249
     - GDS, SIGNOFF PASS ``rru`` and ``rru_1200``, own checks passed with skew and insertion open
     - +25.3 (833 ps), +126.3 (941 ps)
     - 0
     - +1.1
     - 0
     - 0
     - 75,493 (flow)
     - 12,470
     - 010_speed_grade.rst
   * - 011 first layout with spares (65 groups, 1 um samples), 833 ps
     - working tree before 837a1b7
     - GDS, SIGNOFF PASS ``rru_1200``; ``make spare-check`` FAIL (21 cells beyond 25 um)
     - +23.0 (833 ps)
     - 0
     - +8.6
     - 0
     - 0
     - 76,655 (flow)
     - n/a
     - 011_spare_cells.rst
   * - 011 release 1.4, spares in the base layers
     - 692edbb
     - GDS, SIGNOFF PASS ``rru`` and ``rru_1200``, own checks passed with skew at SS open
     - +20.1 (833 ps), +128.1 (941 ps)
     - 0
     - +6.9
     - 0
     - 0
     - 77,276 (flow)
     - 12,646
     - 011_spare_cells.rst
   * - 011 metal-only trial (scratch register, gated copy) on the release layout
     - a7f1c69
     - GDS, SIGNOFF PASS ``rru_eco_metal`` and ``rru_eco_metal_1200``; 128 spares, 226 nets rerouted
     - +20.1 (833 ps), +128.1 (941 ps)
     - 0
     - +6.9
     - 0
     - 0
     - 77,276 (flow)
     - 12,646
     - 011_spare_cells.rst
   * - 012 ring reset sweep in the bench's ``ring_reset`` run, and its broken copy
     - 3cce93e
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 012_ring_reset_sweep.rst
   * - 013 release 1.5, first layout of the repaired intake with release 1.4's flow
     - abc18ce
     - GDS; skew 61.9 ps at SS and 41.7 ps at FF, slot 0 registers 49.4 ps ahead of the mean
     - +20.5 (833 ps)
     - 0
     - +8.0
     - 0
     - n/a
     - 72,462 (layout report)
     - n/a
     - 013_intake_release.rst
   * - 013 port gates clocked by arrival, aim 10 ps
     - abc18ce with the trial flow
     - GDS; skew 40.8 ps at SS, window registers 19 ps ahead of the mean
     - +20.2 (833 ps)
     - 0
     - +7.5
     - 0
     - n/a
     - n/a
     - n/a
     - 013_intake_release.rst
   * - 013 release 1.5, port gates aimed 5 ps ahead, ``late/s0``
     - 78b9c95
     - GDS, SIGNOFF PASS ``rru`` and ``rru_1200``, own checks passed
     - +18.2 (833 ps), +111.0 (941 ps)
     - 0
     - +8.4
     - 0
     - 0
     - 71,965 (routed, fill and taps aside)
     - 12,698
     - 013_intake_release.rst
