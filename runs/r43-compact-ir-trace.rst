==========================================
r43: the compact part's static drop traced
==========================================

The compact part's static drop (1.86% of ``VDD`` in the workload, r39, and 2.04% at the IR condition, r40) is twice
that of the part at 1.0625 GHz (0.81% and 1.00%). The cause is not in the upper grid. It is the M5 mesh's phase
against the compact floorplan's row ends. The clock root and all eight SRAM clock taps are placed on the first
sites of the rows that begin beside bank 1's halo. In those rows the rails have no stack to the west, and their
first M2 to M5 stacks stand 4.0 um east of the taps. Of the 14.30 mV lost at the worst pin, 8.2 mV is lost along
those 4 um of M1 and M2 rail. Moving the compact part's M5 mesh 29 tracks east (``mesh_m5`` offset 0.3 to 1.692 in
``flow/settings_compact.tcl``) puts both supplies' stacks at that row end. The rebuilt part drops 1.23% on ``VDD``
at the condition and 0.99% in the workload.

Both parts were measured on r40's finished layouts (``eco_spare_finish`` and ``eco_n_floor_finish``) against the
voltage and current files of their IR runs. The tables below come from ``runs/r43/grid_geometry.py``, which reads the
DEF's supply nets, rows and M7 bands and the IR folder's ``NET.voltage.csv`` and ``NET.current.csv``. Its output for
each layout and run is kept in ``runs/r43/*.json``::

    python3 runs/r43/grid_geometry.py BUILD/pucch_rx_compact/eco_spare_finish/pucch_rx.def \
        BUILD/pucch_rx_compact/signoff_ir/ir --core 2.16 2.16 182.304 113.13 > runs/r43/compact_r40_condition.json
    python3 runs/r43/grid_geometry.py BUILD/pucch_rx/eco_n_floor_finish/pucch_rx.def \
        BUILD/pucch_rx/signoff_ir/ir --core 2.16 2.16 192.24 119.34 > runs/r43/pucch_rx_r40_condition.json

Where the drop arises
=====================

Along the ``VDD`` rail at y = 79.11 um, the IR run at the condition gives these drops. The worst pin is
``u_bank1_u_sram_u_ram_clktap`` (a BUFx6f at 74.25 um). The clock root ``clkbuf_0_clk_core`` (a BUFx12) stands
beside it, and the other seven taps stand on the same sites of the rows from y = 78.30 to 79.65 um:

==========  ================================  ==========
x (um)      pin                               drop (mV)
==========  ================================  ==========
73.93       row's tap cell                    14.28
74.25       SRAM clock tap of bank 1          14.30
75.49       clock root                        12.79
76.49       logic cell                        9.92
77.33       logic cell                        7.85
78.25       first VDD stack (M5 at 78.252)    6.09
80.08       filler                            5.61
82.67       filler                            4.96
==========  ================================  ==========

The row begins at 73.872 um, just east of the halo (53.104 to 73.824 um). The ``VDD`` M5 stripe west of the taps,
at 72.852 um, lies over the halo, which has no rows, so it carries no rail stack. The ``VSS`` rail is
the same, with its first stack at 78.06 um, 3.8 um from its worst pin (13.26 mV, 1.89%, at the same tap). In
release 1.4's layout the same nine cells stand at 89.5 to 91.1 um in the middle of the row from 75.654 to 93.42 um.
There they are 0.4 to 1.8 um from the M5 pair at 88.86 and 89.052 um, under the M7 strap at 89.648 um, and the worst
of the taps drops 4.35 mV. Release 1.4's own worst pin is also the first cell of a row beside a halo:
``clkbuf_leaf_24_clk_core`` at (37.69, 15.93), with 2.76 um of rail to its first stack and 7.02 mV.

The upper grid
==============

Both parts take the same grid values from the core's origin, so the M9 pins, the M7 straps beside the middle band
and the M8 pitch are equal. Release 1.4's grid drops its M7 strap at 111.248 um in the east band, and the compact
part's drops the one at 89.648 um:

================================================  ======================  ======================
figure (VDD unless named)                         release 1.4 (r40)       compact (r40)
================================================  ======================  ======================
die, core (um)                                    194.400 x 121.500,      184.464 x 115.290,
                                                  190.080 x 117.180       180.144 x 110.970
middle M7 band (um)                               53.308 to 77.268        52.312 to 74.616
M9 pins (x, um)                                   9 at 9.36 + 21.6 k      9 at 9.36 + 21.6 k
M9 pins over a band                               4 (30.96, 52.56,        4 (the same)
                                                  74.16, 95.76)
M8 straps, highest (y, um)                        6, 117.36               5, 95.76
core above the highest M8, VDD and VSS (um)       1.98, 5.18              17.37, 20.57
M7 straps, widest gap (um)                        12, 32.4                11, 32.4
M7 straps beside the middle band (x, um)          46.448, 78.848          46.448, 78.848
M7 to M8 stacks, per 1,000 um2 of core            72, 3.23                55, 2.75
M8 to M9 stacks, per 1,000 um2 of core            54, 2.42                45, 2.25
M6 to M7 stacks                                   264                     231
row holding the clock root and SRAM taps (um)     75.654 to 93.42         73.872 to 89.802
rail from the worst tap to its first stack (um)   1.78                    4.00
worst pin, drop at the condition                  clkbuf_leaf_24,         SRAM clock tap of B1,
                                                  7.02 mV (1.00%)         14.30 mV (2.04%)
worst pin to its first rail stack (um)            2.76                    4.00
worst pin to the nearest M7 strap (um)            8.76                    4.60
worst pin to the nearest M7 to M8 stack (um)      10.95                   6.76
worst pin to the nearest M8 to M9 stack (um)      9.41                    4.95
mean drop and 99th percentile at the condition    1.91, 4.89 mV           2.46, 6.52 mV
================================================  ======================  ======================

The compact part's worst pin is nearer every upper-grid stack than release 1.4's is. The smaller die has 15% fewer
M7 to M8 stacks per area and draws about the same current from 10% less area. That raises the mean drop by 29%, but
the peak is a local rail effect. Four ``VDD`` M9 pins lie over bands in both parts. Their M8 to M9 stacks are
allowed there, since only M7 is reserved.

The fix
=======

No offset of a 5.4 um mesh shortens every row end, because the 16 row ends (four segments, two ends, two nets)
stand at different phases of the pitch. The new offset moves the pair by 1.392 um, 29 M5 tracks of 0.048 um, so it
keeps the track alignment. This puts ``VSS`` at 74.052 um and ``VDD`` at 74.244 um, 0.18 and 0.37 um from the row
end where the clock root and the taps stand. The longest row end becomes 4.95 um (5.27 um before). The west end of
the row segment at 37.152 um grows from 3.30 to 4.69 um on ``VDD``, and the new worst pins stand there. Only the
compact part's M5 offset changes. M6 to M9, the pins and the M7 bands are as before, and release 1.4's and the part
at 1.2 GHz's settings are untouched.

The fix was tested in a clone of the working tree (``HEAD`` ``88f217d`` with the uncommitted changes) with its
``build`` linked to a fresh folder: ``make GRADE=compact eco_spare_finish gds`` took 2 minutes. A second clone
without the change rebuilt all 13 stage DEFs and the GDS of r40 byte for byte, so every difference below comes
from the grid. The IR check ran on r40's build and on the fix, each into its own folder::

    signoff run signoff/pucch_rx_compact_ir.toml -D build=BUILD/pucch_rx_compact -D base_build=BUILD/pucch_rx \
        --only power,ir -j 4 --out /var/cache/pucch_rx/ir_trace/NAME

The run on r40's build gave r40's figures, and its voltage and current files are equal to r40's. The workload
figures of the fix come from the same command on ``signoff/pucch_rx_compact.toml``. A later clone (``0b3b566`` with
the working tree at 20:33 UTC and the new offset) rebuilt the same 13 stage DEFs and GDS as the tested one.

=============================================  ======================  ======================
figure                                         r40                     fix
=============================================  ======================  ======================
IR at the condition, VDD                       2.04% (14.30 mV)        1.23% (8.63 mV)
IR at the condition, VSS                       1.89% (13.26 mV)        1.32% (9.23 mV)
IR in the workload, VDD                        1.86% (13.0 mV)         0.99% (6.90 mV)
IR in the workload, VSS                        1.73% (12.1 mV)         1.07% (7.51 mV)
worst of the clock root and taps, condition    14.30 mV                7.49 mV (the root)
worst pin at the condition, VDD                SRAM tap of B1 at       ``_5241_`` at
                                               (74.25, 79.11)          (39.50, 108.27)
mean VDD drop at the condition                 2.46 mV                 2.51 mV
power at TT, workload and condition            18.334, 27.934 mW       18.436, 28.036 mW
=============================================  ======================  ======================

The new worst pin at the condition is 2.34 um of rail from its first stack, at the west end of the segment from
37.152 um. It is 12.5 um above the highest ``VDD`` M8 strap and 14.3 um from the nearest M7 to M8 stack. The
workload's worst pin, ``u_ingest.ing_wr_data[3]`` at (37.94, 42.39), is at the same segment's west end in the south
half. The fix leaves the part's mean drop unchanged. Its effect is local.

Stage DEFs against r40
======================

Instances are counted as moved if they are in both DEFs at another place or orientation. At the finished stage,
63,334 of the 64,898 added names and 64,640 of the 66,326 removed names are fill cells.

================  ==========  ======  =======  ======  =======  ===========  ============
stage             DEF         moved   resized  added   removed  supply nets  signal nets
================  ==========  ======  =======  ======  =======  ===========  ============
floorplan         equal
scan_swap         equal
slice_place       equal
pdn               differs     0       0        0       0        differ       equal
global_place      differs     0       0        0       0        differ       equal
scan_stitch       differs     0       0        0       0        differ       equal
detail_place      differs     0       0        0       0        differ       equal
cts               differs     32,497  504      541     565      differ       differ
route             differs     33,253  6,017    944     1,054    differ       differ
eco_setup         differs     33,253  6,058    944     1,054    differ       differ
eco_hold          differs     33,253  6,058    1,539   1,685    differ       differ
eco_spare         differs     33,969  6,443    1,564   1,686    differ       differ
eco_spare_finish  differs     33,969  15,258   64,898  66,326   differ       differ
================  ==========  ======  =======  ======  =======  ===========  ============

The table comes from ``python3 runs/r43/stage_compare.py R40_BUILD/pucch_rx_compact FIX_BUILD/pucch_rx_compact``
(``runs/r43/stage_compare.txt``). Up to detailed placement no cell moves. From the clock trees on, the layout is
a new one, so the timing below differs as any new layout's would, not through the grid's resistance.

Timing and routing
==================

These figures come from the flow's own timer, in the stages' reports (``route/route.rpt``,
``route/global_route.rpt``, ``eco_setup/eco.rpt``, ``eco_hold/eco.rpt``, ``eco_spare_finish/worst_paths.rpt``):

=============================================  ======================  ======================
figure                                         r40                     fix
=============================================  ======================  ======================
global route, setup SS clk_core (repaired)     +2.86 ps                +30.98 ps
routed, setup SS clk_core                      +5.96 ps                +47.61 ps
routed, setup SS path delay group              -11.76 ps               -17.43 ps
routed, hold SS and FF clk_core                +26.62, +7.81 ps        +27.48, +8.71 ps
setup ECO                                      418 cells in 9 rounds   none needed (42 ps aim)
hold ECO, delay cells, worst after             631, +19.01 ps          595, +19.00 ps
finished, worst setup SS                       +39.00 ps               +47.55 ps
global route overflow, router violations       0, 0                    1 track on one M6
                                                                       gcell edge, 0
wire length, vias                              318,163 um, 554,436     312,616 um, 539,767
spare groups                                   46                      47
=============================================  ======================  ======================

The path delay group is the flow mode's bound between the clocks and the ports, which the flow times more tightly
than any sign-off mode. It was negative in r40 as well. The floorplan check passed on the fix's finished layout,
with cells filling 0.681 of the rows and no signal wire in the bands.

Not checked
===========

Sign-off ran only its power and IR checks on the fix. Its timing, DRC, LVS, grid, routing and frozen checks, the
project's spare, scan and view checks, and the part's record were not run, so the fix must pass ``make
GRADE=compact part-signoff`` before it is taken. The fix changes the layout from the clock trees on, so the part's
figures differ from those recorded in r39 (power 18.436 against 18.334 mW, for one), and its record item needs a
run with ``--record``. A second trial added the M8 offset 10.72 um, which centres the five M8 pairs in the core
and leaves 10.65 um without M8 at its top instead of 17.37 um. That build stopped at the spare plan (``no free
window within 14.0 um of the cell at 52.9 2.3``), so its drop is unknown. A mesh at half the M5 pitch would bound
every row end at 2.7 um at the cost of M5 tracks. It was not tried.

The part with 128-word memories
===============================

That part keeps release 1.4's grid in release 1.4's die, so its upper grid is release 1.4's. M8 covers its core to
within 1.98 um of the top, with 3.23 M7 to M8 stacks per 1,000 um2, and nothing in this trace calls for a change
there. What it should take from this trace is the row-end check. In both parts' r40 layouts, the worst pins on
both supplies are clock buffers at the ends of rows beside a macro halo, fed from one side only. In that part's
working build (its ``cts`` stage, not yet finished), the clock root and its sixteen SRAM clock taps stand at x 86.6
to 89.4 um and y 90.45 to 91.8 um. That is the middle of the row from 75.654 to 93.42 um, about 2.2 um at most from
either supply's stacks and under the M7 strap at 89.648 um. The cluster holds twice as many taps as the other
parts' clusters. Its IR run should therefore report the cluster's drop and the rail from each row end beside its
sixteen halos to the first stack. If its clock trees place the cluster on a row end, the part should move its own
M5 offset as done here, without changing release 1.4's grid. The compact part's offset must not be copied to it.
