005: reference stream on both inner edges
=========================================

The requirements put the reference windows on the notch's two inner edges, while every ``ref_*``
pin of run 004 lay on the notch's lower edge, facing the window buffer at the east edge. A layout
of the previous pin plan with ``ref_tdata[63:0]`` moved to the notch's west edge had left 682
router violations at the inner corner, because those wires all turned the corner to reach the
buffer's write pins.

The stream is now split by what the window buffer needs. Both halves of a beat are written in one
256-bit word, so the buffer moved to where both edges can reach its write pins without turning the
corner: under the inner corner, R0, its pins 6 um east of the notch's west edge line. The upper
half (``ref_tdata[255:128]``) enters on the notch's west edge from the corner up, with the request
pins above it. The lower half and the sideband enter on the notch's lower edge from the corner
east. Each half's beat registers (``u_win_in.spare`` and ``u_win_in.head``) are guided into a
band at its own edge, and the register file and lanes into a guide west of the buffer and under it.
The floorplan check now holds each ``ref_*`` pin to the edge that the specification gives it. On
the present pin plan (run 004's placed DEF) it failed as it should::

   FAIL pin ref_tdata[128] on M7 at (237.184 90.420) is not on the notch_west edge
   check_floorplan: FAIL, 128 faults

Two layouts were judged at global route, each with 8 threads and the same seeds, from commit
54a4304's scripts (attempt B) and the same scripts with the guide released after the first pass
(attempt A). The congestion figures come from ``make layout-congestion``, the slack from the
routing stage's report with its parasitics estimated from the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 layout
     - Attempt A
     - Attempt B (kept)
   * - window buffer
     - east edge
     - under the inner corner
     - under the inner corner
   * - beat register guides
     - none
     - first placement pass only
     - both passes
   * - registers of one half placed past the corner
     - n/a
     - 31 lower, 30 upper
     - 0 and 0
   * - gcell edges in the adjustments' reserve (over their tracks)
     - 2 (0)
     - 30 (0)
     - 27 (0)
   * - of those within 30 um of the inner corner
     - 0
     - 3
     - 0
   * - worst ``ref_*`` input slack at SS, global route (budget 330 ps)
     - not reported
     - +280.3 ps
     - +262.9 ps
   * - setup WNS at SS, global route / final
     - +9.7 / +15.1 ps
     - +9.2 / +40.7 ps
     - +14.2 / +25.0 ps
   * - hold WNS at FF, final
     - +6.2 ps
     - +8.9 ps
     - +8.9 ps
   * - router violations
     - 0
     - 0
     - 0
   * - cells after the routing stage
     - 87,727
     - 85,375
     - 84,833

Both attempts were laid out with a first version of run 006's chain reorder already in the clock
tree stage, so their cell counts and hold figures are not the pin plan's alone. The congestion at
the corner and the ``ref_*`` slack do not depend on the chain order.

In attempt A the incremental second placement pass, which runs without any guide, let 61 beat
registers drift round the corner into the other half's band, so a few bits of each half crossed
there. Keeping the two small bands through both passes ended that and left no congested gcell near
the corner. The congested edges that remain lie along the window buffer's west face, where 256
write, 256 read and 9 control pins meet one 47 um column of M4 pin access, and none is over its
tracks. Attempt B is kept. Its map (``make layout-congestion``, scripts/congestion_map.py) is
005_congestion.png: cell density in grey, SRAMs in blue, ``ref_*`` pins in green and congested
gcell edges in orange.

.. image:: 005_congestion.png

``signoff run signoff/rru.toml -D build=build/ref_b --only slack,electrical -j 4`` on attempt B's
routed layout gave::

   PASS  electrical   13 of 13 items passed, 563 s
   PASS  slack        42 of 42 items passed, 564 s
   figures: period_ns=0.941 setup_slack_ns=0.02703 hold_slack_ns=0.008004

This run reached the slack and electrical checks only. Its five worst paths and hold buffers by
class were not kept. A rebuild from commit 54a4304 alone, which lacks the first chain reorder that
the attempt carried, gave setup_slack_ns=0.029602 and hold_slack_ns=0.009091, so it is another
layout and its paths do not stand for this run's. Run 006 gives them for the layout that followed.

Not judged here: a third attempt was not needed, since attempt B routed clean. Sign-off figures of
this pin plan come with the layout that also carries the chain order of run 006.
