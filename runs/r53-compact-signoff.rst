==============================================
r53: the compact part signed off with its caps
==============================================

The first attempt (r52) was finished in the working tree of commit ``b5484a0`` with the caps of ``daa7021``: its
ECO, its spares with the floor list taken again from its own layout before fill, and its GDS, then its sign-off
with ``--record`` and its IR run at the condition::

    make GRADE=compact spare-hold-list RUN=r53
    3133 of 10148 registers under 25 ps at FF
    make GRADE=compact SIGNOFF_ARGS=--record part-signoff
    figures: bench_ue_symbol_cycles=24 synth_cells=50450 die_area_um2=21267 core_area_um2=19991 cell_area_um2=8649.8
      wire_length_um=3.1521e+05 power_mw=18.571 period_ns=0.941 setup_slack_ns=0.065585 hold_slack_ns=0.017803
      timed_endpoints=41864 exceptions=12 excepted_endpoints=4367 max_delays_ns=10.941
    SIGNOFF PASS pucch_rx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    make GRADE=compact part-ir
    PASS  power        4 of 4 items passed, 338 s
    PASS  ir           2 of 2 items passed, 466 s

The part's rows in ``runs/signoff.csv`` are this run's. The release run repeats it from a clean checkout.

Changed stages
==============

Against release 1.7's stage DEFs (r48's build), the floorplan, scan swap, slice and grid stages are byte-equal, and
from global placement on the layout is a new one. The grid stage now runs its supply check, which changes nothing
in the database.

Before and after
================

=====================================  ===============================  ===============================
figure                                 release 1.7 (r47, r48)           r53
=====================================  ===============================  ===============================
global route, router's final report    1 gcell edge on M6, by one       no gcell edge over capacity
                                       track
setup at SS, func mode                 +58.0 ps                         +65.6 ps
hold at SS / FF, both modes            +42.7 / +17.1 ps                 +39.8 / +17.8 ps
setup at SS, shift mode                +5,401.2 ps                      +5,500.3 ps
workload power at TT                   18.440 mW, 359.9 nJ              18.571 mW, 362.5 nJ
of which clock / leakage               2.360 / 1.109 mW                 2.410 / 1.124 mW
static IR drop, workload               0.99% ``VDD``, 1.07% ``VSS``     1.06% ``VDD``, 1.10% ``VSS``
static IR drop at the condition        1.23% ``VDD``, 1.32% ``VSS``     1.29% ``VDD``, 1.36% ``VSS``
worst point at the condition           a cell at the row end east of    ``clkbuf_leaf_29_clk_core`` at
                                       B5's halo                        (37.91, 98.01), the row end east
                                                                        of B0's halo
placed cells, SLVT share               56,135, 10.2%                    56,363, 12.7%
signal wire                            314,155 um                       315,211 um
ECO setup swaps, hold delay cells      0, 595                           11, 548
spare groups                           47 (752 cells)                   47 (752 cells), farthest logic
                                                                        cell 18.90 um
SRAM lead at SS (mean), least at FF    42.0 to 60.7 ps / 28.1 ps        45.6 to 67.2 ps / 33.7 ps
hold buffers at SRAM inputs            0                                0
slice registers moved                  0 of 600                         0 of 600
router violations, DRC, LVS            0, pass, pass                    0, pass, pass
=====================================  ===============================  ===============================

The power rose 0.131 mW, 0.050 mW of it in the clock tree, and stays 0.729 mW under the part's goal of 19.3 mW.
Every goal of the part holds (goals 9 of 9).

SRAM clock taps
===============

The new tree moved the SRAM clock taps. ``runs/r53/tap_rails.sh`` gives each tap's worst pin in the IR run at the
condition and the rail from it to the first via stack (``runs/r53/taps_r48.tsv`` and ``runs/r53/taps_r53.tsv``). In
release 1.7 the eight taps and the clock root stood at 74.25 to 75.49 um, at the west end of the row segment from
73.872 um beside B1's halo, the place that r43 traced, 0.006 to 1.4 um from their stacks after the mesh moved. Now
the taps of B0, B1 and B3 stand at (51.2 to 51.8, 51.0) um, those of B4 and B5 at (24.1 to 24.2, 58.6 to 59.1) um,
those of B2 and the sounding bank at 119.6 and 138.5 um, all in rows that span the lane band, and the estimate bank's
tap with the root at 82.6 to 83.3 um in the segment from 73.872 um, 8.7 um from its start:

=====================================  ===============================  ===============================
figure, at the condition               release 1.7 (r48)                r53
=====================================  ===============================  ===============================
worst tap drop                         7.34 mV ``VDD`` (B2, sounding)   5.85 mV ``VDD`` (B0, B3)
rail from a tap to its first stack     0.006 to 0.738 um                0.396 to 2.478 um
clock root drop, rail to stack         7.49 mV, 1.25 um                 4.84 mV, 1.78 um
=====================================  ===============================  ===============================

Mutants and planted faults
==========================

The mutants check of this run counted the main, lane clock and SRAM clock benches. Its result line, its two items
and its notes in the run's sign-off report (``report.json`` of the part's ``signoff`` folder in the working build,
written at 02:54 UTC), and the faults check's line with its two items, cut after the failing report word::

    PASS  mutants      2 of 2 items passed, 847 s
      all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
      control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
      note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads
        or order of words, or scan mode
      note: all: 100.0% by the design's own bench alone, which is what binds at a release
      note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       2 of 2 items passed, 85 s
      n_floor_equal    caught by bench:run/test=decisions: BENCH FAIL report word 88 ...
      sram_gate_early  caught by bench:run/test=directed: BENCH FAIL report word 0 ...

Mutant 22 is the detector's ``capture[2]`` stuck at 1, which changes no output (specification, Verification); this
run set it aside and drew another in its place. The two lane stuck-ats of the control draw (mutants 91 and 104) were
caught by ``lane_clock_tb``, which a release run does not count, so the release run r54 gives 18 of 20 in control.

Not checked
===========

The part's views and hand-off checks run in the release run, not here. This run was made in a working tree, not a
clean clone.
