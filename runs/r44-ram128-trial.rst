===================================================
r44: first trial of the part with 128-word memories
===================================================

The first trial built the part from its synthesis (16 ``fakeram7_128x64`` halves, 8,102.3 um2 of cells after the scan
swap) to the routed layout with the floorplan of the track budget (r42) as first drawn: each memory's halves stacked
in its column, abutting, both in the column's orientation of release 1.4, u_ram0 at the lane band. ``make
GRADE=ram128 route``, 8 threads a stage. It was judged at placement and global route against release 1.4's own stages
(run r40's clean clone of ``build/pucch_rx``).

Figures
=======

===========================================  ======================  ======================
figure                                       release 1.4 (r40)       trial
===========================================  ======================  ======================
utilization of the core less macros          48.1%                   49.1%
cells over the rows, floorplan               53%                     54.3%
lane band                                    33.144 um               30.744 um
setup at SS, detailed placement              +15.9 ps                +8.4 ps
endpoints within 47 ps, detailed placement   43                      232
``clk_core`` setup at SS, global route       +0.7 ps                 +12.7 ps
``clk_core`` setup at SS, routed             +12.4 ps                +24.2 ps
flow's ``path delay`` group, routed          -5.8 ps                 -14.4 ps
``clk_core`` hold at FF, routed              (before the ECO)        +9.8 ps
hold buffers at global route                 586                     717
global route overflow (router's total)       0                       2 (M2)
router violations                            0                       2
SLVT share, routed                           11.0%                   8.1%
SRAM lead at SS, mean by half                46.9 to 64.6 ps         33.2 to 67.3 ps
least SRAM lead at FF                        at least 30 ps          28.0 ps (two halves)
===========================================  ======================  ======================

Global route
============

The router's final report has two gcell edges over capacity on M2, at (56.4, 68.4) to (57.0, 70.7) um: the corner
where gap 0-1 turns into the lane band at the middle column's west edge, which the first slice column of the lane
facing B1 takes. Per-gcell usage at the budget's cuts, from the stage's global route (``flow/gcell_cuts.tcl``), shows
the rise that the budget expected beside the outer halves and in the lane band, and no rise at the mouths:

==============================  =====  ===========  ===========
cut                             layer  release 1.4  trial
==============================  =====  ===========  ===========
gap 0-1 north mouth             M3     63.6%        53.6%
gap 0-1 north mouth             M5     61.6%        59.8%
gap 0-1 north, beside outer     M3     56.6%        67.0%
gap 0-1 south, beside outer     M5     45.8%        62.0%
gap 1-2 south, beside outer     M3     33.5%        55.1%
lane band, middle column        M4     66.1%        76.4%
lane band, middle column        M6     75.0%        84.9%
==============================  =====  ===========  ===========

These figures count every wire in a gcell of the cut, so they run higher than the budget's crossings, and the peaks
beside the outer halves reach 100% where release 1.4 peaked at 81%. The tightest area of the stage lies at the edge
that a column's two halves share (gap 1-2, (92.3, 22.8) um, 97%).

Paths
=====

The memories' own paths keep wide margins. The worst setup into a half's inputs is +321 ps (``u_snd_bank.u_ram0``,
release 1.4 +450 ps) and from a half through the read multiplexer to its read registers +551 ps (release 1.4
+616 ps). The worst register paths at the routed stage are the lanes (+24.2 ps) and the estimator (+33.2 ps), with 22
endpoints within 47 ps against 156 in release 1.4's routed stage.

Cause
=====

Both faults come from the edge that the two halves share:

- The two router violations are M4 spacing between the outer half's lowest read pin (``rd_out[0]``, 0.048 um from
  its edge) and the inner half's obstruction, which the kit's spacing table takes as wide metal (0.072 um), at both
  estimate banks. The same geometry stands at every stack.
- With both halves alike, the outer half's clock and control pins lie at the core edge. Its clock gate was legalized
  up to 19 um from the pin (``u_bank[0].u_sram.u_gate1.u_icg`` at (53.8, 112.1) um, pin at (35.1, 119.1) um), and
  after the repair the lead of that half and of ``u_est_bank.u_ram1`` fell to 28.0 ps at FF.

The next attempt (r45) mirrors the outer half across the shared edge, so that both halves' control pins meet there,
0.24 um from each edge, and the outer half's read pins face the core edge on paths with over 500 ps of slack.

Not checked
===========

The trial stopped at the routed stage; the ECO stages, spares and sign-off did not run on it.
