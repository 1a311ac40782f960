=====================================
r37: track budget of the compact part
=====================================

The compact part keeps release 1.4's logic and bank arrangement on a 1.6:1 die at 56% starting utilization. Its
core is 180.144 x 110.970 um (fixed at the part's first synthesis, see the specification), so the lane band between
the macro rows falls from 33.144 to 26.904 um, and the gaps and the east region share 9.9 um less width than in
release 1.4. This budget was made before the part's first trial, from release 1.4's finished layout as r36 built it.

``scripts/track_budget.py`` counts the signal wires of that layout that cross each gap mouth (a horizontal cut
between the column edges at the top of the south row and the bottom of the north row, crossed by M3, M5 and M7) and
the lane band at each column centre (a vertical cut, crossed by M2, M4 and M6). Clock wires count two tracks for
their rule. The free tracks at a cut are the DEF tracks less those of the M7 bands, the macro obstructions and the
power shapes (M5 and M6 mesh, M7 straps, the via stacks of the mesh). For the compact outline the demand is held, the
columns are placed as ``flow/floorplan.tcl`` places them and the bands and straps are redrawn. Redrawing release
1.4's own outline gives exactly its measured free tracks at all 21 cuts and layers. The whole output is
``runs/r37/track_budget.txt``.

Results
=======

Usage is used over free tracks; the router's own usage, with the layer adjustment of 0.25 taken off the capacity, is
a third higher.

========================  =====  ====  =======  =======  =======
cut                       layer  used  release  compact  compact
                                       1.4      g 20.0   tracks
========================  =====  ====  =======  =======  =======
gap 0-1 north mouth       M3     192   33.0%    36.2%    530
gap 0-1 north mouth       M5     157   37.8%    40.7%    386
gap 0-1 north mouth       M7     58    28.9%    29.3%    198
gap 0-1 south mouth       M5     125   30.1%    32.4%    386
gap 1-2 south mouth       M3     153   26.3%    28.9%    530
lane band, middle column  M4     267   38.8%    47.8%    558
lane band, middle column  M6     186   42.6%    52.5%    354
lane band, east column    M4     203   29.5%    42.8%    474
========================  =====  ====  =======  =======  =======

Gap 0-1 takes the pins of four banks (B0, B1, B5, B4) and is the tighter one, as release 1.0's tightest gcells were.
Its worst layer, M5 at the north mouth, stays within release 1.4's worst cut (42.6%) for any gap of 19.152 um or
more, and returns to release 1.4's own 37.8% only at its 21.8 um gap, which would leave the east region at 64.4%.

The lane band does not close against release 1.4's usage at any gap: its height is the core height less the two
macro rows, so the middle column's M6 rises from 42.6% to 52.5% (70.1% for the router) whatever the gaps and the
orientations. It stays within 80% of the free tracks, which release 1.4 shows as routable (its peaks over four
gcells reach 60% on that cut and 100% on M7 beside band 0, and it routed clean).

Sizing
======

The gaps are 19.98 um (20.000 on the pin grid), above the least 19.152 um, so the worst gap mouth runs at 40.7%. The
rest goes to the east region, 73.76 um wide with the estimate-bank column, whose 3,835 um2 of cells fill 60.3% of
it less the banks and halos (release 1.4: 80.05 um at 50.7%). The flow sets one gap for both. Unequal gaps (19.2 and
18.0 um) would give the east region only 1.2 um more. The budget closes at 56%, so no other arrangement was tried.

Not covered
===========

The demand is release 1.4's. A smaller part's router spreads its wires differently, and the peaks are not projected.
The east density uses the 3,835 um2 of the east units; release 1.4 places 4,248 um2 of cells east of the last column
with its repair buffers and taps, which gives about 67% at 20 um. The first trial's global route (r38) is the check.
The script fails with a FAIL line on a layout without nets (``--fault no_nets``), without power shapes
(``--fault no_power``) and with its cuts off the die (``--fault miss_cut``), and with ``FAIL cannot run`` on a
missing file or section.
