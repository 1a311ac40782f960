=======================
r40: release 1.6
=======================

``make release`` on a clean clone of ``bf9ec03`` with the lock beside it, on 8 threads a stage and ``-j 8`` for
sign-off, took 72.6 minutes (4,354 s) and ended with exit code 0. For each part in turn it built the layout from the
RTL to the GDS, ran the project's checks on the finished layout, signed off under the release bars, ran the IR
check at the condition, wrote and read back the views and printed the power split. The verdict lines::

    SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_compact: 31 passed; not applicable: antenna, rebuilt, levels

Figures
=======

=================================  ==================  ==================  ==================
figure                             pucch_rx            pucch_rx_1200       pucch_rx_compact
=================================  ==================  ==================  ==================
die                                23,619.6 um2        23,619.6 um2        21,266.9 um2
core clock, func                   941 ps              833 ps              941 ps
setup at SS, func                  +46.9 ps            +26.9 ps            +47.4 ps
hold at FF, both modes             +17.2 ps            +17.3 ps            +17.75 ps
power at TT                        18.890 mW           20.733 mW           18.334 mW
IR at the condition, VDD and VSS   1.00%, 0.93%        1.03%, 1.05%        2.04%, 1.89%
hand-off read-back, setup SS       +41.8 ps            +20.1 ps            +39.0 ps
hand-off read-back, hold FF        +17.0 ps            +18.0 ps            +18.8 ps
=================================  ==================  ==================  ==================

Each part's lock item and record item passed, the latter comparing its figures with ``runs/signoff.csv`` (the
compact part's from r39), and both planted faults were caught in each part. The compact part's figures equal r39's.
Every project check passed on each finished layout and failed on its planted fault, among them the stream
comparison on a moved coordinate.

Rebuilds
========

The stage DEFs of release 1.5's two parts equal those of r36: for ``pucch_rx`` all 15 from ``floorplan`` to
``eco_n_floor_finish``, and for ``pucch_rx_1200`` all 13 from ``floorplan`` to ``eco_spare_finish``. The compact
part's 13 stage DEFs and its GDS equal those of the working build of r39. Release 1.4's stream, with its dates
cleared, equals r36's cleared the same way (r41).

Not run here
============

``make check-views-fault`` ran on the working build of the compact part and caught all eleven view, spare-list and
hand-off faults; the release does not run it. DRC ran on the deck's drawn windows, not the whole die.

CI
==

``.ci/run`` on a fresh clone of ``8edd95a`` (release 1.6's scripts with the tools README) with an empty ``HOME``
passed 17 of 17 checks in 425 s, among them the compact part's flow to detailed placement with its floorplan checks
and faults and its proof against the copy's RTL (``compact-flow``), and the early sign-off of its placement
(``compact-early``).
