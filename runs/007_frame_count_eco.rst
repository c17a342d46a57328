007: frame counts as a functional ECO on the release layout
===========================================================

Release 1.1 adds register 0x003, the refined macroblocks of the last output frame and the count of
frames since the last core reset. The floorplan, pins and timing models of release 1.0 are in chip
integration, so the change is made as an ECO on the routed 1.0 database. The 1.0 RTL, bench and
scripts are unchanged: ``make`` still rebuilds the 1.0 layout into ``build/rru``, and the patches in
eco/ are applied to a copy in ``build/eco/src``.

Method
------

``make eco`` runs these steps (flow/eco.mk):

1. The patched copy is synthesized with the 1.0 settings: 69,751 cells against 68,986 for 1.0. The
   difference is mostly synthesis taking other choices across the flat netlist, so it is no
   measure of the change.
2. ``scripts/eco_cones.py`` simulates the 1.0 final netlist and the patched synthesis on 4,096
   random vectors, with registers, SRAM outputs and inputs as variables named alike in both, and
   ``scan_en`` and ``test_mode`` low. It finds 51 new registers, none removed, and 35 whose next
   state differs: ``u_ring_node.answer_rdata[31:0]`` and ``answer_status[2:0]``. For each of the
   35 it finds a select s and a value a among the patched nets such that the new next state is
   ``s ? a : the 1.0 next state``, and puts one 2:1 select (``AO22``, or ``OR2`` and ``AND2`` for
   the constant status bits) in front of the register's D pin, so the 1.0 cone keeps its load. The
   cones of the new registers are copied gate by gate, stopping at every net whose function equals
   a 1.0 net's (79 nets reused). The estimate is 342 cells (291 gates and 51 flops), with no 1.0
   gate left without a load.
3. flow/eco_change.tcl reads a copy of ``build/rru/final/rru.odb`` and writes
   ``build/eco/rru/change``. It takes the fill out, applies the edits, and starts each new cell at
   the mean place of the cells that share its nets. The new loads of a 1.0 net hang on the nearest
   buffer of its tree, and behind a buffer of their own where there are two or more (3 buffers:
   the core reset, ``frame_done_valid`` and one more). Each new flop is clocked from the ungated
   leaf of ``core_clk`` with room (fewer sinks than the fullest, 50) whose nearest sink lies
   nearest, at most 23.9 um away. It is stitched beside the nearest chained flop of a chain that
   may still grow, one of its own leaf first (24 of the 51), so the core chains stay within one
   flop of each other. A scan input more than 10 um from its chained flop gets a buffer beside that
   flop (27), and scan enable comes from the nearest scan flop. The cells are legalized with every
   1.0 cell locked, and repaired with every 1.0 cell and net held and locked, so the repair can
   size, buffer and move only what was added. Hold is repaired to 20 ps. The 1.0 fill is put back
   where no new cell covers it, the gaps are filled, and the changed nets are routed again
   incrementally.
4. flow/final.tcl, the 1.0 final stage, writes the netlist, extracts parasitics and reports, and
   the GDS is streamed as for 1.0.

The whole stage takes about 45 s and the final stage 14 s at 8 threads.

Results of the ECO stage
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells in the cones, from the patched synthesis (the estimate)
     - 342 (291 gates, 51 flops), 37.8 um2
   * - cells added in all (sign-off ``cells_added``)
     - 406: the 342, 3 load buffers, 27 scan-input buffers, 34 from repair
   * - 1.0 cells moved, removed or resized
     - 0, 0, 0 (checked by the stage and by sign-off ``frozen``)
   * - hold buffers (``scripts/hold_buffers.py``)
     - 2,428 against 2,427 in 1.0: one functional added
   * - fill cells
     - 1,919 of 574,177 gave way to new cells, 197 added in the gaps
   * - nets routed again
     - 500 1.0 nets whose pins changed, and 406 new nets
   * - global routing (incremental)
     - no new congestion marker (the 27 reserve edges of 1.0 stay)
   * - detailed routing
     - 140 violations after the first pass, 0 after the sixth
   * - wire length
     - 635,113 um against 624,135 um
   * - core scan chains
     - 1,105 to 1,106 flops (1,102 to 1,103 in 1.0), ring chain 844
   * - cells, fill and taps aside
     - 85,239 against 84,833
   * - flow's final report, setup at SS / hold at FF / ``regfile``
     - +24.9 ps / +9.0 ps / +53.4 ps (1.0: +25.0 / +8.9 / +53.5)

The map shows where the added cells went (``make eco-map``): flops in blue, other cells in red, the
1.0 cells faint and the SRAMs dark. Most sit between the ring node and the decision unit in the
south. The scattered cells are the buffers of far scan inputs, each beside its chained flop.

.. image:: 007_eco_map.png

Attempts
--------

Earlier versions of the stage failed a check, each on a cause that the next one removed. All
were judged with ``signoff run signoff/rru_eco.toml --only ...`` at 8 jobs.

* The first patch took the count word into the answer through a select that synthesis folded into
  the answer registers' enable, so the copied cones replaced the 1.0 ones and 71 1.0 gates were
  left without a load. The registered select now comes one cycle early from the ring node's state
  and the address, and the script puts the 2:1 select in front of the 1.0 cone.
* The first placement reused the core reset's source net for the 49 counter resets. Under the
  stage's placement estimates the reset paths of 1.0 registers fell to -48.5 ps, since the held
  net could not be buffered. The new loads now sit behind a buffer of their own on the nearest
  branch of the reset tree.
* Sign-off then failed hold at FF by 5.0 ps on ``u_frame_count.running[0]`` to
  ``u_search.g_lane[2].u_lane.diff_q[78]`` (scan input), a new scan hop between two leaves. The
  flops were clocked from the nearest leaf and stitched beside the nearest chained flop of another
  leaf. Each new flop now takes the leaf of its chained neighbour, and the repair holds to 20 ps
  rather than 10, because the placement estimates read the hop several ps better than the
  extraction.
* Sign-off next failed slew at SS: a far scan input loaded a 1.0 driver, ``_077055_``, with a long
  wire, 368 ps against 320. Such an input now gets a buffer beside the chained flop. A new flop's
  scan enable is taken from the nearest scan flop, after a first try that took it from the chained
  flop 145 um away cost a 1.0 path 4 ps of setup.

* The layout of these fixes passed ``--only frozen,structure,slack,electrical``, and the clean
  ``make signoff SIGNOFF_ARGS=--record`` of commit 7746675 gave SIGNOFF PASS for 1.0 (28 checks,
  with the figures of run 006 exactly), but failed the ECO on one check: ``clocks`` found 14 clock
  pins over the 60 ps slew limit at TT, the worst ``u_frame_count.running[4]$_DFF_P_/CLK`` at
  151.2 ps. Taking the leaf of a far scan neighbour had hung flops on leaves 50 um and more away.
  Every other check of that ECO run passed, ``drc``, ``ir``, ``gatesim``, ``frozen`` and ``sdc``
  among them (its mutants were stopped unfinished). Each flop now takes the leaf whose nearest
  sink lies nearest, and the scan neighbour follows the leaf. On the flow's parasitics the largest
  clock slew at SS, 54.8 ps at a table clock gate, is the same as in 1.0, and no new flop is among
  the six largest.

Sign-off
--------

Two clean clones, each with an empty build folder, were signed off. ``make signoff
SIGNOFF_ARGS=--record`` of commit 7746675 rebuilt the 1.0 layout bit for bit (its DEF equals the
release layout's) and gave ``SIGNOFF PASS rru: 28 passed`` with setup +27.0 ps and hold +8.0 ps,
the figures of run 006; its own checks passed. Its ECO layout failed the clock slew item, as above.
``make eco-signoff SIGNOFF_ARGS=--record`` of commit 1d43111, after the fix, rebuilt the 1.0 layout
and the ECO (both DEFs equal to the working copy's) and took 1 h 14 min at 8 jobs::

   PASS  frozen       7 of 7 items passed, 463 s
         note: clock_tree: frozen.except allows 51 changes
   PASS  slack        42 of 42 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 2493 s
         note: the deck ran on 114 of the die's 570 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2557 s
         note: survivor 27 (all): rru_refine_seq.sv:67: u_search.g_lane[1].best_slot[12] stuck at 1
   PASS  clocks       16 of 16 items passed, 3859 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: cells_added=406 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=597
            setup_slack_ns=0.026667 hold_slack_ns=0.008027 power_mw=63.806 ir_drop_pct=0.761
   SIGNOFF PASS rru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The survivor is mutant 26 of 1.0 under another number, proved silent by ``make mutant-proof``. The
own checks (``make eco-own``) passed: the four-state reset simulation of the patched RTL (4 of 4),
the floorplan check of the routed DEF (utilization of the L 53.3%, core chains of 1,105 to 1,106
flops), the scan shift of all 17 chains of the ECO netlist, and the layout report (SLVT 6.3%,
insertion 272.5 ps at SS, skew 31.2 / 27.8 ps, ``regfile`` +53.4 ps at SS and +12.6 ps hold at FF).
``make eco-equiv`` proved the ECO netlist equal to the patched RTL.

The five worst paths, before (run 006) and after::

   setup at SS                                         1.0      1.1
     si_valid -> u_intake.slot_data[0][51]            27.0     26.7
     si_valid -> u_intake.slot_data[0][52]            27.9     27.5
     si_valid -> u_intake.slot_data[1][65]            31.1     30.7
     si_valid -> u_intake.slot_data[1][52]            31.2     30.8
     si_valid -> u_intake.slot_data[0][20]            31.3     30.9
   hold at FF (func and shift alike)
     ring_in_data[51] -> u_ring_node.stage_data[1][51]  8.0      8.0
     ring_in_data[31] -> u_ring_node.stage_data[1][31]  8.5      8.5
     ring_in_data[34] -> u_ring_node.stage_data[1][34]  9.1      9.1

The new paths (``make eco-paths``, on the flow's extraction): the worst setup slack into or out of an
added or changed register is +126.8 ps (``scan_en`` to a new flop's SE pin), and the worst of a
functional path +179.1 ps (``u_frame_count.running[0]`` to ``count_word[16]``). The worst hold is
+16.8 ps, a scan hop into ``u_ring_node.answer_rdata[1]``, and +21.3 ps out of a new flop.

Not run: ``--release`` on the ECO layout, further DRC draws, and one ``make signoff`` of 1d43111
that gives both verdicts in a single run.
