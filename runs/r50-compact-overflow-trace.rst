==================================================
r50: the global-route overflow of the compact part
==================================================

Since its M5 mesh moved (r47), the compact part's layout has one gcell edge over the router's adjusted capacity, by
one track, on M6, in the router's final global-route report, where r38's layout had none. The replay of r49 was run
on release 1.7's tree stage of the part (the build of the release run r48), as ``make GRADE=compact route-trace``
runs it. Its first route marked the same edge as r47's route stage. The whole output is ``runs/r50/route_trace.txt``.

The edge
========

The marked gcell is (98, 10), 55.86 to 56.43 um by 5.70 to 6.27 um, just inside the west edge of B4
(``u_bank[4].u_sram.u_ram``, 55.104 to 71.824 um by 2.184 to 44.184 um), which obstructs M1 to M4::

    M6  horizontal tracks  9     9/9       9/9      10/9       9/9       9/9
    whole tracks 9, of which the layer adjustment of 0.25 alone leaves 6
    the marker's adjusted capacity 6, so 3 tracks are taken off; live usage 10 less those gives 7 wires (marker: 7)
    supply shapes on M6 or cut to it, this gcell and its neighbours along the wires:
      none

No strap, via stack, clock wire or obstruction lies on M6 there: the adjustment alone takes the three tracks. The M6
rows over B4 from 3.42 to 7.98 um carry five to seven nets each, all at their adjusted capacity, up to the first
strap pair at 7.93 um. Unlike r49's edge, this one stays after the repair and incremental route of the replay
(10/9, one gcell of M6 over its whole-track count).

The crossing nets
=================

All seven nets join cells of the sounding ingest on both sides of B4, between 2.4 and 11.6 um from the die's south
edge:

==========================  ===============================================================  =====================
net                         joins                                                            west and east ends
==========================  ===============================================================  =====================
``_0372_``                  ``snd_wr_data[25]`` QN to ``snd_wr_data[31]`` SI and a buffer     43.3 and 86.5 um
``_0386_``                  ``snd_wr_data[39]`` QN to ``left[10]`` SI and a buffer            48.2 and 87.2 um
``_0398_``                  ``snd_wr_data[51]`` QN to ``snd_wr_data[48]`` SI and a buffer     51.3 and 81.1 um
``net1496``                 a buffered select to 30 ingest cells, two of them east of B4      45.3 and 74.8 um
``net4111``                 the scan input of ``left[58]`` and two ingest cells               15.7 and 78.0 um
``u_snd_ingest._0534_``     ingest logic                                                      52.5 and 76.8 um
``u_snd_ingest._1520_``     ingest logic                                                      50.6 and 74.1 um
==========================  ===============================================================  =====================

The placer lays the sounding ingest out in a strip about 12 um tall along the south core edge on both sides of B4:
754 of its cells in gap 0-1 (37.1 to 53.1 um) and 637 in gap 1-2 (73.8 to 89.8 um) below 14 um, at 0.75 and 0.64
of the area. Its write-data registers stand in gap 0-1 and drive buffers in gap 1-2 on their way to the sounding
bank at the east edge, and its own nets join the two halves of the unit.

Cause
=====

The sounding ingest straddles B4 in a strip as tall as six gcell rows, so its write bus and its own nets cross the
macro there on M6, the one free horizontal layer, and fill each of those rows to the six tracks that the adjustment
leaves. Seven nets want the row at 5.70 um. Over the macro no pin needs M6 for access and no strap lies in the row,
so all 9 tracks are free to detailed routing against the 6 that the adjustment counts: the adjustment misstates the
capacity at this edge by three tracks. It stays the same for every part and is not a lever. r38's layout, before the
mesh moved, placed the unit the same way (752 and 638 of its cells in the same strips, in the tree stage of r40's
build), and its route marked no edge. The mesh move left M6 as it was and gave a new layout from the tree stage on
(r47), and with the rows at their adjusted capacity one track more or less comes and goes with such a change.

Track usage at the budget's cuts
================================

``runs/r50/gcell_cuts.txt`` holds the stored route's usage at r37's cuts, the gap mouths and the lane band at each
column centre, which release 1.6 never extracted, and at the far halves of the gaps. The stored usage counts the
tracks taken off as used, so a gcell with no wire reads at least a quarter; r37's figures count wires over free
tracks:

=============================  =====  ==============  ==============  ======
cut                            layer  r37 budget       stored route    peak
=============================  =====  ==============  ==============  ======
gap 0-1 north mouth            M5     40.7%           65.6%           83.3%
gap 0-1 south mouth            M5     32.4%           56.0%           83.3%
gap 1-2 south mouth            M3     28.9%           60.4%           93.8%
lane band, middle column       M6     52.5%           84.6%           100.0%
lane band, middle column       M4     47.8%           74.4%           91.7%
=============================  =====  ==============  ==============  ======

Less the quarter that the adjustment takes, the middle column's M6 holds about 60% of its tracks in wires against
the budget's 52.5%, and the worst mouth about 41% against 40.7%. None of these cuts crosses B4, so none shows the
edge.

Not checked
===========

The net positions are those of the tree stage. The budget's figures and the stored route's count different things,
so the comparison above is approximate.
