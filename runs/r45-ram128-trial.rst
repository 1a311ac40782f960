======================================================
r45: second attempt of the part with 128-word memories
======================================================

The second attempt changes what the first trial (r44) showed to be the cause: the edge that a column's two halves
share. The outer half is mirrored across it (``flow/settings_ram128.tcl``, ``half_order``), so that the control pins
of both halves meet there and the outer half's read pins face the core edge. The outline, columns, gaps, pins and
bands are unchanged. It was built with ``make GRADE=ram128 gds`` through every stage, 8 threads a stage, and judged
at placement and global route against release 1.4's stages (run r40's clean clone) before the ECO ran.

Builds
======

Three builds corrected the floorplan of the mirrored halves before the one that was kept:

- Abutting, the mirrored halves stopped the router (DRT-0073): a flipped macro has its pins on M4 tracks only half a
  pitch off an upright one, and 1,032 pins of the outer halves lay between tracks. The floorplan now stacks each
  column from the core edge inward and snaps each half to its own phase.
- At 0.024 um apart the router left 8 violations, M4 spacing between the two halves' obstructions (at most 0.024 um
  where the kit's spacing table asks 0.072 um of wide metal). The halves now stand 0.072 um apart
  (``half_spacing``), which keeps both phases, and the lane band is 30.600 um.
- That build routed clean, but its two sounding halves kept 27.9 and 28.4 ps of lead at FF: their branch from the
  tree's root runs about 80 um to the estimate-bank column, and no tap or pin buffer gave more. Their tap buffer is
  now BUFx12f (``sram_tap_cell``), which brought every half to at least 31.4 ps.

The first slice column of each lane also stands half a column pitch in from its bank's west edge
(``slice_inset``), since both builds before it had their global-route overflow at the corner where gap 0-1 turns into
the lane band, on that column.

Figures
=======

=========================================  ======================  ======================  ======================
figure                                     release 1.4 (r40)       first trial (r44)       kept build
=========================================  ======================  ======================  ======================
lane band                                  33.144 um               30.744 um               30.600 um
setup at SS, detailed placement            +15.9 ps                +8.4 ps                 +21.3 ps
``clk_core`` setup at SS, global route     +0.7 ps                 +12.7 ps                +4.2 ps
``clk_core`` setup at SS, routed           +12.4 ps                +24.2 ps                +11.6 ps
flow's ``path delay`` group, routed        -5.8 ps                 -14.4 ps                -3.4 ps
hold buffers at global route               586                     717                     841
global route overflow (router's total)     0                       2 (M2)                  1 (M6)
router violations, routed                  0                       2                       0
SRAM lead at SS, mean by half              46.9 to 64.6 ps         33.2 to 67.3 ps         44.3 to 64.2 ps
least SRAM lead at FF                      at least 30 ps          28.0 ps                 31.4 ps
hold buffers at SRAM inputs                0                       0                       0
=========================================  ======================  ======================  ======================

The figures of the kept build in the last rows are those of the finished layout (``eco_spare_finish``).

Global route
============

The router's final report has one gcell edge over its adjusted capacity, by one track, on M6 at (95.2, 18.2) um,
where horizontal wires cross column 2's west edge over B3's outer half; it notes that the edge has free tracks, the
global route stored in the database has no gcell over capacity, and detailed routing finished with no violation. The
builds before it put their one to three such edges in other places (M2 at the middle column's west edge, M6 at
(95.2, 14.8) um). Per-gcell usage at the budget's cuts (``runs/r45/gcell_cuts.txt``) is close to the first trial's:

==============================  =====  ===========  ===========  ===========
cut                             layer  release 1.4  r44          kept build
==============================  =====  ===========  ===========  ===========
gap 0-1 north mouth             M3     63.6%        53.6%        53.4%
gap 0-1 north mouth             M5     61.6%        59.8%        56.4%
gap 0-1 north, beside outer     M5     55.1%        66.3%        65.2%
gap 0-1 south, beside outer     M3     47.6%        61.8%        66.5%
lane band, middle column        M4     66.1%        76.4%        76.0%
lane band, middle column        M6     75.0%        84.9%        85.1%
==============================  =====  ===========  ===========  ===========

The tightest area now lies at the shared edge of column 0's south stack ((35.3, 22.8) um, 98%), where both halves'
control pins meet. The read multiplexers stand where the budget put them: of each grid bank's 104 read-data sinks 98
to 104 lie in its gap on the macros' side of the mouth (median 4.2 to 5.5 um from it), and none more than 0.4 um
into the lane band.

Paths
=====

At the routed stage 47 endpoints lie within 47 ps at SS (release 1.4 156), led by the lanes (+11.6 ps) and the
estimator (+14.3 ps). The memories keep wide margins: the worst setup into a half is +247.7 ps
(``u_snd_bank.u_ram0``, release 1.4 +449.9 ps for its one macro), and from a half through the read multiplexer to the
read registers +550.3 ps (release 1.4 +616.3 ps). Hold into the halves at FF is at least +25.8 ps before the ECO.

ECO, spares and finish
======================

The ECO's setup step swapped 56 cells and left no endpoint under its aim of +42 ps, and its hold step
added 797 delay cells (every one HB1xp67), after which no endpoint was under +19 ps at FF in its own timing. The spare
plan placed 48 groups (768 cells, 28 LVT and 20 SLVT) with release 1.3's rules, every logic cell within 18.85 um of a
group, and the spare stage routed with no violation. ``eco/spare_hold_ram128.tsv`` came from ``make GRADE=ram128
spare-hold-list RUN=r45`` (3,031 of 10,172 registers under 25 ps at FF).

Timing of the finished layout by the flow's own extraction and timer (``make GRADE=ram128 TIMING_STAGE=eco_spare_finish
eco-timing``):

================  ==============  ==============
mode and corner   setup           hold
================  ==============  ==============
func SS           +42.37 ps       +41.12 ps
func FF           +236.69 ps      +18.98 ps
shift SS          +5,257.89 ps    +41.12 ps
shift FF          +5,596.83 ps    +18.98 ps
================  ==============  ==============

The project's checks of the finished layout: the floorplan check passes (16 macros, 8 outer halves, 0 failures) and
fails on its planted faults, 0 of 600 slice registers moved, SLVT 13.4% of 57,460 cells, the spare check passes and
fails with a group removed, and the clock report covers the 16 halves with no hold buffer at a macro input and fails
on its two faults. The read-select registers (``rd_sel_q``) are clocked from leaves of the ungated tree.

Not checked
===========

The timing above is the flow's own. Sign-off's configuration for the part was not yet written when this layout was
built, so no sign-off item ran on it, and DRC, LVS, power and IR drop are open. The one gcell edge over the router's
adjusted capacity stands against the target of no overflow.
