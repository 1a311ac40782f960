======================================
r52: first attempt of the compact part
======================================

The trace (r50) puts the compact part's one marked edge over B4, in the bundle of the sounding ingest's own nets and
write bus, which cross the macro on M6 because the unit lies in a strip about 12 um tall along the south core edge
on both sides of it (754 and 637 of its cells below 14 um in gaps 0-1 and 1-2, at 0.75 and 0.64 of the area). The
first attempt caps global placement at 40% in both strips (37.10 to 53.10 um and 73.82 to 89.82 um, from the core
edge to 14.0 um), so that the unit rises in the gaps and the bundle spreads over more rows; the caps are taken off
before legalisation (``place_blockages`` in ``flow/settings_compact.tcl``, ``flow/global_place.tcl``). The
outline, pins, bands and macro places stayed. The part was built with ``make GRADE=compact route`` from global
placement on, judged at global route, and then finished and signed off (r53).

Result
======

The caps left 307 and 318 of the unit's cells in the strips (0.32 and 0.31 of the area), and the unit moved west and
up: its write-data registers now stand at a median of (44.8, 10.0) um against (50.0, 8.1) um, and fewer of its cells
stand east of B4. The router's final global-route report has no gcell edge over its adjusted capacity, and the
replay (``runs/r52/route_trace.txt``) finds no marker and no gcell over its whole-track capacity after either route::

    M6              331616        105629           31.85%             0 /  0 /  0
    Total          2366884        546530           23.09%             0 /  0 /  0

===========================================  ======================  ======================
figure (flow's own timing, SS)               release 1.7 (r47, r48)  first attempt
===========================================  ======================  ======================
marked edges, first global route             1 (M6, by one track)    0
gcells over capacity after the incremental   1 (M6)                  0
route (replay)
``clk_core`` setup, global route before      -16.97 ps               +17.05 ps
repair
``clk_core`` setup, global route             +30.98 ps               +12.61 ps
``clk_core`` setup, routed                   +47.61 ps               +21.22 ps
flow's ``path delay`` group, routed          -17.43 ps               -2.15 ps
``clk_core`` hold at FF, routed              +8.71 ps                +9.97 ps
hold buffers at global route                 715                     812
router violations                            0                       0
global-route wire length                     420,235 um              421,731 um
SLVT share, routed                           9.8%                    12.1%
===========================================  ======================  ======================

The routed setup in the flow's timing fell by 26 ps. The ECO's setup stage, whose aim is 42 ps at sign-off, swapped
11 cells (none in r47), and its hold stage placed 548 delay cells (595 in r47). Sign-off of the
finished layout (r53) then read +65.6 ps of setup, +17.8 ps of hold at FF and 18.571 mW, so the attempt meets every
goal of the part and no second attempt was needed.

Track usage at the budget's cuts
================================

``runs/r52/gcell_cuts.txt``, against r50's figures of release 1.7's stored route (the same counting):

=============================  =====  ==============  ==============
cut                            layer  release 1.7     first attempt
=============================  =====  ==============  ==============
gap 0-1 north mouth            M5     65.6%           60.0%
gap 0-1 south mouth            M5     56.0%           58.1%
gap 1-2 south mouth            M3     60.4%           56.3%
lane band, middle column       M6     84.6%           83.2%
lane band, east column         M6     69.9%           74.1%
=============================  =====  ==============  ==============

Not checked
===========

The flow's routed setup is lower than release 1.7's, and the sign-off figure depends on the ECO's swaps; a change of
the ECO's aim was not tried.
