006: scan chains by clock leaf, and the whole sign-off of the release layout
============================================================================

Run 005 left most hold buffers on scan hops between flops of different clock leaves, since the
core chains were stitched by location before the tree existed. The clock tree stage now traces the
16 core chains, takes them apart and stitches them again by leaf (flow/cts.tcl, flow/scan.py). The
leaves are sorted into 32 strips of equal flop count, each chain walks two strips up and down, and
each leaf's flops are walked nearest first. Hold repair follows the reorder in the same stage.

The baseline is the same commit's flow with the clock tree stage of commit 1f003f7, which keeps the
chains as stitched after global placement. Both were laid out from the same netlist at fixed thread
counts. Hold buffers were counted on each final DEF by ``scripts/hold_buffers.py``, which follows
each buffer named ``holdN`` through buffers and inverters to its loads. A buffer whose loads are
all scan inputs is a scan hop, one that reaches an SRAM pin an SRAM input, and the rest are
functional.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the reorder
     - After the reorder
   * - hops between clock leaves in the core chains
     - 9,567
     - 648
   * - hold buffers, scan hop
     - 2,234
     - 164
   * - hold buffers, SRAM input
     - 1,013
     - 1,042
   * - hold buffers, functional
     - 984
     - 1,221
   * - hold buffers in all
     - 4,231
     - 2,427
   * - cells after the routing stage (flow)
     - 86,184
     - 84,833
   * - setup WNS at SS / hold WNS at FF (flow, final stage)
     - +28.3 ps / +9.9 ps
     - +25.0 ps / +8.9 ps

The functional count rose by 237 and the SRAM inputs' by 29. The rise comes from the global-route
stage, not from the reorder in the clock tree stage. Counted on each stage's DEF (one-off scripts
that follow each ``holdN`` buffer to its loads, not committed):

.. list-table::
   :header-rows: 1

   * - Functional hold buffers added
     - Before the reorder
     - After the reorder
   * - clock tree stage
     - 659
     - 536
   * - global-route stage
     - 325
     - 685
   * - of those, ending on ``u_win_in`` and ``u_pix_in`` registers
     - 158
     - 365
   * - of those, ending on gates whose names synthesis did not keep
     - 58
     - 186

So most of the new buffers sit on the paths from ``ref_tdata`` and ``pix_tdata`` into the window
and pixel input registers. The global-route stage
repairs hold, then setup, then hold again, and the second hold repair met 171 failing endpoints
after the reorder against 74 before it. Its setup repair resized 9,112 cells after the reorder and
5,973 before it. Why that sizing left more input paths short of hold at FF was not traced further.
No hold buffer was removed between the stages.

The 651 core leaves allow at least 635 hops
among 16 chains, so 648 is close to what the tree allows.

Release layout
--------------

The layout was built and judged from a clean clone of commit 08d572b with an empty build folder:
``make signoff SIGNOFF_ARGS=--record`` took 1 h 23 min, with at most 13.6 GB in one process. The
router left 27 gcell edges in the adjustments' reserve and none over its tracks, and detailed
routing ended with 0 violations. The command gave::

   PASS  slack        42 of 42 items passed, 1739 s
   PASS  drc          3 of 3 items passed, 3114 s
         note: the deck ran on 114 of the die's 570 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3216 s
         note: survivor 26 (all): rtl/rru_refine_seq.sv:67: u_search.g_lane[1].best_slot[12] stuck at 1
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=52908 ... cell_area_um2=13227 ... power_mw=63.709 period_ns=0.941
            setup_slack_ns=0.02703 hold_slack_ns=0.008004
   SIGNOFF PASS rru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no locked copy to compare beside the clone. It passed in the release run.

The five worst paths (``python3 scripts/run_paths.py build/signoff/rru``)::

   setup at SS, the 5 worst of 35 reported paths
    slack ps  mode   group     startpoint   endpoint
        27.0  func   core_clk  si_valid     u_intake.slot_data[0][51]$_DFFE_PP_
        27.9  func   core_clk  si_valid     u_intake.slot_data[0][52]$_DFFE_PP_
        31.1  func   core_clk  si_valid     u_intake.slot_data[1][65]$_DFFE_PP_
        31.2  func   core_clk  si_valid     u_intake.slot_data[1][52]$_DFFE_PP_
        31.3  func   core_clk  si_valid     u_intake.slot_data[0][20]$_DFFE_PP_

   hold at FF, the 5 worst of 25 reported paths
    slack ps  mode   group     startpoint         endpoint
         8.0  func   ring_clk  ring_in_data[51]   u_ring_node.stage_data[1][51]$_DFF_P_
         8.0  shift  ring_clk  ring_in_data[51]   u_ring_node.stage_data[1][51]$_DFF_P_
         8.5  func   ring_clk  ring_in_data[31]   u_ring_node.stage_data[1][31]$_DFF_P_
         8.5  shift  ring_clk  ring_in_data[31]   u_ring_node.stage_data[1][31]$_DFF_P_
         9.1  func   ring_clk  ring_in_data[34]   u_ring_node.stage_data[1][34]$_DFF_P_

The worst setup paths start at the ``si_valid`` input, whose 420 ps budget leaves its fan-out to
the intake's slot registers the least time. The worst hold paths are ring inputs into the ring
node's first stage. The shift mode meets hold at FF with the same worst slack as the functional
mode.

The project's own checks (``make signoff-own``) all passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - setup slack, worst mode and corner (func, SS)
     - +22.9 ps
     - +27.0 ps
   * - hold slack, worst mode and corner (FF)
     - +7.2 ps
     - +8.0 ps
   * - ``regfile`` setup at SS / hold at FF
     - +32.8 ps / +9.7 ps
     - +53.5 ps / +12.6 ps
   * - SLVT share of cells
     - 5.1%
     - 6.3%
   * - core_clk insertion at SS, latest register
     - 280.7 ps
     - 272.3 ps
   * - core_clk skew at SS / FF
     - 34.2 ps / 24.0 ps
     - 31.1 ps / 27.9 ps
   * - port registers from the mean clock arrival (sign-off clocks, SS)
     - 12.2 ps
     - 9.9 ps
   * - static IR drop, VDD (estimate)
     - 0.75%
     - 0.76%
   * - power, workload at the typical corner (estimate)
     - 63.8 mW
     - 63.7 mW
   * - utilization of the L, routed
     - 51.7% (placed)
     - 53.2%
   * - cell area
     - 13,477 um2
     - 13,227 um2

The floorplan check passed on the placed and on the routed DEF, with the reference stream on both
inner edges and the 16 core chains at 1,102 to 1,103 flops. It was seen to fail on a copy of the
routed DEF in which one flop's successor was wired to the flop's own scan input: the chain broke,
227 flops fell out of every chain, and the check reported core chains of 875 to 1,103 flops. The
four-state reset simulation passed its three checks, and the scan shift passed through all 17
chains of the routed netlist (1,103 or 1,104 cycles a core chain, 845 for the ring chain).

Release run
-----------

``signoff run signoff/rru.toml --release -j 8 --out build/signoff/release`` on the same layout, in
the same clone with the figures that the first run had recorded, took 66 minutes and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 2957 s
   PASS  mutants      2 of 2 items passed, 3070 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run. Nothing is open, so the project has no signoff/pending list.

DRC draws
---------

The DRC check runs the deck on 114 of the die's 570 windows. Seven further draws ran on the same
layout with ``signoff run signoff/rru.toml --only drc --seed N -j 4``, each with its own output
folder:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Violations
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - default (whole and release runs)
     - PASS
     - 0
     - 126,326 in 15 rules
     - 52 min in the whole run
   * - ``--seed 1``
     - PASS
     - 0
     - 129,039 in 16 rules
     - 39 min
   * - ``--seed 2``
     - PASS
     - 0
     - 133,029 in 17 rules
     - 31 min
   * - ``--seed 3``
     - PASS
     - 0
     - 133,863 in 19 rules
     - 36 min
   * - ``--seed 4``
     - PASS
     - 0
     - 132,746 in 18 rules
     - 34 min
   * - ``--seed 5``
     - PASS
     - 0
     - 134,431 in 15 rules
     - 30 min
   * - ``--seed 6``
     - PASS
     - 0
     - 132,191 in 18 rules
     - 29 min
   * - ``--seed 7``
     - PASS
     - 0
     - 133,159 in 16 rules
     - 30 min

Draws 3 to 7 ran two at a time on four threads each. Each window of a draw was placed on the
die's grid of 30 by 19 windows by the centre of the layers that its clip bounds (a one-off script
with KLayout's Python module, not committed). The eight draws covered at least 302 distinct windows
of the 570. About 108 windows lie in the notch and hold nothing, so some 160 windows of the L were
not checked. The draws favour some windows, since a window was drawn up to six times, and the
five further draws added 76 windows to the first three draws' 226. A draw whose windows met at
one grid place counted once there, so the figure is a lower bound. An earlier count by window
content gave 227 for the first three draws.

Not judged here: the remaining DRC windows (above). The IR drop
was computed with the supplies fed over every M9 pin shape, not over real bumps. The cause of the
global-route stage's extra functional hold buffers was traced only to the paths they sit on.
