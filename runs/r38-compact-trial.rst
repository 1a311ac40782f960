=========================================
r38: first trial of the compact part
=========================================

The first trial built the compact part from its synthesis to the finished layout with the outline, gaps and
placement density fixed before it (specification, The compact part; track budget r37): ``make GRADE=compact gds``
at commit ``05e4e2e``'s content, 8 threads a stage. It was judged at placement and global route against release
1.4's own stages (the build of r36's sources), and went on to detailed routing because global route showed no
overflow and the flow's ``clk_core`` group was positive.

Figures
=======

=====================================  ==========================  ==========================
figure                                 release 1.4 (r36 sources)   compact part, trial
=====================================  ==========================  ==========================
die                                    194.400 x 121.500 um        184.464 x 115.290 um
cells over the rows, floorplan         53%                         62.7%
setup at SS, detailed placement        +15.9 ps                    +6.4 ps
``clk_core`` setup at SS, routed       +12.4 ps                    +6.0 ps
flow's ``path delay`` group, routed    -5.8 ps                     -11.8 ps
global route usage, all layers         21.4% (release 1.0)         23.4%
global route usage, M4 and M6          32.2%, 29.1%                35.2%, 32.6%
global route overflow                  0                           0
router violations                      0                           0
hold buffers at global route           586                         786
ECO swaps, delay cells                 250, 729                    418, 631
spare groups                           48 (768 cells)              46 (736 cells)
=====================================  ==========================  ==========================

The ``path delay`` group holds the flow's bound from ``scan_mode`` through the reset bypass to ``rpt_valid``, which
the flow times against the core period because it leaves ``scan_mode`` free; no sign-off mode times that path at
941 ps (sign-off's shift mode runs it at 10 ns), and release 1.4 has the same path at -5.8 ps.

Congestion
==========

Global route ended without overflow on every layer. Usage rose on each layer by the share of the smaller core
(M4 from 32.2% to 35.2%, M6 from 29.1% to 32.6%), as the budget expected for the lane band, whose M4 and M6 carry the
crossbar. The layout picture (``doc/pictures/routed_compact.png``) shows the gaps and the band filled evenly, without
the dense block at the gap mouths that release 1.0's tightest gcells had. Per-gcell usage at the mouths was not
extracted for this record.

Paths
=====

After the tree, the endpoints within 47 ps at SS are 305 (21 in release 1.4), led by the estimator (81 endpoints,
worst +2.9 ps), the lanes (169, +3.0 ps) and the sounding ingest (31, +3.0 ps), against the ingest's +9.1 ps in
release 1.4. The extra wire of a denser placement costs each class about 6 ps. The ECO's Vt swaps closed it: 418 LVT
logic cells to SLVT in nine rounds left no endpoint under its aim of +42 ps, and 631 delay cells brought hold at FF to
+19.0 ps in the stage's timing.

Spares
======

The first spare plan stopped: no free window within the 10 um search of a cell at (2.6, 40.9) um, in the west
strip's south-west corner, 34.9 um from the nearest group. The strip holds the ingest at the part's density. With the
search at 14 um (rules unchanged) the planner placed 46 groups (39 from the lattice, 10 added, 3 removed), 736 cells,
every logic cell within 18.98 um of a group, and the spare check passed.

Cause and next step
===================

No target was missed in the trial, so no further attempt was made: the first whole sign-off (r39) took this layout
as it stands.
