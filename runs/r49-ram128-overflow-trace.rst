=================================================================
r49: the global-route overflow of the part with 128-word memories
=================================================================

The router's final global-route report of release 1.7's layout of the part (r45, r46, r48) gives one gcell edge over
its adjusted capacity, by one track, on M6. The route stage stores the global route after its repair and incremental
route, and that stored route has no gcell over capacity. ``make GRADE=ram128 route-trace`` (``flow/route_trace.tcl``)
replays the stage's global route from the tree stage's database in a session of its own, with the route script's
layer adjustment (0.25 on M2 to M7), and reads the router's live grid at the state of the final report. Its first
route wrote the same congestion report as r48's route stage, byte for byte (sha256 ``2f491ade...``). The whole
output is ``runs/r49/route_trace.txt``. The build was release 1.7's (its tree stage equals r48's).

The edge
========

The marked gcell is (167, 32), 95.19 to 95.76 um by 18.24 to 18.81 um, where horizontal wires cross the west edge of
B3's outer half (``u_bank[3].u_sram.u_ram1``, 95.472 to 112.192 um by 2.160 to 23.760 um). The macro obstructs M1 to
M4, so over it M6 is the one free horizontal layer (M2 and M4 read 15/15 and 12/12 there). The router holds the tracks
it takes off a gcell as usage, so the wires are the usage less those tracks::

    M6  horizontal tracks  9     7/9       9/9      10/9       9/9       9/9
    whole tracks 9, of which the layer adjustment of 0.25 alone leaves 6
    the marker's adjusted capacity 5, so 4 tracks are taken off; live usage 10 less those gives 6 wires (marker: 6)
    supply shapes on M6 or cut to it, this gcell and its neighbours along the wires:
      VSS strap 1.888 18.729 191.520 19.017

The VSS strap of the M6 mesh reaches 0.081 um into the gcell from the one above and costs it one track more than the
adjustment does. No via stack, clock wire, non-default rule or obstruction lies on M6 there, and the macro's own halo
is 0. Across the wires the M6 rows over the outer half from 15.96 to 21.09 um carry six nets each, every one at its
adjusted capacity, and the row between the two straps (18.81 to 19.38 um) carries none::

    (167, 28) 15.960-16.530 um:    9/9    nets  6
    (167, 31) 17.670-18.240 um:    9/9    nets  6
    (167, 32) 18.240-18.810 um:   10/9    nets  6  VSS 18.729-19.017
    (167, 33) 18.810-19.380 um:    9/9    nets  0  VDD 19.113-19.401, VSS 18.729-19.017
    (167, 34) 19.380-19.950 um:    9/9    nets  5  VDD 19.113-19.401

After the repair and the incremental route of the replay the gcell holds 9/9 and no gcell is over its whole-track
capacity, as in the stored route.

The crossing nets
=================

All six nets run east from the sounding ingest, whose cells the placer packs into the far half of gap 1-2 (807 of
its 2,075 cells between 2.16 and 16 um, 670 more up to 30 um, x 75.65 to 93.47 um):

==========================  ============================================================  =========================
net                         joins                                                         span
==========================  ============================================================  =========================
``_0408_``                  ``u_snd_ingest.snd_wr_data[61]`` QN to ``snd_wr_data[53]``      87.7 to 114.6 um
                            SI and a buffer at 114.6 um
``_3661_``                  ``u_snd_ingest`` to ``u_snd_bank._039_``                      91.1 to 159.5 um
``_4459_``                  ``u_gather`` to ``wd_in[36]`` of both halves of B3            79.7 to 95.5 um
``net55``                   write data to ``wd_in[49]`` of both sounding halves           91.9 to 175.5 um
``net9``                    a buffer to ``u_sequencer``                                   75.8 to 115.5 um
``u_snd_ingest._0877_``     the ingest's own logic in gap 1-2 and in gap 2-3              90.1 to 131.7 um
==========================  ============================================================  =========================

The write-data registers (``snd_wr_data``, 64 of them, median at 87.2, 14.0 um) stand west of B3, and the sounding
bank is flush with the east edge, so the write bus and the ingest's own nets cross B3 over its outer half, at the
height of their pins, on M6 alone.

Cause
=====

The demand is one bundle: the sounding ingest's write data and own nets, packed along the south core edge west of
B3, cross the outer half on the one free horizontal layer. Six wires fill every row of the bundle to its adjusted
capacity, and the row whose top edge the VSS strap cuts has one track less. The adjustment does misstate the
capacity there: over a macro no pin below needs M6 for access, and of the 9 tracks the strap blocks at most two, so
7 are free for the six wires, which detailed routing placed without a violation; the adjustment leaves 5. The
adjustment stays the same for every part and is not a lever.

Track usage at the budget's cuts
================================

``make GRADE=ram128 gcell-cuts`` on the stored route (``runs/r49/gcell_cuts.txt``) repeats r45's figures, since the
layout is the same. Its cuts cross no gcell of column 2's south half, so they do not show the edge. The stored usage
counts the tracks taken off as used, as the live grid does:

=============================  =====  =====  ========  =====  ======
cut                            layer  used   capacity  usage  peak
=============================  =====  =====  ========  =====  ======
gap 1-2 south far half         M5     243    463       52.5%  100.0%
gap 1-2 south mouth            M5     198    463       42.8%   91.7%
lane band, middle column       M6     417    490       85.1%  100.0%
=============================  =====  =====  ========  =====  ======

Not checked
===========

The replay's consistency check (the wires of the marked gcell must equal the marker's usage) held on both parts; it
was not run on a report made to disagree. The units and registers are named from the tree stage's netlist. Which of
the nets detailed routing finally put on M6 in that gcell was not read.
