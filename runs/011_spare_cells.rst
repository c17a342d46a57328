011: release 1.4, spare cells in the base layers
================================================

Release 1.4 puts spare cell groups into the layout's base layers, commits a manifest of those
layers, and adds the metal-only ECO stage that reconnects spares to make a change. The RTL, the
outline, the pins and the constraints are release 1.3's. The hold stage after detailed routing now
times every sign-off mode. Every layout of this record was built from the synthesis of 692edbb
(61,760 cells), at 8 threads unless a row says otherwise.

Spare groups
------------

The spares stage (flow/spares.tcl, flow/spares.py) runs after the scan swap and before global
placement. The specification derives the groups from the capacity case (section Spare cells).
The first layout used a grid of 24 um reach on 1 um samples (65 groups, 1,242 cells), and
``make spare-check`` failed it: 21 logic cells lay 25.0 to 25.4 um from every group, 19 of them in
the diagonal gap between two groups east of the window buffer and one a clock buffer in the top
row between two SRAM halos. A cell's centre could lie 0.5 um from every sample, and groups whose
site lay on a halo's edge sat up to 1.6 um off it. The sites now come from 0.5 um samples and
keep 2 um from halos and the core's edge, which gave 69 groups and a worst reach of 24.1 um.

=========  ======  =====  =====  ============================================================
Kind       Groups  Cells  Flops  Where
=========  ======  =====  =====  ============================================================
core       58      1,044  116    28 on the diamond grid, 30 where the grid left points out of
                                 reach
answer     6       162    24     two rows of three above the ring pins, over the answer register
decision   2       54     8      east of the decision unit's row memories
ring       3       54     6      the lowest rows along the ring pins, on ``ring_clk``
all        69      1,314  154
=========  ======  =====  =====  ============================================================

.. image:: 011_spare_groups.png
   :width: 600

The spare groups on the release layout (``scripts/spare_groups_map.py``): core groups green,
answer groups red, decision groups orange, ring groups blue, each with its 25 um reach drawn
round it, over the cells (grey) and the SRAMs (dark).

From ``make spare-check`` on the release layout::

   spare-check: 2158 spare inputs on tie nets, 0 faults
   spare-check: 18683 of 18683 scan flops in 17 chains, core chains 1114 to 1115 flops
   spare-check: reach over 70149 logic cells to 69 group centres: worst 24.1 um, mean 13.4 um,
                50/90/99th 13.6/21.0/23.5 um
   spare-check: passed, 69 groups and 1314 cells in place, every input tied and output unloaded,
                spare flops 148 on core_clk, 6 on ring_clk, worst reach 24.1 um

The spare flops' clock paths pass 7 to 9 tree buffers on ``core_clk`` and 4 on ``ring_clk``, with no
gate. The spares draw 0.20 mW at 941 ps (sign-off ``power``, estimate), nearly all of it in the
154 flops' clock pins. The combinational spares draw 0.9 uW of leakage.

``make spare-check-bad`` writes four damaged copies of the DEF, and the check fails on each with
its own message: a group removed ("group spare_core_10 is missing from the layout"), a NAND2
input left open, a NOR2 input moved to ``scan_en``, and a spare flop taken off its chain ("spare
flop spare_core_10_flop0 is in no chain").

Sign-off reads the spares without complaint. ``structure`` lists no constant output beyond the
14 reserved port bits, since the combinational spares' outputs are unconnected, and ``equiv``,
``rtl``, ``crossings``, ``clocks`` and ``electrical`` pass as in release 1.3. No ``[[allow]]`` entry
was needed.

Base manifest
-------------

``make base-manifest`` wrote signoff/rru_base.manifest.gz (670,188 components, fill and taps
included, body hash a3033f07...). Two builds of the layout, at 6 threads in one folder and at 8 in
another, and the clean clone's build of run 011 all match it, so the layout is rebuilt exactly.
``make base-check-bad`` fails as it must on a copy with one logic cell moved by one site
("1 difference: 0 missing, 0 added, 1 moved") and on a manifest with one body line edited ("was
edited"). ``make signoff`` runs both.

Hold
----

Release 1.3 signed off with 1.1 ps of hold at FF, from ``scan_in[1]`` to its first flop in shift
mode, because the hold stage after detailed routing timed the layout constraints alone, in which
scan enable is free and the clock's mean arrival (the port budgets' reference) differs from the
shift mode's. The ``regfile`` group had 3.9 ps at FF, on a row's scan input. Two changes:

* Each sign-off mode (the functional and shift modes of both grades) is timed at FF in a run of its
  own on the extracted routes (flow/hold_paths.tcl), and the hold stage pads each endpoint by its
  least slack over those lists and the layout constraints. The margin rose from 6 to 9 ps, since
  sign-off's extraction read the scan-input path 2.4 ps below the flow's in release 1.3.
* ``scan_in*`` joined the data inputs that are padded on their own nets at global route.

On the release layout the four modes listed the same 11 endpoints under 9 ps as the layout
constraints, all inside the block, since the scan inputs had been padded at global route. The
stage added 11 buffers.

=====================================  ==================  ==================
Hold at FF (sign-off ``slack``)        1.3 (run 010)       1.4 (run 011)
=====================================  ==================  ==================
``rru``, func / shift                  +1.1 / +1.1 ps      +6.9 / +6.9 ps
``rru_1200``, func / shift             +1.1 / +1.1 ps      +6.9 / +6.9 ps
``regfile`` group (own report)         +3.9 ps             +10.6 ps
=====================================  ==================  ==================

The worst hold path of release 1.4 is ``u_intake.vec_word[97]`` to ``u_classifier.c_mode[7]``,
+6.9 ps in both modes, which the flow's own extraction read at 9 ps or more.

Release layout against release 1.3
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 692edbb at 8 threads and 8 jobs,
in one go. The layout flow took 261 s and matched the committed manifest. Both sign-offs and the
own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 ``rru`` (run 010)
     - 1.4 ``rru``
     - 1.3 ``rru_1200`` (run 010)
     - 1.4 ``rru_1200``
   * - verdict
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 28 checks
   * - setup slack at SS
     - +126.3 ps
     - +128.1 ps
     - +25.3 ps
     - +20.1 ps
   * - hold slack at FF
     - +1.1 ps
     - +6.9 ps
     - +1.1 ps
     - +6.9 ps
   * - port registers from the mean arrival
     - 16.5 ps (of 47.05)
     - 32.1 ps (of 47.05)
     - 16.5 ps (of 41.65)
     - 32.1 ps (of 41.65)
   * - power, workload at TT (estimate)
     - 55.48 mW
     - 55.58 mW
     - 59.62 mW
     - 59.74 mW
   * - IR drop, VDD (estimate)
     - 1.01%
     - 0.76%
     - 1.14%
     - 0.86%
   * - routed cells, fill and taps aside
     - 69,687
     - 71,470
     - 69,687
     - 71,470
   * - mutants, sign-off's draw
     - 29/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - sign-off time, peak resident memory
     - 2,478 s, 25.6 GB
     - 2,334 s, 27.1 GB
     - 2,451 s, 28.2 GB
     - 2,340 s, 27.1 GB

Synthesis is unchanged (61,760 cells). Coverage stays at 99.4% of lines and 98.8% of branches.
The own checks took about 9 minutes, and the whole ``make signoff`` 5,627 s.

The five worst setup paths at SS of each grade (``scripts/run_paths.py``)::

   rru, 941 ps                                           rru_1200, 833 ps
   128.1  u_classifier.f3_dy[2] -> f4_py[8]              20.1  u_classifier.f3_dy[2] -> f4_py[8]
   131.3  u_classifier.f3_dx[2] -> f4_px[9]              23.3  u_classifier.f3_dx[2] -> f4_px[9]
   131.4  u_classifier.f3_dy[2] -> f4_py[9]              23.4  u_classifier.f3_dy[2] -> f4_py[9]
   132.7  u_scaler.scale_1[1] -> rounded_y_2[7]          24.7  u_scaler.scale_1[1] -> rounded_y_2[7]
   132.7  u_scaler.scale_1[2] -> rounded_x_2[11]         24.7  u_scaler.scale_1[2] -> rounded_x_2[11]

The classifier's fourth stage now binds at both periods, 5.2 ps below release 1.3's worst at
833 ps, since the groups in the classifier's area move its cells a little. The side-information
valid to the intake's slot gates, release 1.3's worst at 941 ps, has more slack here. The port
registers sit up to 32.1 ps from the mean arrival (the intake slot registers, 224.9 ps against a
mean of 257.0 ps at SS), within the 5% of either period.

Hold buffers on the routed layout by class (``scripts/hold_buffers.py``):

==============  =============  =============
Class           1.3 (run 010)  1.4 (run 011)
==============  =============  =============
input pad       1,150          1,269
SRAM input      344            237
functional      164            157
scan hop        131            141
register copy   35             36
total           1,824          1,840
==============  =============  =============

The window input's registers take 73 more input pads (556) and the scan chains' first flops,
whose inputs are now padded too, most of the rest. The SRAM inputs take 107 fewer, 32 of them at
the current-macroblock buffer and 25 at the source vector ring. 1,804 hold buffers remain
apart from the register copies, against 2,428 allowed.

SLVT by unit (``scripts/cell_units.py``) is 4.2% overall, as in release 1.3, and from 0.3% (window
input) to 9.4% (pixel input) among the units of more than 100 cells. The core reset synchronizer
has 2 of its 12 cells in SLVT. The spares are LVT.

Power by class with the workload at TT (sign-off ``power``, estimates; the SRAMs' share is the
seven macros at 3 mW each and their pins' nets):

==============  ==============  ==============  ==============  ==============
Class           1.3 at 941 ps   1.4 at 941 ps   1.3 at 833 ps   1.4 at 833 ps
==============  ==============  ==============  ==============  ==============
flops           6.38 mW         6.55 mW         7.11 mW         7.31 mW
clock tree      4.87 mW         4.78 mW         5.47 mW         5.36 mW
logic           2.17 mW         2.20 mW         2.38 mW         2.41 mW
SRAMs           42.05 mW        42.05 mW        44.66 mW        44.66 mW
total           55.48 mW        55.58 mW        59.62 mW        59.74 mW
==============  ==============  ==============  ==============  ==============

The clock tree's skew and insertion at SS and FF (``scripts/layout_check.py``, extracted routes):

=====================  ==============  ==============  ===========
Figure                 1.3 (run 010)   1.4 (run 011)   Target
=====================  ==============  ==============  ===========
skew at SS             56.2 ps         43.8 ps         40 ps
skew at FF             47.6 ps         31.5 ps         40 ps
insertion at SS        319.5 ps        275.0 ps        about 300
=====================  ==============  ==============  ===========

The earliest registers at SS are the intake slots (231.2 ps), whose gates are clocked a level
higher for the side-information inputs' hold, and the latest are entries of the macroblock queue
(275.0 ps). No attempt on the tree was made in release 1.4, so skew at SS stays in signoff/pending.

Views
-----

``make views`` on the release layout wrote the GDS, LEF, netlist, SPEF and the SS and FF models
and SDC of both grades, and its checks passed 324 of 324, with the largest arc difference between
model and routed block 0.53 ps at SS and 0.31 ps at FF. ``make views-compare`` against release
1.3's views (built again from the run 010 layout) found the LEF equal apart from its first line,
and 128 of 144 arcs moved by more than 5 ps at SS and 117 at FF, the largest ``dec_ready``'s
falling setup (-83.21 to 1.06 ps at SS).

Metal-only ECO trial
--------------------

The trial (eco/scratch_rtl.patch, eco/scratch_bench.patch) adds a 16-bit scratch register at ring
address 0x004, read back through a registered select in front of the held answer, and an ungated
copy of the gated register ``acc_write`` in bit 16. The patched copy passes the bench (16 of 16,
its ring run with the scratch case), and with the bench patch alone on the release RTL the ring run
fails at the first write to 0x004 (status bad address). The patched synthesis has 62,472 cells.

``make eco-metal ECO_PATCHES="eco/scratch_rtl.patch eco/scratch_bench.patch"`` on the release layout:

* start: the release DEF matched the manifest in all 670,188 components;
* cones: 18 new registers and 35 changed ones (``answer_rdata[31:0]``, ``answer_status[2:0]``),
  84 gates as synthesized, re-mapped onto the spare types (37 AO22, 39 INV, 22 NAND2, 2 NOR2) and
  each of the 53 outputs proved equal by truth table;
* spares: 128 used, 100 of them in the answer groups, 18 in the ring groups (their
  combinational cells) and 10 in core groups, by master 37 AO22x1, 25 INVx1, 12 NAND2x1, 6 NOR2x1,
  6 AOI22x1, 6 OAI22x1, 8 XOR2x1, 10 BUFx4 and 18 SDFHx1. 24 cells took equivalent forms on other
  types, and nets of more than 12 loads were split over spare buffers;
* routing: 213 nets touched and 226 rerouted, 0 violations;
* against the start: 0 cells added, removed, moved or resized.

Worst slack of the paths through the change (ps), on placement estimates after mapping and on the
extracted routes after routing, and of the whole block after routing:

================  ======  =============  =============  ============  ============  ===========  ==========
Mode              Corner  Setup, mapped  Setup, routed  Hold, mapped  Hold, routed  Block setup  Block hold
================  ======  =============  =============  ============  ============  ===========  ==========
rru_func          SS      284.2          308.4          44.1          44.3          121.0        19.2
rru_func          FF      584.3          596.2          16.8          17.0          264.7        9.1
rru_func_1200     SS      176.2          200.4          44.1          44.3          13.0         19.2
rru_func_1200     FF      476.3          488.2          16.8          17.0          210.7        9.1
rru_shift         SS      9,343          9,367          44.1          44.3          238.2        19.2
rru_shift         FF      9,643          9,655          16.8          17.0          528.7        9.1
rru_shift_1200    SS      9,343          9,367          44.1          44.3          130.2        19.2
rru_shift_1200    FF      9,643          9,655          16.8          17.0          420.7        9.1
================  ======  =============  =============  ============  ============  ===========  ==========

No endpoint of the change was under the 9 ps hold margin, so no spare hold cell was needed. The
padding was shown once at a 20 ps margin in a trial folder: five HB2xp67 spares were reconnected in
front of scan inputs and routed clean, and hold at FF rose from 17.0 to 20.5 ps.
``make eco-metal-stops`` provokes each stop once: a start with one cell moved one site, spare types
that cannot map the cones, a spare list of one group (no AO22 within 48 um), and a setup margin
of 400 ps (it names ``spare_answer_02_flop1/QN`` to ``spare_answer_01_flop0/D``).

``make eco-metal-signoff SIGNOFF_ARGS=--record`` (8 jobs, checkout at a7f1c69) signed the trial
off with signoff/rru_eco_metal.toml and rru_eco_metal_1200.toml: each grade's locked limits, the
patched copy's design file, and the [frozen] table against the release DEF.

=====================================  =====================  =====================
Figure                                 ``rru_eco_metal``      ``rru_eco_metal_1200``
=====================================  =====================  =====================
verdict                                PASS, 29 checks        PASS, 29 checks
setup slack at SS (block)              +128.1 ps              +20.1 ps
hold slack at FF, func / shift         +6.9 / +6.9 ps         +6.9 / +6.9 ps
base layers, pins, pin order, outline  0 changes              0 changes
cells added, removed, moved, resized   0                      0
nets rerouted (goal at most 235)       226                    226
power, workload at TT (estimate)       55.58 mW               59.74 mW
mutants, all / control                 29 of 30, 19 of 20     29 of 30, 19 of 20
time, peak resident memory             2,271 s, 28.9 GB       2,075 s, 31.7 GB
=====================================  =====================  =====================

``equiv`` proved the routed netlist equal to the patched synthesis (262 outputs, 18,611 registers'
next states), and ``bench`` passed 16 of 16 items and ``gatesim`` 24 of 24 on the patched bench,
whose ring run holds the scratch case. The
block's worst paths are the release's (``u_classifier.f3_dy[2]`` to ``f4_py[8]`` for setup,
``u_intake.vec_word[97]`` to ``u_classifier.c_mode[7]`` for hold), so the change moved no worst
figure. A first run of ``rru_eco_metal`` without ``--record`` passed every other check and failed
its ``record`` item, since runs/signoff.csv had no row for the configuration; the ``--record`` run
wrote its 17 figures, which are committed. Two DRC draws (3 jobs each) ran beside both sign-offs.
``eco-metal-own`` then passed: the floorplan check, the base check (670,188 components equal to
the manifest), scan shift through all 17 chains of the routed netlist, the reset simulation of the
patched sources, and the slack and skew reports at both periods.

The trial is not released and not tagged.

DRC draws
---------

On the release layout, rebuilt in an empty build folder so that it matched the manifest,
``make drc-seeds`` drew every seed of run 009 that release 1.3 had not drawn, 15 to 20 and 23 to
35, in up to four streams of 3 jobs beside the trial's sign-offs, and ``signoff run
signoff/rru.toml --only drc`` drew the sign-off's own windows again. Each draw took 1,348 to
1,599 s, and none found a violation. ``make drc-cover`` over the 20 draws, in order:

==========================  =======  ===============  ==========
Draw                        New      Of the L so far  Violations
==========================  =======  ===============  ==========
sign-off draw               114      114              0
seed 15                     67       181              0
seed 16                     38       219              0
seed 17                     29       248              0
seed 18                     22       270              0
seed 19                     14       284              0
seed 20                     7        291              0
seed 23                     6        297              0
seed 24                     5        302              0
seed 25                     3        305              0
seed 26                     6        311              0
seed 27                     3        314              0
seed 28                     4        318              0
seed 29                     5        323              0
seed 30                     2        325              0
seed 31                     2        327              0
seed 32                     3        330              0
seed 33                     8        338              0
seed 34                     4        342              0
seed 35                     1        343              0
==========================  =======  ===============  ==========

343 of the 462 windows of the L are drawn (269 on the release 1.3 layout). Of the 119 undrawn, 75
lie at least half over an SRAM, 28 on the die's edge (6 of them also over an SRAM) and 22
elsewhere. Seven draws held two windows in one grid window, which is counted once, so up to 7
more may have been drawn. Seeds 11 to 14, 21 and 22 were drawn on the release 1.3 layout only,
not on this one. ``make drc-cover-bad`` on the sign-off draw failed on each damaged copy as it
must.

Not done
--------

* DRC: seeds 11 to 14, 21 and 22 were not drawn again on the release 1.4 layout (they were
  drawn on release 1.3's), and 119 of the L's 462 windows stay undrawn, most of them over an SRAM
  or on the die's edge.
* Mutants: the ``--seed 2`` draws of release 1.3 were not run again, since the RTL and bench are
  release 1.3's (``make release-equiv`` proves the RTL equal). The sign-off's own draw ran in each
  sign-off (29 of 30 and 19 of 20 in both grades).
* Clock tree: skew and insertion were measured again on the release layout, and no attempt on the
  tree was made; skew at SS stays open at 43.8 ps (signoff/pending).
* The trial's sign-off configurations have no other change to judge them on: the stage's goals
  (cells added, moved, removed and resized zero, at most 235 nets rerouted) were set on the
  trial, and a larger change may need a larger bound on rerouted nets.
* The spare choice is a geometric heuristic timed afterwards (README, Open items). It was shown on
  one change and its provoked stops only.
* The machine was replaced during the work, so the trial's layout and sign-offs, and the DRC draws
  of this record, were built again from committed files in an empty build folder: ``make
  layout-final`` rebuilt the release layout, whose DEF matched the manifest in all 670,188
  components, and the trial gave the same spares, nets and slack as before.
