=====================================
r02: first placement at six lanes
=====================================

The landing flow (``make test``) ran from an empty build folder on commit ``8c15f30``: synthesis, floorplan, scan
swap, slice placement, power grid, global placement, scan stitching and detailed placement, then the floorplan check,
the slice-register count, the proof of the placed netlist against the RTL, the scan and reset simulations, and the
early sign-off of the placed DEF. The flow itself took under a minute on 8 threads. The bench, coverage and mutant
checks ran beside it on 4 threads and took about five minutes.

=============================================  =========================================================
figure                                         value
=============================================  =========================================================
synthesized cells                              49,935 (10,124 registers)
standard-cell area, before and after scan      7,261 um2, 7,999 um2
core                                           188.838 x 118.260 um (438 rows), die 193.158 x 122.580 um
utilization at the floorplan                   47.9% of the core less macros, 61.0% of the whole core
utilization after placement                    50.2% (49.6% without taps), 62.7% of the whole core
placed cells                                   56,189, taps included
worst setup slack at SS, ideal clocks          +10.5 ps, TNS 0 (5% OCV, 10% on the SRAMs, 28 ps uncertainty)
endpoints within 47 ps of the period           10 (ingest squares, estimator)
Vt mix of the placed cells                     LVT 19.3%, RVT 70.3%, SLVT 10.3%
free M7 in the reserved bands                  64.23 um against 63.97 um (a third of the core plus 16 tracks)
slice registers moved                          0 of 600
scan chains                                    15 of 640 or 638 flops on ``clk_core``, one of 522 on ``clk_ring``
equivalence of the placed netlist to the RTL   equivalent (exit 0)
early sign-off (lock, sdc, constrained,        pass, after the specification's budgets for ``rpt_ready``,
exceptions, taps)                              the ready outputs, the scan ports and the shift mode were
                                               added to the sign-off configuration
=============================================  =========================================================

The worst path runs inside the ingest, from a rounded sample through its squarer (``u_ingest.round_x`` to
``u_ingest.square``), 859.8 ps of logic against 870.3 ps required::

    Startpoint: u_ingest.round_x[0][0]$_DFF_P_
    Endpoint: u_ingest.square[22]$_DFF_P_
                    0.00    0.00    0.00 ^ u_ingest.round_x[0][0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      12    6.83   58.98   82.64   82.64 ^ u_ingest.round_x[0][0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    ...
       1    0.62   26.47   36.18  859.77 ^ u_ingest._3891_/Y (XOR2x1_ASAP7_75t_L)
                                  870.31   data required time
                                   10.52   slack (MET)

The placed slack is with ideal clocks. The clock tree, routing and extraction come next and will take from it.

Not checked in this run: congestion (no global route yet), clock skew, hold, IR drop and every routed check. The
scan check first failed in this run because it looked for the scan-stitch netlist, which the landing flow no longer
writes. It was pointed at the placed netlist and then passed on the same build (10,120 scan flops, all on the traced
chains).
