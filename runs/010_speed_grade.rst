010: release 1.3, closing at 833 ps for the 1.2 GHz grade
==========================================================

Release 1.3 signs off one layout twice: as ``rru`` at 941 ps and as ``rru_1200`` at 833 ps
(signoff/rru_1200.toml, with the locked limits of the grade). The RTL is release 1.2's, unchanged,
and so is the floorplan. Synthesis and every repair of the layout flow now work against the 1.2
GHz grade's constraints (constraints/rru_func_1200.sdc), which hold the tighter period, port
budgets and crossing bound of the two. The layouts of this record were built at 8 threads from
the synthesis of 485470e unless a row says otherwise.

Start
-----

The release 1.2 layout (clean clone of a81ccbb, the layout of 9cfa0eb), timed with its flow's
SPEF at SS against the 833 ps constraints (``scripts/layout_check.py --sdc
constraints/rru_func_1200.sdc``, which now lists failing endpoints by unit), fails 179 register
endpoints, -2.1 ns in all. The sign-off's own slack check of the same layout at 833 ps
(``signoff run signoff/rru_1200.toml --only slack``) gave -44.0 ps at SS and +8.5 ps of hold.

=========================  =========  ============  ================================================
Unit                       Endpoints  Worst (ps)    Worst path
=========================  =========  ============  ================================================
interpolator               91         -49.0         ``wide_first_q[2]`` to ``wide_d_q[2][17]``
intake                     40         -30.6         ``si_valid`` to ``slot_data[30]``
search control             17         -18.4         ``lambda_q[1]`` to ``part_x_q[14]``
classifier                 12         -45.4         ``f1_position[12]`` to ``f2_seam``
scaler                     10         -25.7         ``magnitude_x_1[2]`` to ``rounded_x_2[9]``
lanes                      8          -12.8         ``quad_q[12]`` to ``row_sad_q[10]`` (lane 0)
register file              1          -0.1          ``select_q[17]`` to ``row_q[48]`` (port 1)
=========================  =========  ============  ================================================

These bound the work rather than measure it, since that layout was sized for 941 ps.

Synthesis and placement at 833 ps
---------------------------------

Synthesized against the 833 ps constraints, the same RTL gives 61,767 cells (18,533 registers),
against 61,621 at 941 ps, and synthesis estimates the clock met with 4 ps to spare. Placed with
the release 1.2 flow, setup is met at SS with +23.0 ps and no failing endpoint, and SLVT is 4% of
the cells. Every class of the start table closed by synthesis and repair at the new period, so
no RTL path needed a change and the RTL stays release 1.2's. The two deepest classes close with
margin on the final layout (see Results).

After the clock tree the only failing endpoints were 25 paths from ``test_mode`` through the ring
reset's select to the ring node (-69.0 ps), against the 833 ps crossing bound. Test mode is held
in both sign-off modes, so no mode has this path, but the layout constraints leave it free for
the repair. It is now timed from the start of the cycle, as scan enable already was
(constraints/rru_flow.sdc).

Hold buffers
------------

The first full run (release 1.2 flow, hold repaired after the tree and again at global route)
held 3,598 hold buffers at global route, by ``scripts/hold_buffers.py``:

==============  =====================  =================================================
Class           Buffers                Where
==============  =====================  =================================================
functional      2,816                  window spare 1,128, intake slots 522, window head
                                       479, pixel spare 144, pixel head 94, ring 128
SRAM input      487                    current-macroblock buffer 454
scan hop        264
register copy   31
==============  =====================  =================================================

The functional ones sit on the input-port registers. The repair pads each register's D after the
select that the valid drives, so every register that a pin feeds takes a chain of its own, and
the valid's setup path (``si_valid`` to ``slot_data``, the worst path at 941 ps) carries it. A
traced path, ``ref_tdata[83]`` to ``u_win_in.spare[100]`` at FF, shows why a bit needs 40 ps:
the pin's data leaves at the reference register's early arrival (160 ps), the spare is clocked
through its gate and two buffers below it at 203 ps late, and uncertainty, hold time and the
10 ps margin come on top.

Three changes, all in the flow (flow/setup.tcl, cts.tcl and grt.tcl):

* The data inputs (``si_data``, ``ref_tdata``, ``ref_tuser``, ``ref_tlast``, ``pix_tdata``,
  ``pix_tuser``, ``pix_tlast``) are padded on their own nets before the repair, behind the input
  buffer and ahead of the first branch, one buffer a round while the pin misses the margin at FF
  and keeps 60 ps of setup at SS. The chain then serves the head and spare (or both slots) at once
  and stays off the valid's path. Valids, readies and the test pins are left out, since they also
  feed clock gate enables.
* Hold is repaired once, at global route, where the parasitics come within a few ps of the
  extracted ones, in place of a repair after the tree on the placement's estimates and a second
  one at global route. Setup is repaired at global route only where it fails: the release 1.2
  route stage resized 5,882 cells with setup met (run 009), and here it resized 6,887 for three
  failing ``test_mode`` paths and then took the repair back.
* The intake slots' gates are clocked from the tree level above their leaf without a buffer of
  their own, which brings the slots to the mean arrival.

A layout with the three (run b below) held 1,756 hold buffers at global route, 1,056 of them
input pads, against 3,598. The same with the repair after the tree kept as well (run a) held
2,391.

Detailed routes run shorter than the global routes estimate, so some port paths came out 10 ps
faster than the repair saw them: run b signed off with hold at +1.1 ps, and raising the margin
at global route to 16 ps (run c) cost 600 more buffers for 1 ps at the end. A hold stage after
detailed routing (flow/hold.tcl) now extracts the routes, pads each endpoint still under 6 ps at
FF in front of its pin where setup keeps the guard, and routes the touched nets again with every
other cell locked. It mended 4 endpoints with 5 buffers in run d, and sign-off hold went from
+1.1 to +8.0 ps.

Clock tree
----------

With the gates of release 1.2, the tree builder's result at 833 ps has one branch with an extra
buffer (under ``clkbuf_5_0__f_core_clk``, whose 62 um net takes 47 ps at SS). The scaler's and the
classifier's stage registers below it arrive about 45 ps after the mean at SS, and a dozen groups
behind slow gates (the intake's vector words, the classifier's caches) about 30 ps after it. The
tables' and the intake's registers spread 20 to 27 ps either side of the mean at SS, but within
20 ps at FF. Three attempts moved late nodes of the tree a level higher (about 30 ps):

==========================================================  =============  =============  ===========  ============
Attempt                                                     Skew SS (ps)   Skew FF (ps)   Insertion    Hold buffers
==========================================================  =============  =============  ===========  ============
none (run f, the release flow)                              56.2           47.6           319.5 ps     1,824
gates a level up, by the placement's estimates (run d)      70.9           58.1           334.8 ps     2,294
late branches in three passes, placement estimates (run e)  84.4           48.9           304.1 ps     2,577
late branches at global route, highest node (run g)         62.7           33.1           311.8 ps     2,405
the same, with an overshoot limit (run h, run i)            64.7, 67.8     34.6, 45.9     313.1 ps     2,440, 2,427
==========================================================  =============  =============  ===========  ============

The placement's estimates put the late groups up to twice as far out as the extracted routes do,
so moves chosen on them overshot. At global route the estimates came within 5 ps of the extracted
ones before a move, but a moved node's new wire and its parent's lighter load took the branch
20 to 25 ps further than the global routes foretold, and the SS spread of the tables and the
intake, which no move of a single node reaches, stayed. The release flow keeps the tree as built,
and the skew and insertion targets stay in signoff/pending with these figures (commit 2d081dc
holds the attempts' code, 89b8249 takes it out).

Bench change
------------

The bench is no longer locked for release 1.3, and its frame-count capture sweep is the only
part that changes (commit ca3c255, ``git diff v1.2 -- tb/``: 16 lines added and 1 changed in
tb/rru_tb.sv). The sweep sends each read of 0x003 at a ring edge whose next edge, where the node
takes the frame, falls 0.12 to 0.34 ns after a core edge, and waited for the phase to drift into
that window for up to 200 ring edges. At 833 ps against 5 ns the phase moves 2 ps a ring cycle::

   $ make sim PLUSARGS="+test=counts" PERIOD_NS=0.833 SIM_DIR=build/bench13/sim
   ERROR 38372.500 ns, core cycle 46065: capture sweep: no ring edge at the set phase
   BENCH FAIL: 1 errors

The second swept read starts at a take-edge phase of 0.373 ns and is at 0.773 ns after 200 tries.
Seeds 2 to 4 fail alike, since the test runs without stalls, and at exact ratios (1.0 and
1.25 ns, 5:1 and 4:1) the phase does not move at all. Now, when the next edge lacks the phase, the
sweep stretches the coming low phase of the bench's ring clock by s = 0.23 - ((phi + 5.0) mod P),
plus P if negative, where phi is the phase of the next edge and P the core period. The generator
reads the stretch at the falling edge, half a cycle after the sweep sets it, and clears it, so the
edge after next lands 0.23 ns after a core edge at any ratio of the clocks, and the loop's
unchanged checks of phase, spacing and busy decide at that edge. The read itself and the edges
after it are unstretched. The 200-try bound stays, and a copy that aims 0.3 ns off the middle
still fails on it. A 6:1 ratio needs a period of 0.8333 ns, which the bench's whole-ps clock
cannot set; the 5:1 and 4:1 runs stand for it, since they also hold the phase still outside the
window.

================================  =========  ====================  ================
Run (RTL)                         Core       Release 1.2 bench     Release 1.3
================================  =========  ====================  ================
``+test=counts``                  0.833 ns   FAIL                  PASS
``+test=counts +seed=2``, 3, 4    0.833 ns   FAIL                  PASS
``+test=counts``                  0.941 ns   PASS                  PASS
``+test=counts`` (5:1, 4:1)       1.0, 1.25  FAIL                  PASS
the 12 runs of the design file    0.833 ns   11 PASS, 1 FAIL       12 PASS
the 12 runs of the design file    0.941 ns   12 PASS               12 PASS
================================  =========  ====================  ================

Every swept read was then taken 0.230 ns after a core edge, and the answers switch once from the
value after the frame end to the value before it (``aaaaaaaabbbbbbbbbbbbbbbb`` at 833 ps,
``aaaaaaabbbbbbbbbbbbbbbbb`` at 941 ps as before). The other runs' output is identical with both
benches at both periods. The sign-off's bench, gatesim and mutants checks of both grades run the
new bench (Sign-off below).

Equivalence with release 1.2 and mutants
----------------------------------------

The RTL is unchanged from release 1.2 (``git diff 9cfa0eb -- rtl/`` is empty), so ``make
release-equiv`` now compares against 9cfa0eb with an empty list of changes. Every register, memory
access and output is equal, and ABC's ``cec`` answers after structural hashing in 0.3 s.
``make release-equiv-bad`` breaks the window input's expected-address enable in a copy, and the
proof fails with a counterexample at ``u_win_in.expected[23]``, as it must.

Mutants of the 1.3 RTL, with the new bench:

=========================  ============  ==============  ===========================================
Draw                       Grade         Caught          Survivors
=========================  ============  ==============  ===========================================
sign-off's                 ``rru``       29/30, 19/20    25 (lane 1 best-slot valid stuck at 1, 1.0's
                                                         mutant 26, ``make mutant-proof``), 105
                                                         (classifier, ``make classifier-proof``)
``--seed 2``               ``rru``       29/30, 20/20    11 (inverted clock at the window input's
                                                         slot 0 gate, signoff/pending)
``--seed 2``               ``rru_1200``  29/30, 20/20    11, as above
=========================  ============  ==============  ===========================================

These are the survivors of release 1.2, with the same proofs and the same pending row.

Release layout and sign-off
---------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 89b8249 at 8 threads and 8 jobs.
The layout flow took about 6 minutes and rebuilt the layout of run f exactly (setup +18.2 ps and
hold +6.8 ps at the final stage, 75,493 cells). The ``rru`` sign-off passed. The ``rru_1200``
sign-off then stopped after 766 s with "No space left on device": the machine's disk had filled
with the earlier layouts of this run and DRC draws beside it. The space was freed (none of it
belonged to the clone's layout or sign-off) and ``signoff run signoff/rru_1200.toml -j 8 --out
build/signoff/rru_1200 --record``, the command line of ``make signoff``, was run again on the
same clone, followed by ``make signoff-own``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rru`` (941 ps)
     - ``rru_1200`` (833 ps)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup slack at SS
     - +126.3 ps (``si_valid`` to the intake's slot 1 gate)
     - +25.3 ps (``u_classifier.b_dy[1]`` to ``s_rows[8]``)
   * - hold slack at FF
     - +1.1 ps (``scan_in[1]`` to ``u_classifier.s_h_m1[6]``, shift)
     - +1.1 ps (the same path)
   * - port registers from the mean arrival
     - 16.5 ps (at most 47.05)
     - 16.5 ps (at most 41.65)
   * - power, workload at TT (estimate)
     - 55.48 mW (at most 58.0)
     - 59.62 mW (at most 63.8)
   * - IR drop (estimate)
     - 1.01%
     - 1.14%
   * - cells at synthesis
     - 61,760
     - 61,760
   * - mutants, sign-off's draw
     - 29/30, 19/20
     - 29/30, 19/20
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - wall time, peak resident memory
     - 2,478 s, 25.6 GB
     - 2,451 s, 28.2 GB

The five worst setup paths at SS of each grade (``scripts/run_paths.py``)::

   rru, 941 ps                                    rru_1200, 833 ps
   126.3  si_valid -> u_intake.u_slot1_gate       25.3  u_classifier.b_dy[1] -> s_rows[8]
   127.2  si_valid -> u_intake.u_slot0_gate       27.0  u_classifier.b_dy[1] -> s_rows[9]
   133.3  u_classifier.b_dy[1] -> s_rows[8]       29.6  u_classifier.b_dy[1] -> s_rows[7]
   135.0  u_classifier.b_dy[1] -> s_rows[9]       31.6  u_classifier.group[57] -> c_min_x[9]
   136.6  pix_tvalid -> u_pix_in.u_spare_gate     32.4  u_scaler.scale_1[2] -> rounded_x_2[14]

The hold paths are the same in both grades, since hold does not depend on the period: +1.1 ps
from ``scan_in[1]`` to ``u_classifier.s_h_m1[6]`` in shift mode, +5.1 ps from ``scan_in[0]`` to
``u_intake.held[118]`` and +5.9 ps from ``ref_tdata[124]`` to ``u_win_in.spare[141]``. The hold
stage of the flow times the layout constraints, where these scan-input paths read above its
6 ps margin, so it left them, and their margin at sign-off is thin.

At 941 ps the worst path is the side-information valid to the intake slots' gate enables, which
carries no hold padding any more: its model setup arc fell from 181.9 to 50.8 ps. At 833 ps the
worst paths are the classifier's row check and the scaler's rounding, which release 1.2's layout
missed by 45.4 and 25.7 ps at 833 ps. The start table's classes now close with:

=====================  =======================  ==========================================
Unit                   1.2 layout at 833 ps     1.3 layout at 833 ps (worst endpoint)
=====================  =======================  ==========================================
interpolator           -49.0 ps, 91 endpoints   met, not among the 35 worst paths reported
intake                 -30.6 ps, 40             met, not among the 5 worst
search control         -18.4 ps, 17             met, not among the 5 worst
classifier             -45.4 ps, 12             +25.3 ps
scaler                 -25.7 ps, 10             +32.4 ps
lanes                  -12.8 ps, 8              met, not among the 5 worst
register file          -0.1 ps, 1               +31.2 ps (own layout report)
=====================  =======================  ==========================================

Power by class with the workload at TT (sign-off ``power``, estimates; the SRAMs' share is the
specification's 3 mW a macro and what their typical-only Liberty states):

==============  ==================  ==================  ==================
Class           1.2 (run 008)       1.3 at 941 ps       1.3 at 833 ps
==============  ==================  ==================  ==================
flops           6.42 mW             6.38 mW             7.11 mW
clock tree      4.63 mW             4.87 mW             5.47 mW
logic           2.30 mW             2.17 mW             2.38 mW
SRAMs           42.05 mW            42.05 mW            44.66 mW
total           55.40 mW            55.48 mW            59.62 mW
==============  ==================  ==================  ==================

The workload takes 23,536 ns at 833 ps against 26,587 ns at 941 ps, with the same cycle counts
(234 cycles a refined macroblock, 3 a passed one), and power rises by 4.1 mW.

``signoff run signoff/NAME.toml --release -j 8`` on the same layout, in the clone moved on to
abfea1c with the recorded figures committed, gave **SIGNOFF PASS rru: 29 passed** (2,414 s, 27.0
GB) and **SIGNOFF PASS rru_1200: 29 passed** (2,344 s, 25.9 GB), the lock and the record (19 of
19 figures) among them, with a DRC draw and CI beside the first.

Layout figures of the release layout (``scripts/hold_buffers.py``, ``scripts/cell_units.py``,
``make layout-report`` and ``layout-report-1200``):

* Hold buffers, routed: 1,824 (input pad 1,150, SRAM input 344, functional 164, scan hop 131,
  register copy 35), 1,789 apart from the register copies, against 2,428 allowed. The copies by
  path: ``u_classifier.r_position`` to ``d_position`` 8, ``r_column`` to ``mode_cache_tag`` 5,
  ``out_scale`` to ``u_scaler.scale_1`` 3, ``group`` to ``c_source`` 3, ``u_decision.entry`` to
  ``decision`` 3, ``u_ring_node.acc_wdata`` to the layout bank's tile 0 rectangle 2,
  ``u_intake.bind_qp`` to ``u_tables.context_qp`` 2, ``f2_position`` to ``f3_position`` 2, and 7
  single ones.
* Cells: 69,687 routed with fill and taps aside (at most 82,000), 75,493 with the taps.
* SLVT: 4.2% of cells, by unit from 0.3% (window input) to 10.2% (scaler): classifier 6.0%,
  interpolator 5.2%, intake 6.3%, lanes 6.0 to 6.5%, register file 1.1%, tables 2.8%.
* core_clk: insertion 319.5 ps at SS and 205.7 ps at FF, skew 56.2 ps at SS and 47.6 ps at FF
  (targets about 300 ps and 40 ps, open in signoff/pending, see Clock tree).

Views
-----

``make views-compare`` on the release layout (views in a folder of their own, release 1.0's LEF
from a rebuilt 08d572b and release 1.2's model arcs from run 008's layout): 324 of 324 view checks
passed in both grades, the largest difference between a model's arc and the routed block 0.49 ps
at SS and 0.33 ps at FF, and the LEF equals release 1.0's apart from its first line. Against
release 1.2, 123 of 144 arcs moved by more than 5 ps at SS and 117 at FF, most of them input arcs
that lost their hold padding (``si_valid`` setup, falling, 181.9 to 50.8 ps). The integration
guide, section Release 1.3, gives the largest moves and which model belongs to which chip.

DRC draws
---------

The window count of run 009 is now ``scripts/drc_cover.py`` (``make drc-cover``). ``make
drc-cover-bad`` feeds it five damaged copies of a draw (no draw, ten window files removed, a window
cut short, the report without its window count, a report drawn on another DEF), and each fails
with its message. On the release 1.2 draws it gave run 009's figures exactly (346 of 462). It also
shows that 7 of those draws held two windows in one grid cell, so that figure may be up to 7 low.

On the release 1.3 layout, ``make drc-seeds`` ran beside the sign-offs. Seeds 11 and 21 passed
first. Seeds 12, 13, 22 and 24 stopped when the disk filled, and 12, 13 and 22 were drawn again,
then 14 (``signoff run signoff/rru.toml --only drc --seed N``, no violation in any). The rest of
run 009's seeds, 15 to 20 and 23 to 35, did not fit in the time left (seed 15 was stopped part-way
to give the release sign-off the cores).

=========================  =======  ===============  =====================
Draw                       New      Of the L so far  Violations
=========================  =======  ===============  =====================
sign-off (both grades)     114      114              0
seed 11                    67       181              0
seed 12                    30       211              0
seed 13                    25       236              0
seed 14                    16       252              0
seed 21                    9        261              0
seed 22                    8        269              0
=========================  =======  ===============  =====================

Of the 193 windows of the L not drawn, 85 lie at least half over an SRAM, 47 on the die's edge (7
of them both) and 68 elsewhere. Two windows of seeds 13 and 14 fell in a grid cell that another
window of the same draw had taken, so up to 2 more may have been drawn. ``make drc-cover-bad``
on damaged copies of seed 11 failed the script in all five cases, as it must.

Not done, or open
-----------------

* The clock tree's skew (56.2 ps at SS, 47.6 ps at FF) and insertion (319.5 ps at SS) miss their
  targets of 40 ps and about 300 ps. Three attempts are above. The rows stand in signoff/pending.
* Hold is met by 1.1 ps at FF, from ``scan_in[1]`` in shift mode. The routed hold stage does not
  time the shift mode's own references, where this path reads lower than in the layout
  constraints. Padding the scan inputs on their own nets, as the data inputs are, was not tried.
* ``make signoff`` did not run in one go: its ``rru_1200`` half was run again by hand after the
  disk filled.
* DRC covered 269 of the 462 windows of the L, from six of run 009's 25 seeds.
* The RTL did not change, so the plan's RTL fixes by path, and the proof of changed units at their
  outputs, were not needed. ``make release-equiv`` compares every register.
* The 6:1 clock ratio exactly cannot be set in the bench's whole-ps clock. The 5:1 and 4:1 runs
  stand for it.
