009: mutant survivors and DRC draws after release 1.2
=====================================================

Release 1.2 was signed off in run 008 with seven mutants of the sign-off's two draws left alive:
the default draw's control survivors at ``rru_intake.sv`` line 564 and ``rru_classifier.sv`` line
798, and with ``--seed 2`` three in the main draw and two in the control draw. This run adds a
longer release 1.2 case for them and draws further DRC windows on the release layout. The RTL and
the layout are those of release 1.2 (tag ``v1.2``).

Survivors
---------

Each survivor's mutated cell was read in the netlist that the mutants check writes, which gives the
tile and context that a mutant touches, and each candidate case was run against the check's own
mutant bench before the check was run again. Four of the five in the intake touch one tile of one
context, so the case needed that tile, in that context, to reuse its ring rows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench missed it
     - Now
   * - 96 (control, default draw)
     - ``rru_intake.sv`` 564: tile 12's received-row count loads on every cycle of its rows
     - no source row of tile 12 arrived after the classifier was waiting for it
     - caught: decision 310 differs
   * - 6 (``--seed 2``)
     - ``rru_intake.sv`` 489: context 1, tile 7's release point takes the sweep's fields without a
       valid release
     - tile 7 of context 1 always started at output row 0, so no sweep passed it before its rows
     - caught: request 320 differs
   * - 28 (``--seed 2``)
     - ``rru_intake.sv`` 525: context 1, tile 4 never frees a held ring row
     - no tile 4 in context 1 took more than four source rows
     - caught: the segment stops at decision 210
   * - 90 (control, ``--seed 2``)
     - ``rru_pix_in.sv`` 159: the pixel input's request slot stays at 1
     - the stream error it sets is read in no case after normal traffic
     - caught: the final status read returns 0x13
   * - 95 (control, ``--seed 2``)
     - ``rru_intake.sv`` 522: context 1, tile 7's allocated ring rows are never marked held
     - no tile 7 in context 1 took more than four source rows
     - caught: request 304 differs
   * - 105 (control, default draw)
     - ``rru_classifier.sv`` 798: group member 3 also loads at word 2 when the first member is lane 3
     - silent: member 3 counts only when word 3 follows and loads it again
     - survives, proved silent by ``make classifier-proof``
   * - 11 (``--seed 2``)
     - clock inverted at pin CLK of the window input's slot 0 expected-address gate
     - the slot loads half a cycle early with the same value, invisible without delays
     - survives, signoff/pending

The case is ``release12/basic/s0`` (tests/cases/README.rst, section Release 1.2). After the frames
of run 008 it writes and commits bank 1 and plays two frames of a 10 by 8 layout in contexts 1 and
0. Tile 4 takes five source rows, tile 7 seven rows from output row 2 on, and tile 12 three rows
below tile 4 on its ring columns. In the second frame the rest of tile 12's source row 1 waits for
every decision that reads no later row, and the segment ends with a read of the status word. The
model checks that every ring access and frame binding is independent of timing, as for every case.
The first version, with tile 12 at a scale of 1.0 and tile 7 from output row 0, caught three of
the five, since an output row of tile 12 then reads one source row only (mutant 96) and no sweep
passes tile 7 before its rows (mutant 6). Tile 12 at 0.75 added mutant 96. With tile 7 moved down,
holding its first row back as well caught mutant 6 but lost mutant 95 (not traced), and without
that hold all five are caught.

Sign-off runs with the case, at 566b512:

.. code-block:: text

   signoff run signoff/rru.toml --only lock,design,bench,coverage,mutants -j 3
   PASS  bench        16 of 16 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 723 s
   all 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 2 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   signoff run signoff/rru.toml --only mutants --seed 2 -j 4
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   signoff run signoff/rru.toml --only gatesim -D build=<release 1.2 layout> -j 2
   PASS  gatesim      24 of 24 items passed, 1055 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 008
     - Run 009
   * - default, main / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - ``--seed 2``, main / control
     - 27 of 30 / 18 of 20
     - 29 of 30 / 20 of 20

The main draw's survivor in the default draw is release 1.0's mutant 26, proved silent by
``make mutant-proof``. Mutant 105 is proved by ``make classifier-proof`` (formal/README.rst,
section Classifier mutant), a two-copy induction of ``rru_classifier`` that closes in one step
with Z3 in about a minute:

.. code-block:: text

   classifier-proof: mutant 105 against the RTL by induction
   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

The proof compares the entry and scale only while ``out_valid`` is high. Mutant 105 does change
the entry while it is low: its ``strict`` search finds ``disagree`` of a written macroblock
changed in cycle 18, after the next macroblock's word 2 has loaded member 3. The scaler carries
the entry with its valid, and the queue writes only on that valid, so no such value reaches an
output of ``rru``. A cover run with the proof's assumptions reaches every case that the relations
distinguish, and the ``observe`` search finds a trace on a mutant of the same line that shows.
Yices and ABC's ``pdr`` did not decide the proof in 30 and 20 minutes.

Routed hold buffers
-------------------

Run 008 left the route stage's second hold repair untraced: it takes the layout from 2,024 hold
buffers after the tree to 3,053. The route stage's log of the release layout gives the order of
events:

.. code-block:: text

   grt fast: setup WNS 218.0 ps TNS 0.0 ps, hold WNS -4.5 ps TNS -22.4 ps   (before repair)
   Resized 5882 instances: 1766 up, 0 up match, 180 down, 3936 VT            (setup repair)
   Found 185 endpoints with hold violations.                                 (10 ps margin)
   Resized 841 instances.
   Inserted 940 hold buffers.

Two things move the short paths between the tree stage and this repair. A probe that loads the
tree stage's database and times it at FF with the placement estimates and then with the global
routes, before any repair, finds 289 endpoints under 10 ps with the routes against 243 with the
placement estimates (worst 5.8 ps, where the tree stage's own report read 9.7 ps; the probe's
estimates were not held to the stage's).
The pixel input registers fall from 18.4 to 4.6 ps on average, their data arriving 19.9 ps
sooner, and the window input registers from 8.6 to 7.6 ps. Then the route stage's setup repair
resizes 5,882 cells although setup already met (+1.4 ps at SS before it), since the router's
repair sizes every cell for slack and area before detailed routing, and faster cells shorten
short paths too. The shares of the two were not separated. Nor was it traced why the hold repair
spends about five buffers an endpoint here against about 2.4 at the tree stage (2,023 buffers for
832 endpoints). Repairing the tree stage on global-route estimates, or limiting the route stage's
setup repair to failing paths (an option of the router's own, so a hook in tools/), are the next
things to try. Neither was tried on the release layout.

DRC draws
---------

The sign-off draws 114 of the die's 570 windows of 10 um, weighted by the signal wires that each
holds, and ``--seed`` draws others. Run 008 had drawn 257 of the 462 windows of the L with its own
draw and seeds 11 to 14. This run added seeds 15 to 35, three at a time at ``-j 3`` or ``-j 4``,
each 21 to 28 minutes, on the release layout (the clean clone of 9cfa0eb that run 008 signed off):

.. code-block:: text

   signoff run signoff/rru.toml --only drc --seed N -j 3
   PASS  drc          3 of 3 items passed, 1422 s     (N = 35; every draw from 11 to 35 passed)

Each drawn window was placed on the die's grid of 30 by 19 windows by the median centre of its
shapes, with a one-off script on KLayout's Python module that is not committed.

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows of the L drawn
   * - the sign-off's
     - 114
   * - and seeds 11 to 14 (run 008)
     - 257
   * - and seeds 15 to 17
     - 290
   * - and seeds 18 to 23
     - 318
   * - and seeds 24 to 29
     - 334
   * - and seeds 30 to 35
     - 346

No draw found a violation. The 116 windows of the L never drawn are mostly those with few signal
wires: 70 lie at least half over an SRAM and 28 on the die's edge (92 are one or the other). The
later draws added two to five new windows each, so drawing every window this way would take far
more runs than the session had.

Not done
--------

* Mutant 11, the inverted clock pin, stays alive and is listed in signoff/pending. No simulation
  of the bench can show it, and the mutation check runs no timing analysis of its netlists.
* DRC: 116 of the 462 windows of the L were never drawn (26 draws in all, none with a violation).
