Cornwallite-RRU specification
=============================

Cornwallite-RRU is the motion reuse and refinement unit of one H.264 encoder engine in a multipoint
conferencing transcoder. The decoder side of the chip delivers the side information of every source
macroblock (vector, partition, mode). The unit maps it into the composited conference layout and gives
each output macroblock one decision. Most output macroblocks pass with their source vector scaled to
the tile. Those on a tile seam, and those in scaled tiles whose source vectors disagree, are refined by
a small search around the scaled vector.

The block is one flat level, ``rru``, on ASAP7 at 1.0625 GHz (941 ps) and, from release 1.3, at
1.2 GHz (833 ps) as the speed grade ``rru_1200``, with about 50,000 cells and
seven SRAM macros as placed. The port-level behaviour, record layouts and register map are in the
interface description (doc/interface.rst). This document gives the function, the timing of the
pipeline, the clocks and resets, the floorplan and the sizes.

Units and data flow
-------------------

.. code-block:: text

   si_* --> intake --> vector and mode rings --> classifier --> scaler --> queue (32) --> decision --> dec_*
                                                                        |                 ^    |
                                                                        v                 |    v
   req_* <------------------------------------------------------------ fetch          search  output rows
   ref_* --> window buffer (2 windows) -----------------------------------------------> register file --> lanes
   pix_* --> current-macroblock buffer (8 macroblocks) -------------------------------> lanes
   ring_* <--> ring node <--> tables (layout banks, lambda, frame contexts)

======================  ================================================================  =====================
Unit (module)           Function                                                          Storage
======================  ================================================================  =====================
``rru_intake``          Takes side-information records, binds frame contexts, allocates   vector ring, mode
                        ring rows and writes unscaled source vectors and modes.           rings (SRAM)
``rru_classifier``      Walks the output frame in raster order, finds each macroblock's   none
                        tile and co-located source, marks seam and disagreement, and
                        releases ring rows.
``rru_scaler``          Scales the co-located vector, rounds and clamps in three stages.  none
``rru_mb_queue``        Holds 32 classified macroblocks.                                  flops
``rru_fetch``           Requests windows and pixels of refined macroblocks, and the       none
                        flushes after a core reset.
``rru_win_in``          Reference stream into the window buffer.                          one 64x256 SRAM
``rru_pix_in``          Pixel stream into the current-macroblock buffer.                  one 64x256 SRAM
``rru_refine_seq``      Runs the integer and half-pel searches over the lanes, adds the   none
                        rate cost and keeps the best candidate.
``rru_regfile``         Reference rows, 12 x 24 pixels, one read port a lane, two write    flops
                        ports, write-through.
``rru_interp``          Six-tap half-sample interpolator (b, h and j samples).            line buffer (flops)
``rru_sad_lane``        16-pixel SAD lane with its accumulators (``LANES`` copies).        none
``rru_decision``        Median predictor, decision records, output rows.                  two 256x128 SRAMs
``rru_tables``          Layout banks, thresholds, lambda table, frame contexts.           flops
``rru_ring_node``       Register-ring node and the crossing into the core clock domain.   flops
``rru_frame_count``     Refined macroblocks and frames on ``dec_*`` (release 1.1).        flops
======================  ================================================================  =====================

SRAMs, clock gates and synchronizers are used only through ``rru_sram_256x128``, ``rru_sram_256x32``,
``rru_sram_64x256``, ``rru_clock_gate``, ``rru_sync`` and ``rru_reset_sync``.

The sizing parameter ``LANES`` (3 or 4) sets the number of SAD lanes and register-file read ports.
Two lanes would take about 330 cycles for a refined macroblock, beyond the 260-cycle target, so the
parameter never goes below 3.

Numbers and conventions
-----------------------

Vectors are in quarter-pel units, two's complement. Level 4.1 limits them to -8192 to 8191
horizontally (14 bits) and -2048 to 2047 vertically (12 bits). In full-pel units these are -2048 to
2047 and -512 to 511. A vector outside these ranges is never produced.

Macroblock coordinates are 8-bit column and row numbers. The output frame is at most 256 macroblocks
wide and 256 high, and its area is limited by Level 4.1 (8,192 macroblocks), which the host respects.

Scales are unsigned Q2.10 values. A tile's scale s lies from 0.5 (512) to 3.999 (4095), and its
inverse r from 0.25 (256) to 2.0 (2048). The host loads both, and r is taken as given.

Rounding half away from zero of a value p divided by 2^k is ``sign(p) * ((|p| + 2^(k-1)) >> k)``.

Tiles and mapping
-----------------

A layout is a table of 16 tiles. Tile t has an enable bit, an output rectangle (x0, y0) to (x1, y1)
inclusive, a scale s and inverse r, a ring base b (a multiple of 4), and a source size of
``src_w`` by ``src_h`` macroblocks. Each bank also holds the output frame size (W by H) and the
disagreement threshold T.

For an output macroblock (X, Y) the unit finds:

* The owner, the lowest-numbered enabled tile whose rectangle contains (X, Y). A macroblock with no
  owner is background.
* The seam mark. (X, Y) is in the seam band of tile u when it lies inside u's rectangle grown by one
  macroblock on every side, and not inside the rectangle shrunk by one on every side. The macroblock
  is a seam macroblock when it is in the band of any enabled tile, whichever tile owns it. Tile edges
  on the frame border count like any other edge.
* For an owned macroblock, the co-located source macroblock:
  sx = min(((X - x0) * r) >> 10, src_w - 1) and sy = min(((Y - y0) * r) >> 10, src_h - 1).
* The disagreement mark. When the owner's s is not 1.0 (1024), the group is the source macroblocks
  (sx + i, sy + j) with i and j in {0, 1}, leaving out members beyond ``src_w - 1`` or ``src_h - 1``
  and intra members. The macroblock disagrees when, over the group, the largest minus the smallest
  unscaled horizontal component, or the same for the vertical component, exceeds T. A group with no
  inter member does not disagree.

A macroblock is refined when it is a seam macroblock or disagrees. All others pass.

==========================  ===========================================  ==========================
Kind                        Vector sent                                  Partition code
==========================  ===========================================  ==========================
owned, passed, inter        scaled co-located vector                     co-located source's
owned, passed, intra        zero, with the intra flag                    co-located source's
background, passed          zero, with the background flag               0 (16x16)
refined                     search result                                0 (16x16)
==========================  ===========================================  ==========================

The scaled vector is v = round(mv * s / 1024), rounded half away from zero, then each component is
clamped to the Level 4.1 range. An intra source has no vector and is scaled as zero. A refined owned
macroblock searches around its scaled vector, and a refined background macroblock around zero.

Search
------

The search centre c is v / 4 rounded half away from zero to full-pel, and clamped into the full-pel
range (-2048 to 2047, -512 to 511).

The 25 integer candidates are numbered k = 0 to 24. Candidate k has the offset dx = (k mod 5) - 2,
dy = (k div 5) - 2 pel, and the vector 4 (c + d). The eight half-pel candidates, numbered 25 to 32,
surround the best integer candidate's vector (bx, by) in raster order with the quarter-pel offsets
(-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2). A candidate whose vector lies
outside the Level 4.1 range is not evaluated. The centre candidate (k = 12) always is.

The reference window of a refined macroblock at (X, Y) is 32 by 32 pixels whose top-left pixel lies at
the reference picture position (16 X + c_x - 6, 16 Y + c_y - 6). The reference cache pads the picture
edges, so the window is always complete. Window pixel W[row][col] gives the integer prediction of
candidate k for block pixel (i, j) (row i, column j, 0 to 15) as W[6 + dy + i][6 + dx + j].

Half-pel candidates use the H.264 luma half samples (ITU-T H.264, clause 8.4.2.2.1). For a sample
half a pixel right of integer position (x, y):
b1 = W[y][x-2] - 5 W[y][x-1] + 20 W[y][x] + 20 W[y][x+1] - 5 W[y][x+2] + W[y][x+3], and
b = clip255((b1 + 16) >> 5). The vertical sample h is the same down a column. The centre sample j
applies the filter vertically to six b1 values, j1 = b1[y-2] - 5 b1[y-1] + 20 b1[y] + 20 b1[y+1] -
5 b1[y+2] + b1[y+3], and j = clip255((j1 + 512) >> 10). A candidate with quarter-pel offset -2 in a
component uses the sample between the integer positions one to the left (or above) and at the base
position. All taps stay inside the window, since the base position lies from 4 to 8 in both
directions.

The distortion is SAD = sum over the 16 x 16 block of ``|C[i][j] - P[i][j]|``, where C is the current
macroblock and P the prediction. The rate term uses the median predictor mvp (below) and the signed
Exp-Golomb code length len(v) = 2 floor(log2(u + 1)) + 1, with u = 2v - 1 for v > 0 and u = -2v
otherwise. The cost is

   cost = min(SAD + lambda(QP) * (len(mv_x - mvp_x) + len(mv_y - mvp_y)), 262143)

lambda is the 12-bit table entry bound to the frame. The best candidate has the lowest cost, and among
equal costs the lowest number, so an integer candidate wins a tie against a half-pel one.

Median predictor
----------------

Every output macroblock's predictor follows H.264 for a 16x16 partition with one reference picture
(clause 8.4.1.3). The neighbours are the decisions already made in the same output frame: A = (X-1, Y),
B = (X, Y-1), C = (X+1, Y-1), and D = (X-1, Y-1) in place of C when C lies outside the frame. A
neighbour outside the frame is not available. A neighbour is taken as reference index 0 with its
vector when it is available and its decision is not intra, and as reference index -1 with a zero
vector otherwise.

1. When B and C (after the substitution by D) are both outside the frame and A is available, mvp is
   A's vector (zero when A is intra).
2. Otherwise, when exactly one of A, B and C has reference index 0, mvp is its vector.
3. Otherwise mvp is the component-wise median of the three vectors.

Record order and the rings
--------------------------

The decoder sends every source row of every enabled tile, one frame after another, each frame led by
a frame-start record. The records of one source row arrive together, from column 0 to ``src_w - 1``.
Rows must arrive in the order in which output rows first need them: every row that output row Y reads
comes before any row that only later output rows read, with tiles in table order. Each tile's own
rows arrive in raster order.

The vector ring holds four ring rows of 256 source columns, four columns to a 128-bit word. The mode
ring holds the same rows, two columns to a 32-bit word, in two memories. A tile uses the columns
b to b + 4 ceil(``src_w`` / 4) - 1 (its range). Tiles that share output rows must have disjoint ranges, and
every range must end within column 255. Tiles stacked in one column may share a range.

Ring row allocation follows these rules. Each tile of each frame keeps a ring offset, a count of rows
received, a release point and a mask of the ring rows it holds.

1. The first kept row k of a tile (its first row that rule 3 does not discard) waits until a pair of
   ring rows r and r + 1 (mod 4) is held by no other tile whose range overlaps its own, in either
   frame. It is written to the lowest-numbered such r, so the tile's offset is (r - k) mod 4.
   A tile that follows another in the same range therefore continues its pool, and a tile whose range
   only partly overlaps older ones waits until the classifier has passed them.
2. Source row n of the tile is written to ring row (offset + n) mod 4. Before its first record is
   taken, that ring row must be held by no tile whose range overlaps (the tile's own row n - 4
   included). Until then the record waits at the head of the two-record input slice, and
   ``si_ready`` falls once one more record has been taken.
3. A row that no output row reads is accepted and discarded without a ring row. These are the rows
   beyond ((y1 - y0) * r >> 10) + 1, and rows below the tile's release point.
4. Records of a tile that is not enabled in the frame's layout are accepted and discarded wherever
   they arrive, at any column, as whole rows or single records, also between the records of another
   tile's row.
5. Words are written whole. The intake collects four records (two for a mode word) and writes the
   partly filled last word at the end of each source row.
6. At the end of every output row Y the classifier releases, for each enabled tile with y0 <= Y <= y1,
   the rows below ((Y + 1 - y0) * r) >> 10, and all of the tile's rows when Y = y1. A tile's
   rectangle may reach beyond the frame. At the end of the frame's last output row the classifier
   releases every tile's rows, and later rows of the frame are discarded.

The classifier waits before an owned macroblock until rows sy and, when it exists, sy + 1 of its tile
have been received. With s at least 0.5 the next output row needs at most two new source rows, so
four ring rows keep the intake one output row ahead.

Frames and tables
-----------------

The tables hold two layout banks and the lambda table, in the core clock domain. The host writes a
layout into one bank and commits it with a write to the commit register. A frame-start record binds
the next of two frame contexts to the last committed bank and to lambda and QP at that moment. Every
ring row state and queue entry carries its context bit, so each stage reads the layout, scales and
lambda of its own frame. A context is in flight from the binding of its frame-start record until
its last decision has been transferred on ``dec_*``. While the next context is still in flight, a
frame-start record waits at the head of the input slice, as a row's first record does under rule 2
of Record order and the rings. It binds once the older frame's last decision has been transferred,
taking the tables as they stand in its binding cycle, so a commit or lambda write performed while
it waits applies to its frame.

A write to a bank is refused when a frame in flight uses it, or when it is the last committed bank,
because the next frame-start record may bind it at any moment. The host writes the other bank and
retries once it is free. A lambda write takes effect for frame-start records bound after it.

A core reset keeps the table contents and clears the commit state and both contexts, so no bank
counts as committed and both banks can be written. Frame-start records that arrive before the next
commit are discarded, with the records of their frame. The first frame after a core reset takes
context 0.

Release 1.1 adds the frame counts at 0x003 (see the interface description). The decision unit
registers a one-cycle pulse for each transferred record with ``refined`` set, beside its pulse for
each transferred ``frame_end`` record, and ``rru_frame_count`` counts the pulses, so no new path
starts at ``dec_ready``. The ring node selects the counts for 0x003 after the tables' answer, so the
tables' read mux is that of release 1.0.

Schedule
--------

A passed macroblock takes 4 cycles through the decision stage. The classifier runs ahead of the
decision stage at up to one macroblock every two cycles, so the queue stays full behind refined
macroblocks.

A refined macroblock is searched in the order below (three lanes). The lanes step down the 16 block
rows. In each step every lane evaluates one candidate row a cycle, and each candidate keeps its own
accumulator. The window buffer feeds one new integer row to write port A of the register file in each
step, and the interpolator writes the b, h and j rows of a step through port B.

=================================================  ========
Phase, 3 lanes                                     Cycles
=================================================  ========
integer search: 16 steps of 9 cycles               144
lane pipeline drain, cost, 25 compares             32
interpolator lead (seven integer rows)             9
half-pel search: 16 steps of 3 cycles              48
drain, 8 compares, decision record                 16
total                                              249
=================================================  ========

With four lanes the total is about 217 cycles. The lane pipeline takes exactly six cycles from read
address to accumulated row SAD: row-select decode into registered, replicated selects; the 12:1 row
mux and write-through bypass; column select (offset 0 to 8) merged with the absolute differences; two
adder-tree stages; accumulate. The cost sum and its saturation are registered before the compare. The
compare with the held best, and the update of best cost, vector and number, take one cycle.

Requests for a refined macroblock's window and pixels go out when the classifier marks it, within two
window slots and eight pixel slots. A macroblock's pixel request follows its window request, so
both wait for a free window slot. The queue's 32 entries cover 128 cycles of passed macroblocks, so
a refined macroblock that follows a long passed run still meets the 260-cycle figure while the
first beat of each answer comes within 64 cycles of its request and the beats follow without gaps.
That response time is an integration requirement.

Clocks, resets and modes
------------------------

================  ===========  =================================  ========================================
Clock             Port         Period                             Domain
================  ===========  =================================  ========================================
``core_clk``      core_clk     941 ps, or 833 ps in ``rru_1200``  everything but the ring side of the node
``ring_clk``      ring_clk     5.0 ns, asynchronous               ring side of the ring node
shift             both ports   10 ns                              scan shift (mode ``shift``)
================  ===========  =================================  ========================================

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high).

Each reset pin is asserted asynchronously and released through ``rru_reset_sync`` in its own domain.
Two synchronizer flops with asynchronous clear are followed by two plain flops, and the second plain
flop drives every synchronous reset of the domain. Assertion therefore reaches the logic and the ports
on a clock edge, and a neighbour that is not in reset never sees an output change inside its setup
window. No other flop has an asynchronous reset, because no ASAP7 scan flop has one. In ``test_mode``
the reset pin drives the domain reset directly, so scan capture controls it.

The domain reset reaches the flops from the third rising edge after the pin falls, and the last edge
that still resets them is the fourth rising edge after the pin rises. Every ready and valid output of
the domain is low from the third rising edge after the pin falls until the fifth rising edge after it
rises, so no port accepts or offers a transfer while the logic behind it is in reset. An access
offered in the first cycle after the pin rises waits for ready, and transfers no earlier than the
sixth rising edge.

==========================  ===============================  =======================================
Reset                       Minimum length                   Reason
==========================  ===============================  =======================================
``core_rst_n`` low          24 ``core_clk`` cycles           reset chain (4 cycles) and three
                                                             ``ring_clk`` cycles for the ring node to
                                                             see the core reset
``ring_rst_n`` low          8 ``ring_clk`` cycles            reset chain (4 cycles) and the crossing
                                                             request falling in the core domain
==========================  ===============================  =======================================

Both clocks must run while either reset is asserted.

A core reset alone empties every core pipeline, the queue, the buffers and both frame contexts. The
table contents survive and the commit state is cleared. After the reset the unit sends one flush
request for the window stream and then one for the pixel stream. A source accepts a flush only once
every earlier answer has been transferred, and the unit drops every beat of a stream until its flush
has been accepted. It sends no other request until both have been. The side-information link drops
records until a frame-start record that finds a committed bank. A ring access that reaches the node
while the core is in reset, or whose crossing meets a core reset, returns the status ``core reset``.
The node sees the core's domain reset through two ``ring_clk`` flops, and that reset is released on
the fourth ``core_clk`` edge after ``core_rst_n`` rises, so an access that enters the node up to two
``ring_clk`` cycles after that edge can still return ``core reset``.
Whether a write that met a core reset took effect is undefined, and the host repeats it.

A ring reset alone clears the ring pipeline, so frames inside the node are lost and ``ring_out_valid``
is low during the reset. An access whose crossing meets a ring reset may or may not have been
performed. The core keeps running, and the crossing handshake returns to idle on its own, because
the core side acknowledges only a request that it first saw low.

The ring crossing uses four-phase levels. The request level crosses through ``rru_sync`` with the
address, write data and operation held stable (qualified). The acknowledge level returns the same way
with the status and read data held. The node delays every frame by exactly 12 ring cycles, which
covers one crossing and its return, and writes the status and read data into the same frame. An
access that arrives while the previous crossing has not returned to idle gets the status ``busy`` and
is not performed. Accesses to one node spaced by 16 ring cycles or more are never busy.

Scan replaces every flop with an SDFH scan flop, except the two flops with asynchronous clear in
each reset synchronizer, which stay out of the chains. The two plain flops of each synchronizer are
scan flops in the chains. There are
16 core chains and one ``ring_clk`` chain, with ``scan_en`` buffered as a tree. The core chains are
balanced, so no core chain holds more than one flop more than another, and their length follows the
core flop count (1,102 or 1,103 flops in the frozen netlist). The chains are first stitched by
placement after the first global placement, and the core chains are stitched again by clock leaf
once the clock tree is built. No chain ends on a synchronizer's first stage.
Clock gates are ICG cells behind ``rru_clock_gate``, with their test enable on ``scan_en``, so every
gate is transparent in scan shift. Register clock gating below lists what they gate.

Register file
-------------

The register file holds 12 rows of 24 pixels in flops, with no latch and no macro. Rows 0 to 5 belong
to write port A (window rows) and rows 6 to 11 to write port B (interpolated rows). Each row is clocked
only when its port writes it, so its flops take the port's data with no mux. Six rows a port cover
both searches: five live integer rows and the one being written, then the b row, two h rows and two j
rows of a step and the one being written. A read of a row in the cycle it is written returns the new
data. Each lane has one read port, with a row number (0 to 11) and a column offset (0 to 8) that
selects 16 of the 24 pixels.

The register-file paths form the timing path group ``regfile`` and must close with the rest.

Note that the search issues column offsets 0 to 4 only: dx + 2 for an integer candidate and 0 or 1
for a half-pel one. The read select's inputs for offsets 5 to 8 are therefore never selected, and columns 20 to 23 of every row
are written but never read. This is a known weakness of the frozen RTL, kept for this release. A
synthesis of a copy with five offsets gave 67,192 cells and 17,922 registers against 68,986 and
18,482 for the frozen RTL, that is 1,794 cells (about 2.6%) and 321.6 um2 of cell area less.

Register clock gating
---------------------

From release 1.2, a register group of 8 flops or more that loads under one condition is clocked
through its own ``rru_clock_gate`` in place of a hold select in front of D. The gate's enable is
the group's load condition exactly, a synchronous reset or clear included, so the group loads on the
same cycles as in release 1.1. The queue has one gate per entry, enabled by the push to that entry.
An enable comes from registers of the unit, or from a port through at most two gates, because the
gate sits above its group's clock leaf and sees the clock earlier than the flops.

========================  =====================================================================
Unit                      Gated groups
========================  =====================================================================
Queue                     each of the 32 entries (71 flops)
Search control            request, half-pel count, vector preparation, each of the five column
                          and row vectors and rates, vector differences
Decision                  entry, preparation group, median, record and previous decision, the
                          two neighbour columns, prefetched neighbours
Classifier                walk, stage registers f1 to r and d, caches and their tags, gathered
                          group members and mode, sweep
Intake                    both input slots, row start, tile fetch, overlap calculation, each
                          tile's received rows, each vector lane and mode half of the write words
Window and pixel inputs   head, spare, both expected addresses, the pixel pair register
Fetch                     entry, request record
Ring node                 request (``ring_clk``), access and answer (``core_clk``)
Tables                    each context's bank, lambda and QP
Frame counts              count word
========================  =====================================================================

Five groups are deliberately changed. In release 1.1 they loaded on every cycle in which they were
empty, although nothing reads them while their valid flag is low. They now load only when valid data
arrives, so while their flag is low they hold older data than in release 1.1, and in every cycle in
which their flag is set they hold exactly what release 1.1 would.

======================  =========  =====================  ==============================================
Group                   Flops      Valid flag             Load condition (1.1, then 1.2)
======================  =========  =====================  ==============================================
window input head       273        ``head_valid``         spare valid ? write : (not head valid or write);
                                                          then the same, with a beat taken when the spare
                                                          is empty
window input spare      273        ``spare_valid``        spare empty; then spare empty, a beat taken, the
                                                          head valid and not written
pixel input head        145        ``head_valid``         as the window head, with consume for write
pixel input spare       145        ``spare_valid``        as the window spare
fetch request           51         ``req_valid``          no request valid; then no request valid and a
                                                          request made (a flush, pixels or a window)
======================  =========  =====================  ==============================================

The request record leaves on ``req_data``, so while ``req_valid`` is low the port now shows an older
record. The interface gives ``req_data`` no meaning while ``req_valid`` is low. The classifier's stage
registers could have been changed the same way, but they are gated on their exact accept conditions,
since changing them makes registers downstream differ too, and they save little (about 250 flops).

These groups of 8 or more keep their hold selects:

==========================================  =====  ===============  ===========================================
Group                                       Flops  Load rate        Reason
==========================================  =====  ===============  ===========================================
lane bests (``lane_best_q``, three lanes)   93     1.4 to 1.7%      the best update is fixed as an 18-bit
                                                                    compare and a select in one cycle
held best cost and number (``best_q``)      25     1.3%             as above
held best vector (``best_q``, ``best_mv``)  32     1.0%             as above
==========================================  =====  ===============  ===========================================

The load rate is the share of core cycles, out of reset, in which the group takes a new value in
the bench's workload run (``make load-rates``, 37,652 cycles). Every other register with a hold select is in a group of fewer than 8 flops (about 240 flops at
synthesis), where a gate would cost about as much area as the selects it replaces.

Floorplan
---------

The outline is an L in a 1.6:1 bounding box. The northeast corner, 40% of the width and 50% of the
height, is held by the reference cache's SRAM column and holds no rows, cells, pins or wires of this
block. The plan estimated 7,000 to 8,000 um2 of standard cells, which with 8,028 um2 of macros
would have given a box of about 250 x 156 um at 50% utilization of the L. Utilization is
standard cells plus macros over the L's core area. The outline is fixed from the scan netlist at RTL
freeze.

The RTL is frozen at commit b217a7d. At 50% utilization of the L, the scan netlist gives a frozen
box of 291.6 x 181.44 um (52,907.9 um2), with the notch above y = 90.72 um and east of
x = 174.96 um, and an L core of 40,301.5 um2. A later RTL change needs a reason from a report, a
review or a failing test.

=======================  ==================================================================
Region                   Contents
=======================  ==================================================================
under the inner corner   window buffer, pins facing west; the reference stream's registers in
                         bands along both inner edges
around the elbow         register file west of the window buffer and the lanes under it, in a
                         placement guide; the current-macroblock buffer west of them with pins
                         facing them; interpolator north of the corner
upper arm and west       the vector ring, mode rings and output rows in facing pairs with
                         logic channels between them; intake, classifier, tables
south centre             decision unit, output-row logic, decision and ring pins
=======================  ==================================================================

Each interface enters on the edge that the requirements give it. The reference stream is split over
the notch's two inner edges by what the window buffer needs, since both halves of a beat are written
in one word.

=========================  ================================================================
Edge                       Ports
=========================  ================================================================
west                       ``pix_*`` (lower half), ``si_*`` (upper half)
south                      ``ring_*``, clocks, resets and scan ports, ``dec_*``
notch, west edge           ``ref_tdata[255:128]`` from the corner up, then ``req_*``
notch, lower edge          ``ref_tvalid``, ``ref_tready``, ``ref_tlast``, ``ref_tuser[15:0]`` and
                           ``ref_tdata[127:0]``, from the corner east
=========================  ================================================================

The window buffer sits under the inner corner with its pins facing west. Each half's registers stay
at its own edge, and both halves come down to the write pins on the corner's west side, so no bus
turns the corner.

The 84 um memories fit only west of the notch, where the full height is free. Macros are placed R0 or
MY, so their M4 pins meet horizontal tracks. Pins use M4 and M6 on vertical edges and M5 and M7 on
horizontal ones. Signals route on M1 to M7. The grid has M1 and M2 followpins, stacked vias to M8 and
M9 straps, and macro grids that join the SRAMs' M4 supply pins. The supplies leave as M9 block pins.
Static IR drop is held to 3% per rail with each SRAM counted at 3 mW.

The core clock tree aims at about 300 ps insertion and 40 ps skew at SS. The SRAMs' clock pins hang on
the register tree, and the port registers stay within 47 ps of the mean arrival (41 ps at 833 ps).

Spare cells
-----------

After the chip's full-layer tape-out, a fix that changes only metal and vias keeps the base masks.
The layout therefore carries spare cells in its base layers from release 1.4 on. A spare group is a
fixed set of LVT cells whose inputs are tied low by the group's own tie cell, with unconnected
outputs. A metal-only change moves a spare's inputs from the tie net to its own nets and joins its
output to a net. Cells are never placed, moved or resized by such a change.

==========  ======  =====================================================================
Group       Cells   Contents
==========  ======  =====================================================================
standard    18      two scan flops, a 2:1 select (AO22 and the inverter of its select),
                    two NAND2, two NOR2, AOI22, OAI22, XOR2, two inverters, a BUFx4, two
                    HB2 hold buffers, a high and a low tie
answer,     27      as standard, but four scan flops, six selects and three XOR2
decision
ring        18      as standard, with its flops on ``ring_clk``
==========  ======  =====================================================================

The kit has no 2:1 mux, so a select is an AO22 fed with the select line and its complement. The
spares are LVT, because a metal change cannot alter a threshold later, and LVT is unrestricted.

Spare flops are scan flops with D tied low, clocked from leaves of their own clock's tree that no
clock gate drives. They are stitched into the chains like every other flop (core groups into the
16 core chains, ring groups into the ring chain), and a spare flop's QN drives only its chain
successor. A change that uses one connects only D and QN, so neither the tree nor the chains move.

Capacity
~~~~~~~~

The spares are sized for two kinds of change. The larger is a 16-bit register with a load enable,
written and read back by the ring at a new address and built as release 1.1 built 0x003. It needs
17 flops (16 data bits and the registered address select), 16 load selects (a spare flop is
ungated), 16 read selects in front of the held answer and a few gates of address decode, about 55
cells near the ring node's answer register. The smaller is a gate or two anywhere in the core,
with its setup and hold closed. A change beyond that is a base-layer release.

Six answer groups sit in two rows of three, 16 um apart in x and 14 um in y, centred over the ring
pins and starting 8 um above the core's lower edge, where the answer register is placed. They hold 24 flops and 36 selects
within about 30 um of it, against the 17 and 32 that the larger case needs. An AOI22 and an
inverter form a further select in each group. Two decision groups sit east of the decision unit's
row memories. Three ring groups sit in the lowest rows along the ring pins, because a fix in the
ring domain needs a register of its own clock.

Grid and reach
~~~~~~~~~~~~~~

Every standard cell of the L lies within 25 um (Manhattan) of a group. The groups outside the
clusters sit on a diamond grid of reach 24 um: rows are 24 um apart, sites 48 um apart along a row,
and every other row is shifted by 24 um. Each site covers 2 x 24^2 = 1,152 um2. The 1 um under the
target covers a cell's centre between the 0.5 um samples of the free area. The free standard-cell
area of the L (its core less the macros' halos and the notch's keep-out) is 29,810 um2, about 26
diamonds, but the L's edges, the macros and the notch cut many of them. A grid site is kept where
at least 30% of its diamond is free. Each point left out of reach then gets a site within reach of
it, the one that covers most of the points still out of reach. Sites keep 2 um from the halos and
the core's edge, so that a group sits centred on its site. This gives 28 grid sites and 30 more,
58 standard groups, and with the 11 cluster groups 69 groups of 1,314 cells, 1.7% of the routed
cells.

The groups are placed after the scan swap and before global placement, outside the macros' halos
and the notch, and fixed. Every spare but the flops is ``dont_touch``, so that no repair sizes,
buffers or uses one. The flops are only fixed, since the clock tree builder connects their clock
pins.

Timing budget
-------------

After 28 ps of setup uncertainty, setup (22 ps), clock-to-output (66 ps), 40 ps of skew and 5% derates
on clock and data, a register-to-register path has about 730 ps for logic and wire at SS. The port
registers may sit 47 ps from the mean clock arrival. An input therefore leaves about 520 ps
(reference), 430 ps (side information) and 360 ps (pixels) for its buffer and wire, and its first flop
sits near its pin. The deepest paths are the register-file read (split into decode and mux stages),
the tile lookup (48 rectangle tests and a priority encode) and the scaler (three stages). The tile
lookup and the intake may take more stages, since they have only a throughput budget, but the lane
pipeline may not. The SRAMs have typical-only timing, so their paths carry a 10% derate, and figures
that rest on them are estimates.

Speed grades
------------

From release 1.3 one layout serves two chips. It is closed at 833 ps and signed off twice, as ``rru``
at 941 ps (1.0625 GHz) and as ``rru_1200`` at 833 ps (1.2 GHz). The outline, pins, function and cycle
counts are the same in both, so a refined macroblock still takes at most 260 cycles and a passed one
at most 4, and the higher clock only shortens them in time. The fast grade keeps every limit of the
slow one but the period. Its port budgets keep their share of the period, because the neighbours are
closed at the same clock, and crossings are bounded by one core period.

=====================================  ===========  ===========
Budget, ps from the mean arrival       ``rru``      ``rru_1200``
=====================================  ===========  ===========
core clock period                      941          833
reference stream inputs                330          292
side-information inputs                420          372
pixel inputs                           470          416
other core-clock inputs and outputs    420          372
ring inputs and outputs                2000         2000
crossings and reset pins (max delay)   941          833
=====================================  ===========  ===========

With the same fixed terms as above, a register-to-register path has about 627 ps for logic and wire
at 833 ps. The port registers may sit 41 ps from the mean arrival (5% of the period), so an input
leaves about 456 ps (reference), 376 ps (side information) and 312 ps (pixels). The RTL is release
1.2's unchanged. Synthesis and layout target 833 ps, and the data inputs are padded for hold on their
own nets, ahead of the select that their valid drives, so the padding stays off the valid's path.

Size
----

The plan estimated 50,000 cells as placed. The first synthesis of the complete RTL gave 68,855
cells with three lanes and 72,278 with four (18,436 and 19,046 registers), before scan, clock
tree and repair buffers. Both are far above the estimate, so the planned size is corrected to
what the RTL needs, and ``LANES`` is 3, the setting nearer 50,000. The parts that grew most
against the plan are the interpolator's line buffer and filters, the two layout banks with the
lambda table (about 3,300 flops), the classifier and the 32-entry queue (about 2,300 flops).

Release 1.2 replaces hold selects by clock gates (see Register clock gating). The same RTL with
gates in place of selects synthesizes to 61,628 cells against 69,751 for release 1.1, with the same
18,533 registers, 297 clock gates against 181, and 392 flops with a hold select against 5,798.

The plan's scan chains of 900 flops rested on the planned size. The chains now follow the flop
count instead, 16 balanced core chains of about 1,100 flops (see Clocks, resets and modes).
