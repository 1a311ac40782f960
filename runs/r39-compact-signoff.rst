========================================
r39: first sign-off of the compact part
========================================

``make GRADE=compact part-signoff SIGNOFF_ARGS=--record`` on the working build, at the content of commit
``0b3fef8``, took the trial's layout (r38) rebuilt from the committed settings through the project's checks and
the whole sign-off run. It passed and wrote the part's 14 figures to ``runs/signoff.csv``::

    figures: bench_ue_symbol_cycles=24 synth_cells=50450 die_area_um2=21267 core_area_um2=19991 cell_area_um2=8594
      wire_length_um=3.1968e+05 power_mw=18.334 period_ns=0.941 setup_slack_ns=0.047392 hold_slack_ns=0.01775
      timed_endpoints=41864 exceptions=12 excepted_endpoints=4367 max_delays_ns=10.941
    SIGNOFF PASS pucch_rx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

A run without ``--record`` before it gave the same figures and failed only its ``record`` item, since the part had
no recorded figures yet.

Project checks
==============

The floorplan check passed on the finished layout with the part's own settings: die 184.464 x 115.290 um, 1.6000:1,
cells over the rows 0.679 against the bar of 0.73, 257 pins in release 1.0's order on three edges, 61.33 um of free
M7 in three bands with no wire in them, 16 chains. The slice count read 0 of 600 moved, the SLVT share 8.8% of 56,260
cells, the spare check 46 whole groups (736 cells, 1.31%, every logic cell within 18.98 um), the scan shift passed
with even inversion counts on every chain, the four-state reset check and the SRAM clock bench passed, and the spare,
scan and stream checks failed on their planted faults.

Worst setup at SS by class
==========================

Worst functional setup slack at SS by the unit of the endpoint, from sign-off's timing of each part (release 1.4:
the r36 build of the part at 1.0625 GHz):

================  ===========  ============
unit              release 1.4  compact part
================  ===========  ============
``g_lane``        +49.2 ps     +47.4 ps
``u_estimator``   +50.4 ps     +50.1 ps
``u_snd_ingest``  +46.9 ps     +51.3 ps
``u_ingest``      +53.8 ps     +53.8 ps
``u_detector``    +100.3 ps    +61.4 ps
``u_rpt_fifo``    +73.2 ps     +86.9 ps
``u_sequencer``   +202.8 ps    +143.6 ps
output ports      +184.0 ps    +213.3 ps
================  ===========  ============

The lanes lead, as in release 1.4, 1.8 ps lower. The detector and the sequencer lost most (39 and 59 ps), having
moved closer together in an east region 6.3 um narrower; both keep more than twice the goal.

Other figures
=============

=====================================  ====================
figure                                 run r39
=====================================  ====================
hold at SS and FF, both modes          +39.0 ps, +17.75 ps
setup at SS, shift mode                +5,395.3 ps
power at TT, window to 19,520.1 ns     18.334 mW (357.9 nJ)
SRAM power                             6.638 mW
static IR drop, workload               1.86% VDD, 1.73% VSS
wire length, vias                      319,682 um, 561,114
clock latency at SS, skew              258.3 ps, 14.0 ps
DRC, LVS, router violations            0, pass, 0
mutants, control mutants, coverage     100%, 100%, 100% lines and 98.7% branches
=====================================  ====================

The static drop, twice release 1.4's (0.81%), peaks at the clock tap of B1's gate at (74.25, 79.11) um inside the
middle M7 band; it is within the 3% target, and its cause has not been traced. DRC ran on 46 of the die's 228
windows.
