Cornwallite-RRU integration guide
=================================

``rru`` is one flat ASAP7 block of 71,965 routed cells (fill and taps aside) and seven SRAMs. ``core_clk`` runs it at
941 ps in the 1.0625 GHz chip and at 833 ps in the 1.2 GHz chip, and the slower ``ring_clk`` runs
the side of the register ring. Its outline is an L, and the notch at the north-east corner is left
to the reference cache's SRAM column. This guide is for you as the integrator of the chip. It describes the views that you receive and what the top must give
the block. Figures of the delivered layout, release 1.5, come from its whole sign-off run (run 013,
commit 78b9c95), except where a command is named beside them, and those were measured on that
layout with the command. Each release section gives its own run's figures.

Release 1.5
-----------

Release 1.5 repairs the side-information intake. A record of a tile that is not enabled in the
frame's layout is now discarded wherever it arrives, at any column and also between the records of
another tile's row. Release 1.4 discarded such records only as whole rows: a single record at a
column other than 0 was written into the open source row, which changed the window requests and
decisions of the tile whose row was open, and one at the open tile's last column could stop the
frame. A decoder that sends only enabled tiles' records sees no change. Ports, pins, pin order,
outline, LEF and the register map are release 1.4's, and both speed grades sign off on the one
layout.

The layout is new, so take its GDS, netlist, SPEF and timing models together. Its base layers are
recorded in a new ``signoff/rru_base.manifest.gz`` (669,038 components), and a later metal-only
change starts from this base, not from release 1.4's. The spare groups are release 1.4's, 69 groups
of 1,314 cells within 24.1 um of every logic cell. The clock gates of the input-port registers are
now clocked from the tree point whose timing brings their registers nearest 5 ps ahead of the
mean arrival, so those registers lie within 16.0 ps of it (sign-off ``clocks``) and the skew at
SS is 34.1 ps. Section Layout figures gives the arrivals and chains of this layout.

The new layout and clock points move the models' arcs against release 1.4's. Of the 144 arcs that
``make views-compare`` compares a corner, 119 moved by more than 5 ps at SS and 86 at FF, alike in
both grades' models. The largest moves of each kind:

==================  ==========================  ==========  ==========  ======
Pin                 Arc                         1.4         1.5         Corner
==================  ==========================  ==========  ==========  ======
``req_ready``       setup, falling              43.92 ps    108.81 ps   SS
``pix_tdata[0]``    hold, falling               128.79 ps   177.01 ps   SS
``scan_out[15]``    clock to output, rising     531.17 ps   418.32 ps   SS
``si_valid``        setup, rising               32.14 ps    1.83 ps     FF
``pix_tdata[0]``    hold, falling               86.88 ps    116.29 ps   FF
``scan_out[15]``    clock to output, falling    294.68 ps   241.75 ps   FF
==================  ==========================  ==========  ==========  ======

The models were checked against the routed block in both grades, 324 of 324 checks passed, with
the largest arc difference 0.47 ps at SS and 0.30 ps at FF, and the LEF equals release 1.4's,
and so release 1.0's, apart from its first line.

Release 1.4
-----------

Release 1.4 puts spare cells into the block's base layers, so that a fix after the chip's
full-layer tape-out can be made in the metal and via layers alone. The RTL, function, outline,
pins, pin order and LEF are release 1.3's, and both speed grades sign off on the one layout as
before. The layout itself is new, so take the GDS, netlist, SPEF and the timing models of
release 1.4 together.

The block holds 69 spare groups of 1,314 LVT cells. Each group's inputs are tied low by its own
tie cell and its outputs are unconnected, so the spares only draw leakage. Every standard cell of
the L lies within 25 um of a group (24.1 um at most, ``make spare-check``).

==========  ======  =======================================================================
Groups      Number  Where, and what each carries
==========  ======  =======================================================================
core        58      over the whole L: two scan flops, a 2:1 select, two NAND2, two NOR2,
                    AOI22, OAI22, XOR2, inverters, a buffer, two hold buffers and two ties
answer      6       above the ring pins around the ring node's answer register: four flops,
                    six selects and three XOR2 each
decision    2       east of the decision unit's row memories, as the answer groups
ring        3       in the lowest rows along the ring pins, with their flops on ``ring_clk``
==========  ======  =======================================================================

The spares are sized for two kinds of change: a 16-bit register that the ring writes and reads
back at a new address, and a gate or two anywhere in the core, each with its timing closed
(Cornwallite-RRU specification, section Spare cells). The spare flops sit in the scan chains
like every other flop, 148 of them on ``core_clk`` in the 16 core chains and 6 on ``ring_clk`` in
the ring chain, so the chains are 1,114 or 1,115 flops long, and a metal change that uses one
keeps the chains as they are.

After a metal-only change you receive a new GDS that differs from the release's in the metal and
via layers only, the same LEF, and a new netlist, SPEF and timing models of both grades. The
change's own sign-off holds it to the release's base layers (the instance names, masters,
places and orientations of ``signoff/rru_base.manifest.gz``, fill and taps included), pins, pin
order and outline. A change that needs more cells than the spares near its logic hold, a new
macro, a pin, another threshold flavour or a cell moved, needs a base-layer release.

The spares move the rest of the layout a little, so the models' arcs move against release 1.3's.
Of the 144 arcs that ``make views-compare`` compares a corner, 128 moved by more than 5 ps at SS
and 117 at FF (run 011), alike in both grades' models. The largest moves of each kind:

==================  ==========================  ==========  ==========  ======
Pin                 Arc                         1.3         1.4         Corner
==================  ==========================  ==========  ==========  ======
``dec_ready``       setup, falling              -83.21 ps   1.06 ps     SS
``pix_tdata[0]``    hold, falling               210.60 ps   128.79 ps   SS
``dec_valid``       clock to output, rising     527.98 ps   473.14 ps   SS
``dec_ready``       setup, falling              -67.75 ps   -21.34 ps   FF
``pix_tdata[0]``    hold, falling               126.00 ps   86.88 ps    FF
``dec_valid``       clock to output, rising     295.82 ps   268.95 ps   FF
==================  ==========================  ==========  ==========  ======

The models were checked against the routed block in both grades, 324 of 324 checks passed, with
the largest arc difference 0.53 ps at SS and 0.31 ps at FF, and the LEF equals release 1.0's
apart from its first line. Hold at the block's own pins and inside it is met by 6.9 ps or more at
FF in every mode of both grades, since the routed hold stage now times each sign-off mode. With
the workload at the typical corner the block draws 55.58 mW at 941 ps and 59.74 mW at 833 ps
(estimates), of which the spares take 0.20 mW at 941 ps, nearly all in the spare flops' clock
pins.

Release 1.3
-----------

Release 1.3 signs off one layout as two speed grades for two chips. The 1.0625 GHz grade
(``rru``) runs ``core_clk`` at 941 ps, as the earlier releases do, and the 1.2 GHz grade
(``rru_1200``) runs it at 833 ps. The block is synthesized and laid out against the 1.2 GHz
grade's functional constraints, and the one layout is then timed at both grades. The RTL is that
of release 1.2.

Both chips take the same ``rru.gds``, ``rru.lef``, ``rru.v`` and ``rru.spef``. The timing models
and the constraints belong to one grade each, and ``make views`` writes both sets into the views
folder:

=====================  ===================================  ============================================
View                   1.0625 GHz chip                      1.2 GHz chip
=====================  ===================================  ============================================
timing models          ``rru_ss.lib``, ``rru_ff.lib``       ``rru_1200_ss.lib``, ``rru_1200_ff.lib``
Liberty libraries      ``rru_ss``, ``rru_ff``               ``rru_1200_ss``, ``rru_1200_ff``
functional mode        ``rru_func.sdc``                     ``rru_1200_func.sdc``
scan shift mode        ``rru_shift.sdc``                    ``rru_1200_shift.sdc``
=====================  ===================================  ============================================

Every model describes the cell ``rru``, which is the netlist's module, so read the two models of
your own chip's grade and no others. A model's arcs count from the clock pin and do not depend on
the period, so the two grades' models carry the same arcs (see Building the views for the test on
the release 1.2 layout). The grades differ in their constraints, which set the period, the port
budgets and the bound on the crossings and the reset pins. Time the 1.2 GHz chip with
``rru_1200_func.sdc`` and ``rru_1200_shift.sdc``, never with the 1.0625 GHz files, which time it
at 941 ps.

Nothing changes at the pins. The layout is placed and routed from the floorplan and the pin
placement of releases 1.0 to 1.2, so the outline, the pins, their layers and order and the supply
grid stay as they are, and the pin map of this guide holds for both chips. The LEF must equal
release 1.0's apart from its first line, which names its sources, and ``make views-compare``
fails where it does not (see Building the views).

The layout is new, so take the Liberty, netlist, SPEF and GDS of release 1.3 together. Of the 144
arcs that ``make views`` compares a corner, 123 moved by more than 5 ps at SS and 117 at FF against
release 1.2 (``make views-compare`` on the layout of run 010). Most input arcs moved because the
data inputs are now padded for hold on their own nets and the route stage no longer pads the
registers behind them, so the ports' setup arcs fell and their hold arcs rose. The largest moves
of each kind, in both grades' models alike:

==================  ==========================  ==========  ==========  ======
Pin                 Arc                         1.2         1.3         Corner
==================  ==========================  ==========  ==========  ======
``dec_ready``       setup, falling              73.12 ps    -83.21 ps   SS
``dec_ready``       hold, rising                80.26 ps    187.13 ps   SS
``dec_valid``       clock to output, falling    590.87 ps   516.58 ps   SS
``dec_ready``       setup, falling              3.90 ps     -67.75 ps   FF
``dec_ready``       hold, rising                79.46 ps    126.45 ps   FF
``dec_valid``       clock to output, rising     332.83 ps   295.82 ps   FF
==================  ==========================  ==========  ==========  ======

A hold arc of 187 ps at the pin stands for the block's own budget of 0 ps from the mean clock
arrival (276 ps at SS on the release 1.3 layout), so a neighbour that meets the budget of section
Port budgets meets it.
The models were checked against the routed block in both grades, 324 of 324 checks passed, with
the largest arc difference 0.49 ps at SS and 0.33 ps at FF.

With the workload at the typical corner the block draws 55.48 mW at 941 ps and 59.62 mW at
833 ps (estimates, since the SRAMs' models are typical-only), within 58.0 and 63.8 mW (run 010).
Hold at the block's own pins is met by 1.1 ps at FF in both grades, from ``scan_in[1]`` to the
first flop of its chain in shift mode, and by 5.1 ps or more elsewhere. A top that times the block
flat, where hold can read a few ps worse than on the block alone, should pad ``scan_in[1]`` at the top.

The budgets of each grade count from the mean clock arrival at the registers, as in section Port
budgets. The 1.2 GHz grade gives every core-clock port the share of the period that it has at
1.0625 GHz, since the neighbours are closed at the same clock.

=====================  ==========  ==========  ==========  ==========
Interface              1.0625 GHz              1.2 GHz
---------------------  ----------------------  ----------------------
\                      Input       Output      Input       Output
=====================  ==========  ==========  ==========  ==========
side information       420 ps      420 ps      372 ps      372 ps
current pixels         470 ps      420 ps      416 ps      372 ps
reference windows      330 ps      420 ps      292 ps      372 ps
fetch requests         420 ps      420 ps      372 ps      372 ps
decisions              420 ps      420 ps      372 ps      372 ps
scan, core chains      420 ps      420 ps      372 ps      372 ps
register ring          2.0 ns      2.0 ns      2.0 ns      2.0 ns
=====================  ==========  ==========  ==========  ==========

The ring ports count from ``ring_clk`` at 5.0 ns in both grades. The uncertainty (28 ps for setup
and 8 ps for hold) and the minimum budgets of 0 are the same. The reset pins and the paths between
the two clocks are held to one core period, 941 ps in the 1.0625 GHz grade and 833 ps in the
1.2 GHz grade. In the shift mode both grades run both clocks at 10 ns with 2.0 ns at every port,
and keep their own bound of one core period on the crossings and the reset pins.

Release 1.2
-----------

Release 1.2 clocks register groups through clock gates in place of hold selects (Cornwallite-RRU
specification, section Register clock gating). The block was laid out again from the release 1.0
floorplan, so the outline, the pins, their layers and order and the supply grid are those of
releases 1.0 and 1.1. The LEF from ``make views`` equals release 1.0's apart from its first line,
which names its sources (``make views-compare``, run 008). Nothing changes at the ports, but
``req_data`` keeps an older record while ``req_valid`` is low, where the interface gives it no
meaning.

The layout is new, so take the Liberty, netlist, SPEF and GDS together. Of the 144 arcs that
``make views`` compares a corner, 129 moved by more than 5 ps at SS and 135 at FF against
release 1.1. The largest moves of each kind:

==================  ==========================  ==========  ==========  ======
Pin                 Arc                         1.1         1.2         Corner
==================  ==========================  ==========  ==========  ======
``dec_ready``       setup, falling              -14.45 ps   73.12 ps    SS
``ref_tvalid``      setup, rising               2.78 ps     87.94 ps    SS
``ref_tvalid``      setup, rising               -26.48 ps   16.45 ps    FF
``pix_tdata[127]``  hold, rising                103.84 ps   161.59 ps   SS
``ref_tlast``       hold, rising                84.65 ps    110.57 ps   FF
``scan_out[15]``    clock to output, max rise   558.31 ps   493.20 ps   SS
``scan_out[16]``    clock to output, max rise   143.97 ps   173.48 ps   FF
==================  ==========================  ==========  ==========  ======

The setup arcs of ``ref_tvalid``, ``pix_tvalid`` and ``dec_ready`` grew because these pins now
reach clock-gate enables, which must settle before the gate's earlier clock. Every port still meets
its budget in the sign-off (run 008). The power with the workload at the typical corner is
55.4 mW against 63.8 mW for release 1.1, an estimate, since the SRAMs' power is what their
Liberty and the specification's 3 mW state. The core scan chains hold 1,105 or 1,106 flops, as in release 1.1,
but the flow now stitches them all, by clock leaf.

Release 1.1
-----------

Release 1.1 adds register 0x003, the frame counts (Cornwallite-RRU interface, section Frame
counts). It was made as an ECO on the release 1.0 layout (run 007), so the outline, the pins and
their order, the supply grid and the place and master of every 1.0 cell are those of release 1.0,
and the LEF is the same file apart from its first line, which names its sources. The ECO adds 406
cells, 51 of them flops, and routes 406 new nets and 500 changed ones. ``make eco-views`` builds
the views of release 1.1 into ``build/eco/rru/views``, checks them as ``make views`` checks those of
1.0, holds the LEF equal to 1.0's, and lists the model arcs that moved. Take the new Liberty, netlist,
SPEF and GDS together, since the arcs below changed.

Of the 144 arcs that ``make views`` compares a corner, 38 moved by more than 1 ps at SS and 19 at
FF, through the new loads on clock leaves and on the ``dec_ready`` path. These moved by more than
3 ps (``make eco-views``, run 007):

==================  ==========================  ==========  ==========  ==========  ==========
Pin                 Arc                         SS, 1.0     SS, 1.1     FF, 1.0     FF, 1.1
==================  ==========================  ==========  ==========  ==========  ==========
``dec_ready``       hold, falling               117.43 ps   129.11 ps   90.01 ps    96.41 ps
``pix_tlast``       setup, rising               -17.66 ps   -8.57 ps    -32.53 ps   -28.60 ps
``pix_tlast``       setup, falling              -17.40 ps   -9.98 ps    -27.37 ps   -23.25 ps
``pix_tlast``       hold, rising                131.24 ps   124.27 ps
``pix_tlast``       hold, falling               157.10 ps   151.84 ps
``pix_tuser[15]``   setup, rising               -5.76 ps    -2.41 ps
``pix_tuser[15]``   setup, falling              -1.45 ps    1.59 ps
``dec_valid``       clock to output, max rise   587.10 ps   591.12 ps
``dec_valid``       clock to output, max fall   581.39 ps   585.44 ps
``dec_valid``       clock to output, min rise   507.59 ps   510.84 ps
``dec_valid``       clock to output, min fall   502.13 ps   505.20 ps
``scan_out[0]``     clock to output, max rise   511.78 ps   518.68 ps   288.48 ps   292.26 ps
``scan_out[0]``     clock to output, max fall   520.56 ps   527.39 ps   293.75 ps   297.93 ps
``scan_out[0]``     clock to output, min rise   445.77 ps   451.99 ps   252.49 ps   255.90 ps
``scan_out[0]``     clock to output, min fall   454.08 ps   460.24 ps   257.05 ps   260.82 ps
==================  ==========================  ==========  ==========  ==========  ==========

An empty cell moved by 3 ps or less. Every port still meets its budget in the sign-off of the ECO
layout (run 007).

The new flops join ungated leaves of ``core_clk``, which adds up to a few ps of arrival at the
registers of those leaves. The core scan chains hold 1,105 flops (chains 0 to 2, 6 and 9 to 15) or
1,106 (chains 3 to 5, 7 and 8), and shift in one cycle more than their flops. Chains of 1,105 flops
invert the bit and chains of 1,106 keep it. The ring chain is unchanged.

Views
-----

``make views`` writes the views into ``build/rru/views`` from the final layout (see Building the
views). The sizes are those of the release layout. The table gives the 1.0625 GHz grade's models and
constraints. Those of the 1.2 GHz grade stand beside them with the prefix ``rru_1200`` (see Release
1.3).

================================  ========================================================  =======
File                              Contents                                                  Size
================================  ========================================================  =======
``rru.gds``                       the layout as signed off, a copy of the final stream      168 MB
``rru.lef``                       abstract with the L, the pins and the obstructions        146 kB
``rru_ss.lib``, ``rru_ff.lib``    timing models of the slow (SS) and the fast (FF) corner   2.2 MB
``rru.v``                         netlist of the layout                                     11 MB
``rru.spef``                      parasitics of the final extraction, for both corners      111 MB
``rru_func.sdc``                  constraints of the functional mode                        1.2 MB
``rru_shift.sdc``                 constraints of the scan shift mode                        0.45 MB
``rru_pins.rst``                  the pin map of this guide                                 3 kB
================================  ========================================================  =======

ASAP7 has one set of extraction rules, so the one SPEF serves both corners. The netlist leaves out
the filler and tap cells, which have no connections and no timing view. The GDS holds them.

Outline and notch
-----------------

The bounding box is 291.6 x 181.44 um with its origin at the lower-left corner. The notch takes the
box east of x = 174.96 um and above y = 90.72 um (116.64 x 90.72 um), so the L covers 42,326.3 um2
in two rectangles.

===========  ===============  ===============
Rectangle    x (um)           y (um)
===========  ===============  ===============
lower band   0 to 291.6       0 to 90.72
west arm     0 to 174.96      90.72 to 181.44
===========  ===============  ===============

The LEF gives the box as its ``SIZE``, and the L as two ``OVERLAP`` rectangles and as obstructions
on M1 to M8. Nothing of the block lies in the notch on any layer. The pins on the notch's two inner
edges end at its boundary and reach 0.3 um into the L.

The kit's technology LEF has its ``OVERLAP`` layer commented out. OpenROAD then drops the
``OVERLAP`` rectangles with the warning ODB-0176 and sees only the box. Read the abstract with a
copy of the technology LEF in which the layer's three lines are restored. With such a copy the
router reads both rectangles. Note that OpenROAD's ``check_placement`` passed an SRAM placed over
the L as readily as one placed in the notch, so it does not tell you whether the column is clear of
the block. Check the column against the two rectangles yourself.

Pins
----

Every signal pin is a rectangle 0.3 um deep that lies on its edge inside the L. Pins on vertical
edges use M4 and M6 and pins on horizontal edges M5 and M7, alternating from pin to pin. The table
gives the pins' centres along their edge. It is generated from the final layout by ``flow/lef.py``
(``make views-doc``), and ``make views`` fails while it differs from the layout.

The reference stream is split over both of the notch's inner edges, so that each half lands beside
the window buffer without turning the inner corner. ``ref_tdata[255:128]`` is on the notch's west
edge, below the ``req_*`` pins, and ``ref_tdata[127:0]`` with ``ref_tvalid``, ``ref_tready``,
``ref_tlast`` and ``ref_tuser`` is on its lower edge. Both halves must come from the same beat.

.. pin map, generated by flow/lef.py from the final layout

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - bits
     - layers
     - along the edge (um)
   * - west
     - ``pix_tvalid``
     -
     - M4
     - y = 4.284
   * - west
     - ``pix_tready``
     -
     - M6
     - y = 4.880
   * - west
     - ``pix_tlast``
     -
     - M4
     - y = 5.484
   * - west
     - ``pix_tuser``
     - 0 to 15
     - M4, M6
     - y = 6.096 to 14.892
   * - west
     - ``pix_tdata``
     - 0 to 127
     - M4, M6
     - y = 15.504 to 90.444
   * - west
     - ``si_valid``
     -
     - M4
     - y = 91.068
   * - west
     - ``si_ready``
     -
     - M6
     - y = 91.728
   * - west
     - ``si_data``
     - 0 to 127
     - M4, M6
     - y = 92.364 to 177.104
   * - south
     - ``ring_in_valid``
     -
     - M5
     - x = 46.812
   * - south
     - ``ring_in_data``
     - 0 to 63
     - M5, M7
     - x = 47.440 to 84.540
   * - south
     - ``ring_out_valid``
     -
     - M7
     - x = 85.136
   * - south
     - ``ring_out_data``
     - 0 to 63
     - M5, M7
     - x = 85.692 to 122.832
   * - south
     - ``ring_clk``
     -
     - M5
     - x = 123.468
   * - south
     - ``ring_rst_n``
     -
     - M7
     - x = 124.176
   * - south
     - ``core_clk``
     -
     - M5
     - x = 124.908
   * - south
     - ``core_rst_n``
     -
     - M7
     - x = 125.584
   * - south
     - ``test_mode``
     -
     - M5
     - x = 126.300
   * - south
     - ``scan_en``
     -
     - M7
     - x = 126.992
   * - south
     - ``scan_in``
     - 0 to 16
     - M5, M7
     - x = 127.740 to 139.068
   * - south
     - ``scan_out``
     - 0 to 16
     - M5, M7
     - x = 139.792 to 151.120
   * - south
     - ``dec_valid``
     -
     - M5
     - x = 151.788
   * - south
     - ``dec_ready``
     -
     - M7
     - x = 152.400
   * - south
     - ``dec_data``
     - 0 to 127
     - M5, M7
     - x = 152.988 to 230.544
   * - notch west edge
     - ``ref_tdata``
     - 128 to 255
     - M4, M6
     - y = 94.908 to 144.144
   * - notch west edge
     - ``req_valid``
     -
     - M4
     - y = 148.716
   * - notch west edge
     - ``req_ready``
     -
     - M6
     - y = 149.136
   * - notch west edge
     - ``req_data``
     - 0 to 63
     - M4, M6
     - y = 149.580 to 177.232
   * - notch lower edge
     - ``ref_tvalid``
     -
     - M5
     - x = 179.148
   * - notch lower edge
     - ``ref_tready``
     -
     - M7
     - x = 179.600
   * - notch lower edge
     - ``ref_tlast``
     -
     - M5
     - x = 179.964
   * - notch lower edge
     - ``ref_tuser``
     - 0 to 15
     - M5, M7
     - x = 180.368 to 186.492
   * - notch lower edge
     - ``ref_tdata``
     - 0 to 127
     - M5, M7
     - x = 186.896 to 238.524
   * - over the L
     - ``VDD``
     - 54 straps
     - M9
     - x = 3.476 to 288.360
   * - over the L
     - ``VSS``
     - 53 straps
     - M9
     - x = 4.860 to 285.660

.. end of pin map

Supplies
--------

The block's supply pins are its M9 straps, 54 of ``VDD`` and 53 of ``VSS``, each 0.4 um wide. They
run north to south, one strap of each net every 5.4 um, with the two nets 2.7 um apart. West of
x = 174.96 um they span the height of the block (y = 2.15 to 179.29 um), and east of it they end at
y = 90.68 um, below the notch. Stacked vias join them to the cells' M1 and M2 rails, and M8 straps
join them to each SRAM's own grid.

The block's static IR drop is 0.76% of the rail (5.3 mV) in run 006. It is an estimate that assumes
every strap is held at the rail, because the supplies were fed over every M9 pin shape. The
specification holds the block to 3% per rail with each SRAM counted at 3 mW. Whatever the chip's
grid and bumps drop on the way to the straps comes on top of the block's own share, so feed every
strap and keep the sum within the chip's budget.

Layout figures
--------------

The figures below are those of the delivered layout, release 1.5 (run 013). They change with every
layout, and the sections that follow refer to them. The arrivals are those of the rising edge at
the registers, counted from the block's pin driven ideally and without derates, as ``make views``
measures them. The sign-off counts from the pin driven by the constraints' ``BUFx2`` cell, which
adds that cell's delay, and gives the port registers' distance from its own mean.

================================================  ============================  ============================
Figure                                            SS                            FF
================================================  ============================  ============================
``core_clk`` arrival: earliest, mean, latest      228.2, 249.4, 262.4 ps        139.2, 152.5, 163.7 ps
``ring_clk`` arrival: earliest, mean, latest      114.1, 115.7, 117.2 ps        72.8, 74.1, 77.0 ps
``core_clk`` mean arrival, sign-off's count       257.5 ps                      156.3 ps
port registers from the mean, sign-off's count    within 16.0 ps                within 10.6 ps
================================================  ============================  ============================

=======  ================================================  ====================  ==================
Chains   Flops                                             Shift cycles          Polarity
=======  ================================================  ====================  ==================
0 to 15  1,115 in chains 1, 2, 5, 6, 9, 10, 13 and 14,     one more than flops   the chains of
         1,114 in the others                                                     1,115 flops invert
16       850                                               851                   keeps the bit
=======  ================================================  ====================  ==================

For another layout, ``make views`` prints the arrivals, the sign-off's ``clocks`` check gives its
mean and the port registers' distance from it, and ``python3 scripts/scan_chains.py
build/rru/final/rru.v`` gives each chain's flops, shift cycles and polarity.

Clocks
------

Each clock's tree lies inside the block and starts at its pin. ``make views`` prints the arrival of
the rising edge at the registers at both corners (earliest, mean and latest register), counted from
the pin driven ideally and without derates, and keeps it in ``VIEWS_DIR/work/arcs_flat_ss.txt`` and
``arcs_flat_ff.txt``. Its mean is earlier than the sign-off's by about the driving cell's delay. It
also checks that each model's maximum clock tree path lies within its tolerance of the latest
register's arrival.

The port budgets count from the mean arrival, so balance the top's tree to the mean. A neighbour's
registers should be clocked the mean arrival that ``make views`` prints after ``core_clk`` reaches
the block's pin. A tree builder that takes the model's clock tree path as the pin's insertion
balances to the latest register instead, later than the budgets assume by the distance from the mean
to the latest register.

The flow's own layout report (``make layout-report``) keeps the driving cell on the clock port as
well. The skew is the same either way.

Timing models
-------------

Each model was written in a session that loaded its own corner alone, from the routed database with
that corner's parasitics, propagated clocks and the functional constraints without their driving
cells. Its arcs therefore carry the clock insertion as the top sees it, counted from the clock pin.
The setup and hold arcs include the block's derates, and the clock-to-output arcs include none. Time
the models with the functional mode's global derates, as the block itself is timed::

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

With those derates, and the clock pins driven by your tree rather than by a driving cell, every arc
that ``make views`` compares lies within 0.5 ps of the routed block (see Building the views).

The models come from the functional mode, in which ``scan_en`` and ``test_mode`` are held low, so
they have no arcs on those two pins. Both modes hold them constant. To time the shift mode in
detail, use ``rru_shift.sdc`` with the netlist and the SPEF. The unused inputs ``si_data[127:67]``
and the outputs that carry constant zeros, ``req_data[63:51]`` and ``dec_data[127]``, have no arcs
either.

Port budgets
------------

The constraints give every port a budget against its clock's mean arrival at the block's
registers. In the views' constraints each budget names a reference register whose clock arrives
at about the mean at both corners, and ``make views`` prints that register's arrival beside the mean.
The port registers sit within the distance from the mean that section Layout figures gives, against
the specification's 47 ps.

The budgets of the 1.0625 GHz grade's functional mode are these (section Release 1.3 gives the
1.2 GHz grade's). An input's budget is its latest arrival after the
mean clock arrival. An output's budget is the time that the outside needs before the next edge.

=====================  ======================================  ==============================  ======  =======
Interface              Inputs                                  Outputs                         Input   Output
=====================  ======================================  ==============================  ======  =======
side information       ``si_valid``, ``si_data``               ``si_ready``                    420 ps  420 ps
current pixels         ``pix_tvalid``, ``tdata``, ``tlast``,   ``pix_tready``                  470 ps  420 ps
                       ``tuser``
reference windows      ``ref_tvalid``, ``tdata``, ``tlast``,   ``ref_tready``                  330 ps  420 ps
                       ``tuser``
fetch requests         ``req_ready``                           ``req_valid``, ``req_data``     420 ps  420 ps
decisions              ``dec_ready``                           ``dec_valid``, ``dec_data``     420 ps  420 ps
scan, core chains      ``scan_en``, ``test_mode``,             ``scan_out[15:0]``              420 ps  420 ps
                       ``scan_in[15:0]``
register ring          ``ring_in_valid``, ``ring_in_data``,    ``ring_out_valid``,             2.0 ns  2.0 ns
                       ``scan_in[16]``                         ``ring_out_data``,
                                                               ``scan_out[16]``
=====================  ======================================  ==============================  ======  =======

The ring ports count from ``ring_clk`` (5.0 ns) and all others from ``core_clk`` (941 ps). Every
minimum budget is 0, so an input must hold until the mean clock arrival. Setup uncertainty is 28 ps
and hold uncertainty 8 ps. Measured from the clock at the block's pin, add the mean arrival that
``make views`` prints (section Clocks) to each budget, for example to the 420 ps of ``si_data`` at
SS. In the shift mode both clocks run at 10 ns and every port has 2.0 ns.

The reset pins have no budget against a clock. Each must reach its synchronizer within one core
period (941 ps), and no hold check applies to them. Paths between the two clocks are held to 941 ps
inside the block.

Resets
------

Both resets are active low, asserted asynchronously and released in the block through a
synchronizer of their own domain.

==============  ==========================  ==========================================
Reset           Minimum length              Effect
==============  ==========================  ==========================================
``core_rst_n``  24 ``core_clk`` cycles      empties the core pipelines, keeps the tables
``ring_rst_n``  8 ``ring_clk`` cycles       empties the ring pipeline
==============  ==========================  ==========================================

Both clocks must run while either reset is low. Either reset may be applied alone. Every ready and
valid output of a domain is low from the third rising edge after its reset pin falls until the fifth
after it rises, so no transfer happens at a port while the logic behind it is in reset. After a core
reset the block sends a flush request for the window stream and then one for the pixel stream, and
drops every stream beat until that stream's flush has been accepted. It also drops side information
until a frame-start record finds a committed bank, so the host must commit a bank again before the
next frame. In test mode each reset pin drives its domain reset directly. The full rules are in the
Cornwallite-RRU specification, section Clocks, resets and modes.

Neighbours
----------

The block relies on its neighbours for the following (Cornwallite-RRU interface, sections Fetch
requests, Streams and Integration notes).

* The reference cache and the pixel source answer each request in request order, with the first
  beat within 64 cycles of the request and the other beats following without gaps. A window answer
  is 32 beats on ``ref_*`` and a pixel answer 16 beats on ``pix_*``, with
  ``tlast`` on the last beat and the macroblock address in ``tuser``. Slower answers keep the block
  working but lose the throughput of 260 cycles per refined macroblock.
* The request router accepts a flush request (``req_ready`` high) only once every earlier answer of
  that stream has been transferred.
* The decision consumer takes one record per output macroblock, in raster order. A passed
  macroblock follows the previous decision within 4 cycles while ``dec_ready`` is high.
* The ring host writes a bank whole, commits it and only then writes the other bank, and commits
  again after a core reset. It spaces accesses to the node by 16 ``ring_clk`` cycles or retries on the
  status busy. Every frame returns on ``ring_out_*`` exactly 12 ``ring_clk`` cycles after it entered,
  since the ring has no backpressure.

Scan and test mode
------------------

Scan replaces every flop with an SDFH scan flop, except the two flops with asynchronous clear in
each reset synchronizer, which stay out of the chains. The two plain flops of each synchronizer are
scan flops in the chains. Chains 0 to
15 are clocked by ``core_clk`` and chain 16 by ``ring_clk``, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. You shift them in the mode ``shift``, with ``scan_en`` and ``test_mode`` high and
both clocks at 10 ns. Both pins are static within a mode, and the clock gates take ``scan_en`` as
their test enable. The core chains are stitched by clock leaf once the clock tree is built, so
most neighbours in a chain share a leaf. The core chains are balanced, so their length follows the
core flop count. Every chain shifts in one cycle more than its flops, and section Layout figures
gives each chain's length and polarity.

Routing over the block
----------------------

Inside the block, signals use M1 to M7 (the pins M4 to M7) and the supply grid M8 and M9. The LEF
obstructs M1 to M8 over the L, so the top routes nothing over the block below M9. M8 is obstructed
as well as M1 to M7, because the block's own M8 straps join the M9 straps to each SRAM's grid. M9 over the L
carries only the supply straps, which are pins, and should be left to the chip's supply connection.
The notch is free on every layer for the reference cache's column.

Building the views
------------------

``make views`` reads ``build/rru/final``, which ``make layout-final`` writes, and never lays the
block out itself. It builds every view that is missing or older than the final layout and then runs
the check.

=================  ======================================================================
Target             Result
=================  ======================================================================
``views``          the views of both grades in ``build/rru/views``, then their check
``views-doc``      the pin map of the present layout in this guide
``views-compare``  the views, then the LEF held to release 1.0's and the arcs that moved
=================  ======================================================================

You can set ``FLOW_DIR`` (default ``build/rru``), ``VIEWS_DIR`` (default ``FLOW_DIR/views``),
``VIEWS_THREADS`` (default 4) and ``VIEWS_TOLERANCE`` (default 2 ps) on the command line. Each router
session writes its log to ``VIEWS_DIR/log``, and the intermediate files go to ``VIEWS_DIR/work``.
A run from no views of both grades took 51 s with ``make -j 2 views`` and 1 min 20 s without
``-j``, on the release 1.2 layout of run 008 beside other runs.

The LEF is the router's own abstract, written with every layer in use closed over the box, whose
obstructions ``flow/lef.py`` replaces by the L. The pins are taken from the abstract unchanged. Each
mode's constraints are read on the routed layout with both corners and the clock tree in place, and
written back with every budget resolved, so that they read no other file.

``scripts/check_views.py`` exits with 1 on any of these:

* a GDS, netlist or SPEF that differs from the final file
* a LEF whose class or size differs from the layout, whose ``OVERLAP`` or M1 to M8 obstructions do
  not cover exactly the L, that obstructs the notch or any other layer, or whose pins differ from
  the DEF in name, direction, layer or rectangle
* constraints of either grade that read another file, or whose worst endpoints (20 of each path
  group, setup and hold, at each corner) differ by more than 0.01 ps from those of the grade's
  own constraints of the mode
* a model of either grade whose library is not named after its file (``rru_1200_ss`` for
  ``rru_1200_ss.lib``) or that describes a cell other than ``rru``
* a model whose setup, hold or clock-to-output arc, for a rising or a falling edge at one of 36
  ports of every interface, differs from the routed block's timed with the same grade's
  constraints by more than the tolerance, or whose clock tree path differs from the latest
  register's arrival
* a pin map in this guide that differs from the layout

On a copy of the release views with ``dec_valid`` moved 1 um along its edge in the LEF and a
``source`` line added to the functional SDC, the check failed on the pin's shape, the pin count
and the SDC (166 passed, 3 failed, exit 1). An old pin map in this guide failed it as well.

Both sides are timed with zero budgets and no uncertainty, so that each slack gives the arc itself.
The routed block reads the functional constraints without budgets and driving cells. The model sits
in a wrapper with the block's ports and gets the same clocks, loads, modes and global derates. The
check prints the arcs as a table, of which these are the first lines on the present layout::

   port               arc                        ss flat  ss model   diff   ff flat  ff model   diff  result
   ---------------------------------------------------------------------------------------------------------
   dec_data[0]        clock_to_output_max_fall    524.68    524.80  +0.12    299.41    299.51  +0.10  ok
   dec_data[0]        clock_to_output_max_rise    535.35    535.50  +0.15    299.58    299.87  +0.29  ok
   dec_data[0]        clock_to_output_min_fall    450.57    450.21  -0.36    259.38    259.19  -0.19  ok
   dec_data[0]        clock_to_output_min_rise    459.62    459.33  -0.29    259.38    259.33  -0.05  ok

Of the 144 arcs at each corner, the largest difference on the release layout is 0.49 ps
(``dec_valid``, rising clock-to-output at SS). The tolerance of 2 ps lies well below the errors
that the usual traps give, such as the 17.4 ps that the constraints' driving cell on the clock port
adds to the clock arrival here.

The views of both grades were built and checked on the release 1.2 layout of run 008, and all 324
items passed. The largest arc difference was 0.46 ps at SS (``req_valid``, rising clock-to-output)
and 0.34 ps at FF (``scan_out[0]``, falling clock-to-output) in each grade. The two grades' arcs
were equal, and their models differed only in the library names and in the rounding of one FF
value. The 1.0625 GHz grade's constraints and models equalled those that the single-grade scripts
and constraints of release 1.2 had written from the same layout database, apart from their first
lines.

Damaged 1.2 GHz views were then made from a copy of those. The late rising clock-to-output table of
``req_valid`` in ``rru_1200_ss.lib`` was moved 10 ps later, ``rru_1200_ff.lib`` was given the
library name ``rru_ff``, and ``core_clk`` in ``rru_1200_shift.sdc`` was set to 9 ns. ``make views``
on the copy timed the two models and the shift constraints again and failed on exactly those three
items (321 passed, 3 failed):

======================================  ===========================  =============================
Item                                    Expected                     Found
======================================  ===========================  =============================
``rru_1200_shift`` endpoints            as the source, 208           40 differ
``rru_1200_ff.lib`` names               library ``rru_1200_ff``      library ``rru_ff``
``req_valid`` max rise at SS            within 2 ps of 497.98 ps     508.94 ps (+10.96 ps)
======================================  ===========================  =============================

The table moved by 10 ps and the arc by 10.5 ps, since the model is timed with the 5% late
derate.

``make views-compare`` builds and checks the views first. It then compares them with an earlier
release's views, which you name with ``LEF_VIEWS`` (release 1.0's folder) and ``ARC_VIEWS`` (the
previous release's). It fails when the LEF differs from release 1.0's in any line but the first,
and it lists every model arc that moved by more than 5 ps, for each grade against the previous
release's 1.0625 GHz models. The lists go to ``VIEWS_DIR/work/arcs_moved.txt`` and
``arcs_moved_1200.txt``.

Estimates and open items
------------------------

Every port is registered at the block's edge (Cornwallite-RRU interface), so no port arc passes
through an SRAM and the models do not rest on the SRAMs' views. The SRAMs have typical timing only,
and the figures of release 1.5 that rest on them are estimates: the internal setup slack of
+111.0 ps at 941 ps and +18.2 ps at 833 ps (SS), the hold slack of +8.4 ps at FF, the power of
55.89 mW and 60.09 mW at the typical corner, and the IR drop of 0.74% and 0.84% (run 013). DRC ran
on sampled windows of the die's 570 (run 013 gives the draws).

The known weaknesses of the delivered release are listed in the README, section Open items. The one
that touches the integrator is the IR figure, which assumes every strap held at the rail.
