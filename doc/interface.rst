Cornwallite-RRU interface
=========================

This is what the unit shows at its ports and registers. The function behind it is in the
specification (doc/spec.rst). Every port is registered at the block edge: inputs pass a register
slice, and outputs come straight from flops. A transfer on a valid/ready link or an AXI4-Stream
happens on a rising clock edge at which both valid and ready are high. A source holds valid, data and
sideband stable until the transfer.

Ports
-----

=====================  ====  =====  ==========  ==============================================
Port                   Dir   Bits   Clock       Function
=====================  ====  =====  ==========  ==============================================
``core_clk``           in    1                  core clock, 941 ps
``core_rst_n``         in    1      async       core reset, active low
``ring_clk``           in    1                  ring clock, 5.0 ns, asynchronous to the core
``ring_rst_n``         in    1      async       ring reset, active low
``si_valid``           in    1      core_clk    side-information record valid
``si_ready``           out   1      core_clk    side-information record taken
``si_data``            in    128    core_clk    side-information record
``pix_tvalid``         in    1      core_clk    current-pixel beat valid
``pix_tready``         out   1      core_clk    current-pixel beat taken
``pix_tdata``          in    128    core_clk    one macroblock row, 16 pixels
``pix_tlast``          in    1      core_clk    last beat of a macroblock
``pix_tuser``          in    16     core_clk    macroblock address of the beat
``ref_tvalid``         in    1      core_clk    reference beat valid
``ref_tready``         out   1      core_clk    reference beat taken
``ref_tdata``          in    256    core_clk    one window row, 32 pixels
``ref_tlast``          in    1      core_clk    last beat of a window
``ref_tuser``          in    16     core_clk    macroblock address of the beat
``req_valid``          out   1      core_clk    fetch request valid
``req_ready``          in    1      core_clk    fetch request taken
``req_data``           out   64     core_clk    fetch request
``dec_valid``          out   1      core_clk    decision valid
``dec_ready``          in    1      core_clk    decision taken
``dec_data``           out   128    core_clk    decision record
``ring_in_valid``      in    1      ring_clk    ring frame valid
``ring_in_data``       in    64     ring_clk    ring frame
``ring_out_valid``     out   1      ring_clk    ring frame valid, 12 cycles later
``ring_out_data``      out   64     ring_clk    ring frame with status and read data
``scan_en``            in    1      static      scan shift enable
``test_mode``          in    1      static      test mode (reset pins drive the resets directly)
``scan_in``            in    17     shift       chain inputs (0 to 15 core, 16 ring)
``scan_out``           out   17     shift       chain outputs
=====================  ====  =====  ==========  ==============================================

Every valid/ready link carries data only while its valid is high, and the other side must not read
it otherwise. From release 1.2 the request record on ``req_data`` keeps an older value while
``req_valid`` is low, where release 1.1 showed the record being prepared.

Pixels are unsigned 8-bit values. Pixel i of a row lies in bits 8i + 7 to 8i, with pixel 0 the
leftmost.

Side information
----------------

Each record is one 128-bit transfer on ``si_*``. Bits 1 to 0 give its type.

========  ===========  =====================================================================
Bits      Field        Source macroblock record (type 0)
========  ===========  =====================================================================
1:0       type         0
5:2       tile         tile number of the source
13:6      src_x        source column
21:14     src_y        source row
35:22     mv_x         horizontal vector, quarter-pel, signed
47:36     mv_y         vertical vector, quarter-pel, signed
49:48     part         partition code (0 16x16, 1 16x8, 2 8x16, 3 8x8)
50        intra        intra macroblock; mv_x and mv_y are then ignored
66:51     mode         source mode word, passed to the decision unchanged
127:67    (unused)     ignored
========  ===========  =====================================================================

========  ===========  =====================================================================
Bits      Field        Frame-start record (type 1)
========  ===========  =====================================================================
1:0       type         1
7:2       qp           quantizer of the frame; values above 51 are taken as 51
127:8     (unused)     ignored
========  ===========  =====================================================================

Records of types 2 and 3 are accepted and ignored. The order rules for source rows are in the
specification. ``si_ready`` is low while the unit is in reset. A frame-start record that waits for a
free frame context, or the first record of a source row that waits for its ring row, waits at the
head of the two-record input slice, and ``si_ready`` falls once one more record has been taken. A
waiting frame-start record binds the tables as they stand in its binding cycle. After a core reset the
unit takes and discards records until a frame-start record that finds a committed bank.

Fetch requests
--------------

The unit requests the reference window and the current pixels of every refined macroblock, in
decision order, and at most two windows and eight pixel blocks are requested or held at a time.

========  ===========  =====================================================================
Bits      Field        Meaning
========  ===========  =====================================================================
1:0       kind         0 window, 1 pixels, 2 flush the window stream, 3 flush the pixel stream
9:2       mb_x         output macroblock column (0 for a flush)
17:10     mb_y         output macroblock row (0 for a flush)
33:18     origin_x     window origin in full pels from 16 mb_x, signed (window requests only)
49:34     origin_y     window origin in full pels from 16 mb_y, signed (window requests only)
50        context      frame context of the macroblock
63:51     (reserved)   zero
========  ===========  =====================================================================

The window origin is c - 6 on each axis, where c is the search centre. Fields that a kind does not
use are zero.

The reference cache answers window requests and the pixel source answers pixel requests, each in
request order. The refined throughput of 260 cycles holds when the first beat of each answer comes
within 64 cycles of its request and the answer's beats follow without gaps. A flush request is
accepted (``req_ready`` high) only once every answer to earlier requests of its stream has been
transferred. The integrator's request router holds ``req_ready`` low until then.

Streams
-------

A window answer is 32 beats on ``ref_*``, beat n holding window row n, with ``ref_tlast`` on beat 31.
A pixel answer is 16 beats on ``pix_*``, beat n holding macroblock row n, with ``pix_tlast`` on beat
15. ``tuser`` carries the macroblock address of the answer: bits 7 to 0 are mb_x and bits 15 to 8
are mb_y. The unit takes answers in order and writes each into its buffer slot. A beat whose
``tuser`` differs from the expected address, or whose ``tlast`` is not set exactly on the last beat,
is still written and sets the sticky stream-error bit of the status register.

After a core reset the unit drops every beat of a stream (ready high, data discarded) until its flush
request has been accepted, including beats transferred in the cycle of the acceptance. Dropped beats
are not compared and set no stream error.

``ref_tready`` and ``pix_tready`` fall when the buffer slot that the next beat needs is still in use,
and for a cycle when the search reads the buffer in the cycle that a write would need.

Decisions
---------

One 128-bit record leaves on ``dec_*`` for every output macroblock, in raster order. A passed
macroblock follows the previous decision after at most 4 cycles while ``dec_ready`` is high and the
queue holds it. In a run of refined macroblocks whose streams answer without stalls, decisions
follow each other within 260 cycles. The figure does not cover the interval before a frame's first
refined macroblock, which can only be searched once its own window and pixels have arrived.

========  ===========  =====================================================================
Bits      Field        Meaning
========  ===========  =====================================================================
7:0       mb_x         output column
15:8      mb_y         output row
29:16     mv_x         vector, quarter-pel, signed
41:30     mv_y         vector, quarter-pel, signed
43:42     part         partition code (0 for refined and background macroblocks)
44        refined      the macroblock was searched
45        seam         in the seam band of some tile
46        disagree     the owner's source group disagrees
47        background   no tile owns the macroblock
48        intra        passed with an intra co-located source
49        frame_end    last macroblock of the frame
50        context      frame context
54:51     tile         owner tile (0 for background)
60:55     candidate    number of the best candidate (refined only, else 0)
78:61     cost         cost of the best candidate (refined only, else 0)
94:79     mode         co-located source's mode word (0 for background)
100:95    qp           frame QP, after the limit to 51
114:101   mvp_x        median predictor, quarter-pel, signed
126:115   mvp_y        median predictor, quarter-pel, signed
127       (reserved)   zero
========  ===========  =====================================================================

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk`` with no backpressure. Every frame entering on
``ring_in_*`` leaves on ``ring_out_*`` exactly 12 cycles later. A node performs the access of a frame
whose hop count is 0 and whose operation is read or write, and forwards every frame with the hop count
decreased by one (modulo 16). The host therefore addresses the n-th node of the chain with hop count
n.

========  ===========  =====================================================================
Bits      Field        Meaning
========  ===========  =====================================================================
31:0      data         write data; read data on return
43:32     address      register address
47:44     hop          nodes still to pass before the target
49:48     op           0 none, 1 read, 2 write, 3 none
52:50     status       0 from the host; set by the target node (below)
63:53     (spare)      passed unchanged
========  ===========  =====================================================================

======  ==============  ======================================================================
Code    Status          Meaning
======  ==============  ======================================================================
1       ok              performed; read data in bits 31 to 0
2       busy            the previous crossing has not returned to idle; not performed
3       core reset      the core is in reset, or the crossing met a core reset
4       refused         write to a bank in use or to the last committed bank; not performed
5       bad address     no register at that address, also inside a bank that would refuse the
                        write; not performed, read data 0
======  ==============  ======================================================================

The node changes only the data (on a read) and status fields of the frame it performs. A frame
answered busy or core reset keeps its data field. Other frames
pass unchanged apart from the hop count. A read returns the register's value at the moment the core
domain performs it. Accesses spaced by 16 ring cycles or more are never busy.

Registers
---------

Addresses are 12 bits, and every register is 32 bits wide. Unused bits read as zero and are ignored
on a write. B is 0x100 for bank 0 and 0x200 for bank 1, and tile t's entries start at B + 4t.

=============  ==========  ==================================================================
Address        Access      Contents
=============  ==========  ==================================================================
0x000          read        status: [0] committed bank, [1] a bank has been committed since the
                           last core reset, [2] bank 0 in use, [3] bank 1 in use,
                           [4] stream error (sticky), [5] context 0 in flight,
                           [6] context 1 in flight
0x001          write       commit: bank [0] becomes the committed bank
0x002          write       clear: a 1 in [0] clears the stream error
0x003          read        frame counts (release 1.1): refined macroblocks of the last
                           completed output frame [16:0], frames completed since the last
                           core reset [31:17], wrapping
0x040 + qp     read/write  lambda for QP 0 to 51 (0x040 to 0x073), [11:0]
B + 4t         read/write  rectangle: x0 [7:0], y0 [15:8], x1 [23:16], y1 [31:24]
B + 4t + 1     read/write  scale: s [11:0], r [23:12], enable [24]
B + 4t + 2     read/write  source: ring base [7:2] ([1:0] read 0), src_w - 1 [15:8],
                           src_h - 1 [23:16]
B + 0x40       read/write  frame size: W - 1 [7:0], H - 1 [15:8]
B + 0x41       read/write  threshold T [13:0], quarter-pel
=============  ==========  ==================================================================

A read of 0x001 or 0x002 returns 0 with status ok. The host must write every entry of a bank before
it commits the bank. A core reset keeps every register but the status bits and the frame counts,
which it clears. The table contents are undefined after power-up.

Frame counts
------------

Register 0x003 is added in release 1.1, so that the encoder's rate control can set the threshold T
for the next frame of a context. Release 1.0 answers an access to 0x003 with status bad address.

The unit keeps a running count of the refined macroblocks of the current output frame. It counts
each decision record with ``refined`` (bit 44) set when the record is transferred on ``dec_*``. When
the record with ``frame_end`` (bit 49) set is transferred, the register takes the running count,
including that record, in [16:0], and its frame count in [31:17] increases by one, modulo 32,768. The
running count then starts again from 0. Frames of both contexts are counted alike, in the order of
their decisions. A frame has at most 256 x 256 = 65,536 macroblocks, so the count in [16:0] never
saturates.

The register and the running count change on the first rising edge of ``core_clk`` after the edge
that transfers the ``frame_end`` record. A ring read of 0x003 that the core domain takes on that same
edge returns the value from before the change. A write to 0x003 returns status ok and changes
nothing, as a write to 0x000 does. A core reset clears the running count and the register, so the
first frame after it counts only the records transferred after the reset. A ring reset leaves both
unchanged. A read that reaches the node while the core is in reset returns status core reset, as for
every register.

Shared resources
----------------

The table below gives the outcome wherever two requests meet on one memory, port or register.

==========================================  ========================================================
Meeting                                     Outcome
==========================================  ========================================================
vector ring SRAM: intake write and          the intake writes; the classifier reads in a later cycle
classifier read in one cycle
mode ring SRAMs: the same                   the same, for each memory
output-row SRAMs                            never meet: in each output row one memory is read (the
                                            row above) and the other written (the current row), and
                                            the roles swap at each new row
window buffer: reference beat write and     the search reads; the beat waits in the input slice, and
search or interpolator read                 ``ref_tready`` falls when the slice is full
current-macroblock buffer: pixel beat       the search reads; the beat waits, and ``pix_tready``
write and search read                       falls when the slice is full
register file, port A and port B            never meet: port A writes only rows 0 to 5 and port B
                                            only rows 6 to 11
register file, write and read of one row    the read returns the data being written
in one cycle
ring access while a crossing is under way   status busy, not performed
ring access while the core is in reset      status core reset, not performed
read of 0x003 and a frame end in one core   the read returns the value from before the frame end
cycle
write to 0x003                              status ok, no effect
crossing that meets a core reset            status core reset; a write may or may not have been
                                            performed
crossing that meets a ring reset            the frame is lost; the access may or may not have been
                                            performed
table write to a bank in use or to the      status refused, not performed
last committed bank
commit and frame-start binding in one       the frame binds the bank committed before that cycle
core cycle
lambda write and frame-start binding in     the frame binds the old lambda
one core cycle
table write and its own read in one frame   one frame carries one access, so they never meet
frame-start record while both contexts      the record waits at the head of the input slice, one
are in flight                               more record is taken, and the frame binds once the
                                            older frame's last decision has been transferred, with
                                            the committed bank and lambda as they stand then
flush request and a stream beat in the      the beat is dropped
cycle of the flush's acceptance
stream error and a clear of it in one core  the bit stays set
cycle
==========================================  ========================================================

Integration notes
-----------------

* Send the first beat of every fetch answer within 64 cycles of its request and the rest without gaps,
  in order for each stream, and accept a flush only after the earlier answers of its stream.
* Write a bank whole, commit it, and then write the other bank for the next change. Poll the status
  register for the bank in use before writing.
* After a core reset, commit a bank again before the next frame-start record.
* Space ring accesses to one node by 16 ring cycles, or retry on busy.
* Keep ring bases multiples of 4, ranges within column 255, and ranges disjoint for tiles that share
  output rows.
* A tile's rectangle may reach beyond the frame. At the end of the frame's last output row the
  classifier releases every tile's rows, and the unit discards the frame's later rows.
