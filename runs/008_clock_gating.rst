008: release 1.2, register clock gating
=======================================

Release 1.1's netlist held 5,798 flops whose value returned through a select in front of D, most
of them in the queue (2,278), the search control, the classifier, the window and pixel inputs,
the intake and the decision unit. Every one of them was clocked on every core cycle. Release 1.2
takes the 1.1 RTL and bench into the sources and clocks each group of 8 flops or more that loads
under one condition through its own ``rru_clock_gate``, enabled by exactly that condition. The
groups, the five deliberate changes and the groups that keep their select are listed in the
specification (section Register clock gating). The floorplan is that of release 1.0.

First gated synthesis
---------------------

``make synth`` and ``make hold-selects`` on the RTL of 6a722d7 (release 1.1 taken in) and of
d5cb13e (every group gated). The packed arrays of df20107 gave the same counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Goal
   * - cells at synthesis
     - 69,751
     - 61,628
     - at most 66,000
   * - registers
     - 18,533
     - 18,533
     -
   * - flops with a hold select
     - 5,798
     - 392
     - at most 1,500
   * - clock gates (ICG cells)
     - 181
     - 297
     -

``scripts/hold_selects.py`` counts a flop whose D is driven, through inverters and buffers only,
by a cell that takes the flop's own output, arithmetic cells aside. It reads 5,798 on release 1.1,
near the 5,772 that the plan gave for release 1.0 (release 1.1 adds the 30 flops of the frame
counts). Of the 392 left, 150 are the lane bests and the held best, which keep their selects by
requirement, and the rest are in groups of fewer than 8 flops. The queue alone saved about 4,600
cells.

Checks of the change
--------------------

* ``make release-equiv`` proves the RTL equal to release 1.1's register by register, each gate
  taken as its registers' enable (formal/README.rst): 17,658 flops compared one to one, 887 in the
  five changed groups compared while valid, 7 SRAMs and 10 outputs. ABC's ``cec`` answered
  "Networks are equivalent" in 5.7 s after about 4 minutes of building the two networks.
* The first version of the proof, without the two invariants, gave a counterexample from a state
  that release 1.1 never reaches (a valid spare behind an empty head). The invariants are proved
  for the next state in the same run.
* A version of the classifier whose stage registers loaded only when a valid macroblock arrived
  was not proved: the changed stages make registers downstream differ too (the late row check and
  the deliveries), and after 600 s ABC's ``cec`` had no answer. The stages are gated on their exact
  accept conditions instead, which saves the selects but not the clock power of about 250 flops.
* ``make release-equiv-bad`` breaks one enable (each window-input expected address loads on every
  request) and the proof fails with a counterexample at ``u_win_in.expected``.
* The bench passes 16 of 16 on the RTL (sign-off ``bench``) and on the netlists (``gatesim``).
* Mutants on the 1.2 RTL, the sign-off's draw: 24 of 30 caught at first, since the arrays whose
  elements load on gates of their own were read as memories with several write clocks, which the
  mutant prover cannot model. With those five arrays packed (df20107), the draw gives 29 of 30
  caught, 5 more proved equivalent by the command (among them the first draw's survivors in the
  slot decoder and the refused read data) and 2 set aside by its rule (an SRAM address bit and the
  type-3 record check). The survivor is 1.0's mutant 26, proved silent by ``make mutant-proof``.
  The control draw catches 18 of 20; its survivors are listed under Not done.
* Mutants with ``--seed 2``: 27 of 30 caught, 1 proved equivalent, and 18 of 20 in the control
  draw. The survivors are listed under Not done.

A new case, ``tests/cases/release12/basic``, plays the basic segment and then two frames whose
searches end on the corners of the integer grid and on every half-pel side, with an ignored
type-3 record after every source row. It was written for the first draw's survivors in the slot
decoder and the type-3 check, which the command then proved equivalent or set aside, so in the
final draw it catches no mutant of its own. The bench allows 12 runs, so the first stalls run
plays this case with the same seed in place of the basic segment alone, and still plays the basic
segment first.

Hold buffers
------------

The first layout with the gates took 3,194 hold buffers after the clock tree and 4,053 on the
routed layout, against 2,428 for release 1.1 (routed). ``scripts/hold_buffers.py --by-register``
put them on two causes:

* The input-port registers: 719 buffers on the window spare, 358 on the window head and 361 on the
  intake's slots. Data from the pins counts from the mean clock arrival with no minimum delay, and
  a port register behind a gate sits three buffers below an ungated leaf, so it was clocked 25 to
  30 ps after the mean (a path from ``ref_tdata[83]`` needed 28 ps at FF). In release 1.1 the hold
  select added about 15 ps of delay on these paths and the registers sat on ungated leaves. The
  same cause explains the rise of functional hold buffers on the window and pixel input paths in
  run 006: they are the paths that start at the pins and end on registers clocked after the mean.
* The SRAM inputs (1,376): each needs 50 ps of hold, and the SRAMs were clocked about as late as
  the leaf that feeds them.

Both were fixed in the clock tree stage (flow/cts.tcl), without changing the tree builder's
settings:

.. list-table::
   :header-rows: 1

   * - Input-port gates moved up
     - SRAM clock fed higher by
     - Hold buffers after the tree
     - Routed
     - Port registers from the mean at SS
   * - 0 levels
     - 0 levels
     - 3,194
     - 4,053
     - within the limit
   * - 2 (spares, slots)
     - 1
     - 1,634
     - 2,491
     - not measured
   * - 2 (all six)
     - 2
     - 862
     - 1,711
     - up to 62 ps ahead (sign-off ``clocks`` failed, limit 47 ps)
   * - 1 (all six)
     - 2
     - 1,722
     - 2,614
     - up to 29 ps ahead

The last row is the release setting (``PORT_GATE_LEVELS`` 1, ``SRAM_CLOCK_LEVELS`` 2). The
``-balance_levels`` option of the tree builder changes nothing here: it reports that branches
behind gates are always balanced against the rest of the tree.

The release layout takes 2,024 hold buffers after the tree with the gates (scan hop 84, SRAM input
176, register copy 32, functional 1,732), within release 1.1's 2,428. The global-route stage's
second repair adds more, so the routed layout holds 3,053 (scan hop 214, SRAM input 290, register
copy 129, functional 2,420). The functional ones sit on the input-port registers still: 871 on the
window spare, 514 on the intake's slots, 447 on the window head, 122 on the pixel spare. With
the registers clocked within 12 ps of the mean, a pin's path still needs the hold time and 8 ps of
uncertainty beyond its input buffer, and the route stage's parasitics take more of it at FF.
Register copies, counted where a hold buffer's chain starts at a flop's output and ends only on
flops' D pins, routed: ``u_classifier.r_position`` to ``d_position`` 26, ``u_scaler.entry_1`` to
``entry_2`` 15, ``u_search.tag_q`` to itself 10, ``u_classifier.group`` to ``c_source`` 10,
``u_classifier.out_entry`` to ``u_scaler.entry_1`` 9, ``r_position`` to ``sweep_y`` 6,
``u_search.prep_index`` to ``rate_index_q`` 5, ``u_classifier.out_scale`` to ``u_scaler.scale_1``
5, and 43 more in groups of 4 or fewer. Of these, ``r_position`` to ``d_position``,
``group`` to ``c_source`` and the ``d`` stage copies lost their select in release 1.2; the others
had none in release 1.1 either.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 9cfa0eb, at 8 jobs:
**SIGNOFF PASS rru: 28 passed**, not applicable frozen, antenna, rebuilt, levels, faults and
record. The project's own checks then passed: reset simulation, floorplan check of the placed and
routed layout (utilization of the L 51.5%), layout report, flops with a hold select (392), routed
cells (70,808), the release equivalence and the scan shift through all 17 chains. The sign-off
took 38 minutes after the layout flow, and the machine had at most 26.9 GB in use, a CI run that
overlapped its last 20 minutes included.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed          (lines 99.4%, branches 98.8%)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed        (setup +32.8 ps at SS, hold +8.5 ps at FF)
   PASS  power        4 of 4 items passed          (55.40 mW, estimate)
   PASS  mutants      2 of 2 items passed          (29 of 30 and 18 of 20 caught)
   PASS  clocks       16 of 16 items passed        (port registers 15.8 ps from the mean)
   PASS  goals        5 of 5 items passed          (power_mw 55.40, synth_cells 61,621)
   SIGNOFF PASS rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 007)
     - Release 1.2 (run 008)
   * - setup slack at SS, worst path
     - +26.7 ps
     - +32.8 ps, ``si_valid`` to ``u_intake.slot_data[30]``
   * - hold slack at FF, worst path
     - +8.0 ps
     - +8.5 ps, ``ring_in_data[63]`` to ``u_ring_node.stage_data[1][63]``
   * - ``regfile`` setup at SS / hold at FF (own report)
     - +53.4 / +12.6 ps
     - +96.1 / +9.5 ps
   * - cells at synthesis (sign-off ``synth_cells``)
     - 69,744
     - 61,621
   * - cells placed (sign-off ``placed_cells``)
     - n/a
     - 70,801
   * - cells routed, taps included / fill and taps aside
     - 85,239 / 79,433
     - 76,614 / 70,808
   * - clock gates
     - 181
     - 297
   * - core_clk insertion at SS, skew at SS / FF (own report)
     - 272.5 ps, 31.2 / 27.8 ps
     - 289.8 ps, 35.6 / 23.3 ps
   * - power: flops / clock tree / logic / SRAMs / total (estimates)
     - 12.94 / 6.53 / 2.29 / 42.05 / 63.81 mW
     - 6.42 / 4.63 / 2.30 / 42.05 / 55.40 mW

The 1.1 power by class comes from the power check of a rebuilt release 1.1 layout (clone of
1d43111, ``make eco-layout`` and ``signoff run signoff/rru_eco.toml --only power``), which gave the
recorded 63.806 mW. The flops' power halves. The SRAMs' 42.05 mW, three quarters of the total, is
each macro's 3 mW of the specification and what its typical-only Liberty states for the clock on
every cycle, so it does not move.

``signoff run signoff/rru.toml --release -j 8`` on the same layout, in the clone moved on to
c2f9871 with the recorded figures committed, gave **SIGNOFF PASS rru: 29 passed**, the lock and
the record (19 of 19 figures) among them, in 37 minutes beside two DRC draws.

The layout picture is doc/layout.png. The views (``make views``, checked 168 of 168) and the LEF
and arc comparison with releases 1.0 and 1.1 (``make views-compare`` against the views of a
rebuilt 1d43111) are in the integration guide, section Release 1.2.

Not done
--------

* The routed hold buffers (3,053) stand above release 1.1's 2,428; the goal as stated, counted
  after the first tree, is met at 2,024.
* DRC: the sign-off's draw and four more (``--only drc --seed N -j 3``, seeds 11 to 14, no
  violation in any, about 28 minutes each, two at a time) drew 257 of the 462 windows of the L
  (222 after seeds 11 and 12); the other 205 were not checked on this layout.
* Survivors of the second mutant draw and the control draws, with no test yet (README, Open
  items).
