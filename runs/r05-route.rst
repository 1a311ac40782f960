===========================================
r05: routing, the reserved bands and ports
===========================================

The clock-tree layout of r04 was routed on M2 to M7 with the platform's 0.25 capacity reduction on every layer
(build ``flow2``), repaired on global routes at SS and FF, routed in detail and filled. The second run (``flow2/r2``)
carries the two fixes below and is the layout that sign-off judged last.

Global route
============

Global routing ended without overflow in both runs. The first routes overflowed 7,211 tracks (6,382 in the second
run), and two extra rounds cleared them. The tightest gcells lie at the mouth of the gap between B5 and B4 in the
south row, at 93% of what detailed routing can fill. The congestion map (``doc/pictures/congestion.png``) is drawn by
OpenROAD's own global router on the same layout, which also ended without overflow at 21.5% usage. It shows the lane
band between the west bank columns as the busiest region, where the crossbar wires cross two columns.

=================================  ===============  ===============
figure                             ``flow2``        ``flow2/r2``
=================================  ===============  ===============
overflow at the end                0                0
usage of all layers                21.4%            21.4%
wire length at global route        450,243 um       441,205 um
``clk_core`` setup at GR, SS       +0.7 ps          -38.8 ps
the same after repair on GR        +0.6 ps          +29.7 ps
hold at GR after repair, FF        +10.2 ps         +10.3 ps
=================================  ===============  ===============

Both were judged nearly met at global route, so detailed routing went ahead. The kit's technology LEF has no antenna
rule and the platform no diode cell, so no antenna repair applies.

Detailed route
==============

The router closed in six rounds with no violation left (4,599, 846, 241, 68, 33, 0) in about 4 s of wall time on 8
threads. Extracted timing after routing and fill:

=================================  ===============  ===============
figure                             ``flow2``        ``flow2/r2``
=================================  ===============  ===============
``clk_core`` setup, SS             +5.3 ps          +36.6 ps
``clk_core`` hold, FF              +10.1 ps         +10.3 ps
``clk_ring`` hold, FF              +11.6 ps         +12.6 ps
router violations                  0                0
signal shapes on M7 in the bands   18               0
slice registers moved              0                0
SLVT share of the cells            6.6%             9.8%
=================================  ===============  ===============

The ``path delay`` group read -6 and -16 ps. It holds only the flow-mode paths from ``scan_mode`` to the reset-gated
ports that r04 describes, which sign-off does not time at 941 ps.

Reserved bands
==============

The floorplan check, extended to the routed nets, found 18 signal wires and vias of five nets on M7 inside the
reserved bands of the first run, all between the die edge and the core's south edge (y below 2.16 um):

.. code-block:: text

   signal wiring on M7 in the reserved bands: 18 shapes
   FAIL 18 signal wires or vias lie on M7 in the reserved bands, such as M7 at x 53.264 um

The floorplan drew its M7 obstructions over the core alone, and the router used the 2.16 um margin below it for nets
near the south pins. The top level needs each band from one die edge to the other, so the obstructions now span the
die's full height. The second run has no signal shape in the bands and keeps 64.23 um of free M7 against the 63.97 um
of a third of the core and the margin.

Port buffers
============

Sign-off's ``electrical`` check failed the first run on 12 ports that meet logic with no buffer between
(``ring_capture``, ``ring_shift``, ``ring_si``, ``ring_update``, ``rst_core_n`` and 7 more). The detailed placement now
puts a buffer on every port before its repair, 170 on inputs and 85 on outputs, and none on the clock ports. The
ports' own registers still sit at their pins. The clock-tree stage of the second run ended 42 ps short in the lanes
(against +2.9 ps in the first), and its repair at global route took ``clk_core`` from -38.8 to +29.7 ps, so the two
runs differ by the path of the repair more than by the buffers.

Unchecked here: fill density, which neither the kit nor sign-off asks of a block.
