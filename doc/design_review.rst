Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete
cases through it. The table keeps each finding that held, the fix now in the specification, and the
bench run or flow run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A core reset lands while the cache is part-way through a window and a second window is
       requested. After the reset the unit counts no window outstanding and takes the stale beats
       into slot 0, so every later window is out of step. The pixel stream fails alike.
     - serious
     - After a core reset the unit sends one flush request for each stream. A source accepts it only
       once its earlier answers have been transferred, and the unit drops every beat until then.
     - bench run ``core_reset``
   * - 2
     - Tile 0 is an inset over a full-frame tile 1, both at s = 1. Macroblocks of tile 1 beside the
       inset's edge, and background beside any tile, pass with vectors that point into the other
       picture.
     - serious
     - A seam macroblock is any within one macroblock of any tile's edge, on either side, whichever
       tile owns it. Background in a band is searched around zero.
     - bench run ``layouts``
   * - 3
     - The vectors were scaled before the ring, so the disagreement test compared scaled values.
       At s = 0.5 and T = 8, source components 0 and 12 become 0 and 6 and pass. At s = 3.0, 200 and
       320 pel clamp to one value.
     - serious
     - The rings hold unscaled vectors, the test uses them, and the scaler scales only the
       co-located vector of each output macroblock.
     - bench run ``layouts`` (T at s = 0.5, 1.5 and 3.0)
   * - 4
     - The intake reads frame N+1's start record (new QP, bank swap) while about 62,000 cycles of
       frame N are still queued. One QP register and one active bank would cost and map the rest of
       frame N with frame N+1's values.
     - serious
     - Two frame contexts. A frame-start record binds the next one to the committed bank and to
       lambda and QP read then. Ring state and queue entries carry the context bit. Writes to a bank
       in use are refused.
     - bench run ``frames``
   * - 5
     - The ring has no ready, and a crossing takes about seven ring cycles. In a lambda load sent one
       frame a cycle, frames 2 to 7 reach a busy node and are lost or pass without status.
     - serious
     - Every frame is delayed by a fixed 12 ring cycles and returns with its status and read data.
       An access during another crossing gets busy and is not performed.
     - bench run ``ring``
   * - 6
     - A 2x2 grid of 720p participants at s = 0.75 needs 320 ring columns, so the lower tiles share
       the upper tiles' columns. The lower tile's first rows overwrite ring rows that the upper
       tile's last output rows still read.
     - serious
     - The four ring rows of a range are a pool. A tile's first kept row takes a free pair of ring
       rows, and the classifier adds the tile's recorded offset.
     - bench run ``layouts``
   * - 7
     - In a row of R R, 56 passed, R R, the third refined macroblock enters a 16-entry queue only 60
       cycles before its turn. With a cache latency above about 38 cycles its decision comes more
       than 260 cycles after the previous one.
     - serious
     - The queue holds 32 entries, requests leave at classification, and an answer within 64 cycles
       is an integration requirement.
     - bench run ``workload`` (figure ``refined_mb_cycles``)
   * - 8
     - The interpolator needs seven integer rows before its first output row, not six.
     - minor
     - The lead is 9 cycles, and a refined macroblock takes about 249 cycles with three lanes.
     - bench run ``workload`` (figure ``refined_mb_cycles``)
   * - 9
     - With about 2,000 hold buffers on the SRAM inputs and 3,600 for scan shift, a placed count
       above 51,750 would pick two lanes by a nearest-count rule. Two lanes can never meet 260
       cycles.
     - serious
     - ``LANES`` is 3 or 4, whichever comes nearer 50,000 cells as placed, and the size table counts
       the hold buffers.
     - runs 001 and 002 (cell counts and the choice of three lanes)
   * - 10
     - The lane pipeline used all six stages, so adding a stage to a slow register-file read would
       break the six-cycle limit.
     - serious
     - The read is split into decode and mux stages from the start, and the column select is merged
       with the absolute differences. No stage may be added.
     - ``regfile`` group slack in runs 002 and 004; the six stages are fixed in the lane's RTL,
       and the top-level testbench cannot observe them from the ports
   * - 11
     - The register-to-register budget left out skew and most of the derate, and the pixel input
       has about 360 ps, not 443. A 14 x 12 multiply with rounding and clamp does not fit one cycle.
     - minor
     - Budgets restated in the specification. The scaler has three stages.
     - placed and routed timing at SS (runs 002 and 004)
   * - 12
     - With two write ports able to write any row, a gated row still needs a 2:1 select on each flop,
       so the claimed saving was not there.
     - minor
     - Rows 0 to 5 belong to port A and rows 6 to 11 to port B. Each row takes its port's data with
       no mux.
     - by construction, since the rows of each port take only that port's data; cell counts in
       run 001

Second review
-------------

These cases were found by reading the plan and the requirements a second time.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A second core reset arrives before the first flush is answered. The stream returns the first
       flush's mark, the stale window, the second mark and the new window. Stopping at the first
       mark takes the stale window, whose address matches.
     - serious
     - A flush is a request that the source accepts only once every earlier answer has been
       transferred. The unit drops beats until that acceptance and sends no other request before
       it. No beat carries a mark.
     - bench run ``core_reset`` (second reset before the flush is answered)
   * - 14
     - The host commits bank 1 and then starts loading bank 1 again for the next change. The next
       frame-start record binds bank 1 with five new tiles and eleven old ones.
     - serious
     - A write to the last committed bank is refused, as is a write to a bank in use.
     - bench run ``frames``
   * - 15
     - Two tiles 22 macroblocks wide stand side by side with ring bases 0 and 22. Whole-word writes
       of the second tile destroy the first tile's columns 20 and 21.
     - serious
     - Ring bases are multiples of 4, a range takes whole words, and the partly filled last word of
       each source row is written at the row's end.
     - bench run ``layouts``
   * - 16
     - A new frame's tile has a range that partly overlaps two older tiles. Continuing either pool
       overwrites the other tile's live ring row.
     - serious
     - A tile's first kept row waits for a pair of ring rows that no overlapping tile holds, in
       either frame, and every later row waits until its ring row is free in every overlapping tile.
     - bench run ``layouts``
   * - 17
     - The reset synchronizer's asynchronous clear reaches the data input of synchronous-reset flops
       that drive ``req_valid`` or ``dec_valid``. A neighbour that is not in reset can see a
       metastable or late change.
     - serious
     - Two plain flops follow each reset synchronizer, and the second drives every synchronous
       reset. The minimum reset lengths include them.
     - bench assertion on the reset timing of every valid and ready output; the four-state reset
       simulation; the sign-off crossings check of the reset chains (run 004)
   * - 18
     - A 2x2 grid at s = 0.5 leaves source row 44 unread. If it takes a ring row, that row is never
       freed and the intake hangs on the next tile.
     - serious
     - The decoder sends every source row, and the intake accepts and discards rows that no output
       row reads, without a ring row.
     - bench run ``layouts``

Release 1.1 review
------------------

The plan for the frame counts of release 1.1, made as an ECO on the release 1.0 layout, had the
same kind of review before any RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - Adding 0x003 to the tables' read mux changes the cone of ``acc_rdata[31:0]``, which takes in
       the whole mux over about 3,200 table bits. Copying it adds over 1,000 cells, and sweeping the
       old mux removes 1.0 cells, which the frozen placement forbids.
     - serious
     - The read mux and ``acc_rdata`` stay as in 1.0. The counts join after them, through a
       registered select and a 2:1 select in front of the ring node's held answer.
     - ECO run 007: 342 cells from the patched synthesis, 35 changed registers behind one 2:1 select
       each, no 1.0 gate left without load; sign-off ``frozen``
   * - 20
     - Counting ``dec_valid & dec_ready`` in the counters puts 49 new endpoints behind the 420 ps
       input budget of a south-edge pin, in the upper arm.
     - serious
     - The decision unit registers a pulse for each transferred refined record beside its
       frame-done pulse, and the counters count pulses.
     - ECO sign-off slack at SS; the five worst setup paths in run 007
   * - 21
     - The nearest clock leaf with room near the tables is most likely behind an entry clock gate,
       so the counters would advance only when that entry is written.
     - serious
     - New flops go only on leaves of ``core_clk`` that no clock gate feeds.
     - ECO stage (leaf choice printed for each flop); sign-off ``equiv`` and ``gatesim`` on the ECO
       netlist
   * - 22
     - A count that saturates at 65,535 needs about 16 million cycles of refined traffic to reach,
       so it could never be tested.
     - serious
     - The refined count takes 17 bits and holds every count up to 65,536 exactly. The frame count
       takes [31:17] and wraps.
     - bench run ``counts`` against the model, including a core reset in mid-frame and a read swept
       across the frame end; model unit tests of a 65,536-macroblock frame and of the wrap
   * - 23
     - A write to 0x003 was planned to return bad address, but a write to the read-only 0x000
       returns ok.
     - minor
     - A write to 0x003 returns ok and changes nothing.
     - bench run ``counts``
   * - 24
     - Timing repair resizes a 1.0 cell and legalization moves it, so the frozen placement fails.
     - minor
     - Repair may size and buffer only added cells and nets: every 1.0 cell and net is held and
       locked in place during it.
     - ECO stage check of every 1.0 cell's place and master; sign-off ``frozen``
   * - 25
     - The existing timing ECO target writes into the 1.0 final folder, so the 1.0 sign-off would
       read the ECO layout and the frozen start would be lost.
     - minor
     - The ECO builds in a folder of its own, and its frozen start is the 1.0 final layout.
     - ``make signoff`` from a clean checkout gives both verdicts

Release 1.2 review
------------------

The plan for release 1.2, which replaces hold selects by register clock gates and takes release
1.1 into the sources, had the same kind of review before any RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - The window and pixel input heads and spares, the classifier stages and the fetch request
       load whenever they are empty, so a rule that keeps the select where the enable is active on
       most cycles leaves about 1,080 flops with a select, plus 253 in groups under 8 flops and 150
       in the best update. The goals of 1,000 flops with a select and 65,000 cells at synthesis
       could not both be met.
     - serious
     - A register unused while its valid flag is low may load only when valid data arrives, as a
       named deliberate change. The goals are at most 1,500 flops with a select, 66,000 cells at
       synthesis and 82,000 routed.
     - run 008: first gated synthesis, 392 flops with a select, 297 clock gates, 61,628 cells
       (``make hold-selects``); the specification names the five changed groups
   * - 27
     - The sign-off's equivalence compares the 1.2 netlist with the 1.2 RTL, so a gate enable that
       is wrong in a rare case (a reset in a load cycle, a stall with the spare full) is proved
       equal to itself, and the bench is the only other check.
     - serious
     - An own release check proves release 1.2 equal to release 1.1 register by register, each
       clock gate taken as its registers' enable, with only the named changes compared while
       their valid flags are set. Mutant survivors get a case, a seed or a proof.
     - ``make release-equiv`` (in ``make signoff``), shown failing on a wrong enable by
       ``make release-equiv-bad``; mutants of the 1.2 RTL with the sign-off's draw and
       ``--seed 2`` (run 008)
   * - 28
     - The hold-buffer goal was release 1.0's 2,427 while 1.1 has 2,428, and removing a select
       leaves register-to-register copies with no cell between the flops (the pixel input's pair
       register takes the head's output directly, with the two on different gates).
     - serious
     - Hold buffers are counted by class after the first tree with the gates and stay at most
       2,428, apart from register copies that lost their select, which run 008 counts and names.
     - hold buffers by class in run 008 (``scripts/hold_buffers.py``); hold at FF in sign-off
   * - 29
     - The lane bests and the held best cost and vector are groups of 8 flops or more with one load
       condition, so the rule would gate them, while the requirements fix the best update as an
       18-bit compare and a select in one cycle.
     - serious
     - These groups keep their selects, for that reason.
     - the specification's list of groups that keep a select, with load rates (``make load-rates``);
       the list of flops with a select that ``make hold-selects`` writes from the synthesized netlist

Release 1.3 review
------------------

The plan for release 1.3, one layout signed off at 941 ps and as a 1.2 GHz grade at 833 ps, had
the same kind of review before the layout was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - The bench's frame-count capture sweep waits up to 200 ring edges for one 0.12 to 0.34 ns
       after a core edge. At 833 ps against 5 ns the phase moves 2 ps a ring cycle, so from any
       start phase between about 340 and 553 ps the run fails, and with it the grade's bench,
       gate simulation and mutants.
     - serious
     - The sweep alone changes. It stretches one low phase of the bench's ring clock so that the
       edge after next lands in the middle of the window, at any ratio of the clocks. The grade
       runs from its own design file at 833 ps.
     - ``+test=counts`` at 833 ps failing before the change and passing after it, at 941 ps and
       at exact ratios (run 010); ``git diff v1.2 -- tb/``; sign-off ``bench``, ``gatesim`` and
       ``mutants`` of ``rru_1200``
   * - 31
     - The worst 941 ps path (``si_valid`` to ``u_intake.slot_data[30]``) carries six hold
       buffers, about 190 ps, and would miss by about 25 ps at 833 ps. Padding the pin instead
       leaves the padding in series, and padding a valid that also enables a clock gate eats the
       gate's short setup window.
     - serious
     - The data inputs are padded for hold on their own nets, ahead of the select that the valid
       drives, and valids, readies and gate enables get no padding. The intake slots' gates are
       clocked from the level above their leaf, which brings the slots to the mean arrival.
     - worst setup paths at 833 ps and hold buffers by class in run 010 (input pads as a class of
       their own); sign-off ``clocks`` and ``slack`` of ``rru_1200``
   * - 32
     - The plan scaled the 730 ps register-to-register budget with the period (640 ps), but its
       fixed terms do not scale, so it is 627 ps, and the input budgets fall 12 to 13%.
     - minor
     - Budgets restated from the timing plan's terms (specification, section Speed grades).
     - placed and routed timing at 833 ps (run 010)
   * - 33
     - The hold-buffer goal of 2,428 routed dropped release 1.2's exception for register copies
       that lost their select, and moved the count from after the first tree to the routed
       layout, while hold does not depend on the period.
     - minor
     - Hold buffers are counted on the routed layout by class and stay at most 2,428 apart from
       the register copies, which the count names by path.
     - ``make routed-hold-buffers`` (in ``make signoff``); hold buffers by class in run 010
   * - 34
     - The plan gave about 11 GB a sign-off process as the reason to run the two sign-offs in
       turn, which by itself would fit twice in 47 GB.
     - minor
     - The measured reason is given: two sign-offs side by side reached 46 GB at 4 jobs each in
       release 1.1 and ran out of memory at 7. ``make signoff`` runs them in turn and records the
       peak resident memory of each.
     - ``make signoff`` from a clean checkout, its times and peak memory in run 010
   * - 35
     - The 63.8 mW power bound at 1.2 GHz is not in the locked limits, so it could be relaxed in
       the project's configuration unseen.
     - minor
     - No change. A release's own targets stay in the project's configuration, as for release
       1.2, and each review compares them with the plan.
     - sign-off ``goals`` of ``rru_1200`` (``power_mw`` at most 63.8)

Release 1.4 review
------------------

The plan for release 1.4, spare cells in the base layers and a metal-only ECO stage that uses
them, had the same kind of review before the layout was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 36
     - A 25 um reach holds about two standard groups, one at the south edge. A 4-bit register
       read back at a new address, built as release 1.1 built 0x003, needs 5 flops, 4 load
       selects (spare flops are ungated) and 4 read selects at the held answer, so the stage runs
       out of selects at the second bit, and the base masks cannot be mended later.
     - serious
     - The capacity is stated: a 16-bit register written and read back by the ring at a new
       address, and a gate or two anywhere (specification, section Spare cells). Six answer
       groups of four flops, six selects and three XOR2 sit above the ring pins and two decision
       groups beside the decision unit. The stage takes equivalent forms before it gives up on a
       type, and the trial change is that capacity case.
     - the trial change through ``make eco-metal`` (run 011); ``make spare-check``'s count by
       kind
   * - 37
     - The stage mapped, connected and routed but never timed. A copy of a gated register on a
       spare flop of an ungated leaf needs about 53 ps of hold at FF and has 35 to 45 ps, and a
       spare NAND2 at the edge of reach drives 25 um of wire at SS.
     - serious
     - The stage times every sign-off mode at SS and FF after mapping and after routing, pads
       hold with the groups' hold buffers or spare buffers, chooses spares by slack as well as
       distance, and stops naming a path that cannot close. The trial includes a copy of a gated
       register.
     - the trial's timing at both corners in both modes (run 011); its sign-off configurations
       ``rru_eco_metal`` and ``rru_eco_metal_1200``
   * - 38
     - The stage starts from the database that ``make`` rebuilds, and the sign-off's frozen check
       compares with that rebuild. A rebuild that places one cell a site away passes, yet no
       longer fits the taped-out base masks.
     - serious
     - A manifest of the release layout's base layers is committed (every instance's name,
       master, origin and orientation, fill and taps included, with the hash of its body). The
       metal-only stage stops when its start differs from it.
     - ``make base-check`` in ``make signoff`` and at the start of ``make eco-metal``;
       ``make base-check-bad`` (one cell moved one site, one manifest line edited)
   * - 39
     - Every combinational spare has tied inputs, so its output is constant, which the structure
       check may report. A spare flop's only output drives the next flop's scan input, so a rule
       that every spare output is unloaded fails on every spare flop. A change that removes a flop
       and ties all its inputs cuts its chain.
     - medium
     - Combinational spare outputs are left unconnected, so the structure check has no constant
       output to report and none is allowed by name. A spare flop's QN drives only its chain
       successor. A removed flop keeps clock, scan enable and chain, and only D is tied.
     - sign-off ``structure`` on the release layout (run 011); ``make spare-check``; scan shift
       through every chain of the trial's routed netlist
   * - 40
     - Every spare flop was on a ``core_clk`` leaf, so a fix in the ring node that needs a
       ``ring_clk`` register either stops or takes a core flop, which adds an unsynchronized
       crossing and fails equivalence on the register's clock.
     - medium
     - Three groups along the ring pins hold flops on ``ring_clk`` leaves in the ring chain, and
       the stage matches flops by clock domain.
     - ``make spare-check``'s count by clock; the stage's flop matching (``flow/README.rst``,
       section Metal-only ECO)
