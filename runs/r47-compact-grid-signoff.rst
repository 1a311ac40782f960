====================================================
r47: the compact part signed off with its moved mesh
====================================================

The compact part's M5 mesh offset moved from 0.3 to 1.692 um (r43, commit ``01b92fc``). A clean clone of that commit,
with the lock beside it, rebuilt the part from synthesis, wrote its spare clocks' floor list again from its own
layout before fill (``make GRADE=compact spare-hold-list RUN=r47``, 3,286 of 10,148 registers under 25 ps at FF,
committed as ``51a0ad8``), and signed it off with ``--record``::

    make GRADE=compact SIGNOFF_ARGS=--record part-signoff
    figures: bench_ue_symbol_cycles=24 synth_cells=50450 die_area_um2=21267 core_area_um2=19991 cell_area_um2=8615.3
      wire_length_um=3.1416e+05 power_mw=18.44 period_ns=0.941 setup_slack_ns=0.057977 hold_slack_ns=0.017141
      timed_endpoints=41864 exceptions=12 excepted_endpoints=4367 max_delays_ns=10.941
    SIGNOFF PASS pucch_rx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    make GRADE=compact part-ir
    PASS  power        4 of 4 items passed, 327 s
    PASS  ir           2 of 2 items passed

This is the one change to release 1.6's parts. The part's figures in ``runs/signoff.csv`` are this run's.

Changed stages
==============

Against run r40's stage DEFs (``runs/r43/stage_compare.py``, on the build of r43's test, which this clone repeated):
the floorplan, scan swap and slice stages are equal; the grid, global placement, chains and detailed placement
differ only in the supply nets, with no cell moved; from the trees on the layout is a new one (32,497 cells moved at
the tree stage). The spare stage placed 47 groups in place of 46.

Before and after
================

=====================================  ===============================  ===============================
figure                                 r39 and r40                      r47
=====================================  ===============================  ===============================
static IR drop, workload               1.86% ``VDD``, 1.73% ``VSS``     0.99% ``VDD``, 1.07% ``VSS``
static IR drop at the condition        2.04% ``VDD``, 1.89% ``VSS``     1.23% ``VDD``, 1.32% ``VSS``
worst point, workload                  SRAM clock tap of B1 (74.25,     a cell at the row end east of B5's
                                       79.11)                           halo (37.94, 42.39)
setup at SS, func mode                 +47.4 ps                         +58.0 ps
hold at SS / FF, both modes            +39.0 / +17.75 ps                +42.7 / +17.1 ps
setup at SS, shift mode                +5,395.3 ps                      +5,401.2 ps
workload power at TT                   18.334 mW, 357.9 nJ              18.440 mW, 359.9 nJ
placed cells, SLVT share               56,260, 8.8%                     56,135, 10.2%
signal wire                            319,682 um                       314,155 um
ECO setup swaps, hold delay cells      418, 631                         0, 595
spare groups                           46 (736 cells)                   47 (752 cells)
global route, router's final report    no overflow                      1 gcell edge on M6, by one track
router violations, DRC, LVS            0, pass, pass                    0, pass, pass
=====================================  ===============================  ===============================

The drop now peaks at row ends beside the west column's halo, which the shifted mesh leaves up to 4.7 um from their
first stack (r43). Every goal of the part still holds. The one gcell edge over the router's adjusted capacity, where
r38's layout had none, is new with this layout, and detailed routing finished without a violation.

Not checked
===========

The compact part's views and hand-off checks ran in the release run r48, not here.
