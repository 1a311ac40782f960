====================================================
r42: track budget of the part with 128-word memories
====================================================

The part with 128-word memories keeps release 1.4's die, core, columns, gaps and M7 bands, and builds each 256x64
memory from two ``fakeram7_128x64`` halves (16.72 x 21.6 um) stacked in its column. This budget was made before the
part's first trial, from release 1.4's finished layout (run r40's clean clone of ``build/pucch_rx``). The demand is
that layout's routed wires, and the capacity is measured on the same layout at the stacked outline's cuts, since the
power grid, rows and bands of the two outlines are the same.

``scripts/stack_budget.py`` (on top of ``scripts/track_budget.py``) counts the wires across each gap mouth, across
the level 21.6 um from the core edge in each gap (the edge that the two halves share, beside the outer half), and
across the lane band at each column centre, by layer, with the mesh, the via stacks and the M7 bands taken out. The
added demand comes from the two LEFs: the wires of a grid bank's 139 signal pins, of which release 1.4's bank has 70
beyond 21.6 um from the core edge and the stacked outer half all 138, and at each mouth one more enable and one more
clock branch per bank, with 64 more read wires where the read multiplexer stands in the lane band. The whole output
is ``runs/r42/stack_budget.txt``.

Results
=======

Usage is used over free tracks (the router's own figure, with the layer adjustment of 0.25 taken off the capacity, is
a third higher). The stacked columns are with the read multiplexer at the mouth and, in the last column, in the lane
band.

=============================  =====  =======  =======  =======
cut                            layer  release  stacked  mux in
                                      1.4               band
=============================  =====  =======  =======  =======
gap 0-1 north mouth            M5     37.8%    38.2%    48.8%
gap 0-1 north mouth            M3     33.0%    33.3%    43.9%
gap 0-1 north, beside outer    M3     29.1%    40.4%    40.4%
gap 0-1 north, beside outer    M5     28.2%    39.6%    39.6%
gap 1-2 north, beside outer    M3     24.4%    30.2%    30.2%
lane band, middle column       M4     38.8%    41.7%    41.7%
lane band, middle column       M6     42.6%    46.4%    46.4%
=============================  =====  =======  =======  =======

The gaps' edges carry 6.39 pins per um against 3.31 (1.93 times). Their M4 escapes fill 22.7 to 44.0% of the M4
tracks of a vertical cut 1 um into the gap beside the outer half, against 7.6 to 28.9% in release 1.4.

Decisions
=========

The lane band is 30.7 um whatever the arrangement, and its worst layer (M6 at the middle column) rises from 42.6% to
46.4%, still well within the 80% that release 1.4's peaks show routable. The gaps take the added pins: beside the
outer half gap 0-1 rises to 40.4% on M3, the same as its mouth. Every cut stays within 50%.

- The read multiplexer stands at the mouth, in the gap beside the inner half's read pins, where the placer puts it
  between its two inputs and the crossbar: in the lane band the 64 extra read wires of each bank would take the worst
  mouth from 38.2 to 48.8%.
- Each bank's G0 registers stay where release 1.4's placer put them, at the mouth and in the lane band: their address,
  write data and write enable are nets shared by both halves, so each still crosses the mouth once.
- The halves keep no channel. A channel between them has no rows unless it is wider than the two halos (4 um), and
  every um of it comes off the lane band, which has no track to spare. They stand only as far apart as their pins and
  obstructions need (below).
- u_ram0 stands next to the lane band and u_ram1 at the core edge: the halves take equal shares of the accesses, and
  the order only fixes names for the floorplan check.

The LEF settles the orientation of the outer half. With both halves alike, the outer half's lowest read pin
(``rd_out[0]``, 0.048 um from its edge) lies 0.048 um from the inner half's M4 obstruction, which the kit's spacing
table treats as wide metal (0.072 um), and its clock and control pins lie at the core edge, 43 um from the mouth. The
first trial (r44) built that arrangement and showed both. The outer half is mirrored across the shared edge, so that
the control pins of both halves meet there (0.24 um from each edge) and the outer half's read pins face the core
edge. Its read wires then run 21.6 um further, on paths with over 500 ps of slack at SS. A flipped half has its pins
on M4 tracks only half a pitch off an upright one, and two obstructions closer than 0.072 um break the same spacing
rule, so the halves stand 0.072 um apart and the lane band is 30.600 um (r45).

Not covered
===========

The demand is release 1.4's, moved by pin counts; where the router turns the new escapes is not projected. The first
trial's global route (r44) gives the per-gcell usage at the same cuts.
