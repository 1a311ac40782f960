===========================
r01: trial synthesis, LANES
===========================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) at each legal lane count, with registers kept
by name and the flow's SDC, before scan insertion. Commit ``2eeb3f4`` (the RTL as first integrated), with ``LANES``
set by a copy of the top.

=====  ===============  ===========  =========================================================
LANES  synthesized      lanes alone  note
=====  ===============  ===========  =========================================================
6      51,126           18,777       chosen
7      54,380           21,673
8      59,717           24,864       a placed trial of this netlist held about 63,000 logic cells
=====  ===============  ===========  =========================================================

Placement only adds cells (buffers, ties, repair), and every count already lies at or above the requirements'
estimate of 52,000 placed cells, so the smallest lane count comes nearest it whatever placement adds. ``LANES`` is
therefore 6. The outputs do not depend on the lane count, and all twelve testbench runs passed unchanged at
``LANES`` = 6 (sign-off ``--only lock,design,bench``).

Cells by unit at ``LANES`` = 6, against the plan's estimate:

==============================  =======  ========
unit                            cells    estimate
==============================  =======  ========
lanes (6)                       18,777   16,800
gather (bank registers, xbar)   2,913    2,900
ingest                          2,301    2,200
sounding ingest                 2,112    900
estimator                       7,488    5,200
detector                        8,655    4,600
report FIFO                     3,636    900
sequencer, UE list, ring        3,544    3,400
top, tables, gates, wrappers    1,700
total                           51,126
==============================  =======  ========

The design is still off the plan's size with ``LANES`` set. The detector's exact 73-bit threshold products, the
estimator's 16 x 16 multipliers and the 16-word report FIFO in flops account for most of the difference. The
specification's size table is corrected to these figures, and nothing was padded or cut.

The synthesized worst slack was -212 ps, from ``rpt_ready`` (470 ps input delay) into the FIFO count, with
ideal wires and unplaced ports. That path is timed again after placement, where the port register sits at the pin.
