=====================================================
r51: third attempt of the part with 128-word memories
=====================================================

The trace (r49) puts the part's one marked edge in a bundle of the sounding ingest's nets that cross B3's outer half
on M6, from cells that the placer packs into the far half of gap 1-2 (807 of the unit's cells below 16 um, at 0.53 of
the area). The first two attempts changed the halves' arrangement and spacing (r44, r45) and the slice inset (r45).
The third uses a lever that those did not: a partial placement blockage where the crossing nets' cells cluster, so
that global placement moves part of the unit up the gap and the wires spread over more M6 rows. The cap held global
placement to 40% over 75.65 to 93.47 um by 2.16 to 16.0 um (gap 1-2 between the halos, below the cluster's median)
and was taken off before legalisation, since the row-end and tap cells under it fail the legalizer's check
(``place_blockages`` in the part's settings, ``flow/global_place.tcl``). The outline, pins, bands and macro places
stayed. The part was built with ``make GRADE=ram128 route`` from global placement on and judged at global route and
after detailed routing in the flow's own timing. Its replay (as ``make GRADE=ram128 route-trace`` runs it) is
``runs/r51/route_trace.txt``.

Result
======

The cap emptied the box (0.08 of its area against 0.53), but the unit did not move up the gap: global placement
took it west into gap 0-1 (median of its cells at x = 39.7 um against 82.8 um, and of its 64 write-data registers
at 39.4 um against 87.2 um). Its write bus to the sounding bank at the east edge now crosses B4 as well as B3, and
over B3's outer half the M6 rows from 14.25 to 23.94 um carry six to nine nets each, every one at its adjusted
capacity, but for the row between the two straps::

    (167, 28) 15.960-16.530 um:   10/9    nets  7
    (167, 32) 18.240-18.810 um:   10/9    nets  6  VSS 18.729-19.017
    (167, 39) 22.230-22.800 um:    8/8    nets  6
    (167, 40) 22.800-23.370 um:   10/9    nets  9

=========================================  ======================  ======================
figure (flow's own timing, SS)             release 1.7 (r48)       third attempt
=========================================  ======================  ======================
marked edges, first global route           1 (M6, by one track)    5 (M6, one track each)
edges still over after the incremental     0                       2
route
``clk_core`` setup, global route before    +11.25 ps               -3.49 ps
repair
``clk_core`` setup, global route           +4.19 ps                +2.85 ps
``clk_core`` setup, routed                 +11.64 ps               +6.16 ps
flow's ``path delay`` group, routed        -3.37 ps                -4.89 ps
``clk_core`` hold, routed, SS              +21.99 ps               +24.70 ps
hold buffers at global route               841                     870
router violations                          0                       0
global-route wire length                   462,857 um              450,332 um
=========================================  ======================  ======================

The attempt misses the edge on its own terms, so it was not finished: no ECO, spares or GDS, and its power was not
estimated. Release 1.7's database stays the part's released one, and the cap was taken out of the part's settings.

Cause of the miss
=================

The crossing demand is the unit's write bus and own nets on their way east, and its size does not depend on where
in the gap the cells stand: over a macro M6 is the only horizontal layer, and the router keeps the bundle near the
height of its pins. The cap moved the pins, not the bundle. The part's edge stays missed after three attempts, with
its best figure that of r45, r46 and r48 (one edge by one track on M6, none after the incremental route, a clean
detailed route). A lever that would shorten the bundle moves the sounding ingest as a whole, into the east region
beside the sounding bank, which brings its 64 input bits across the die in place of its 64 write bits; no attempt
was left for it.

Not checked
===========

The attempt's sign-off, power and IR were not run. Its ``clk_core`` figures are the flow's, not sign-off's.
