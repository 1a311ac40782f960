======================
r36: release 1.5
======================

A clean clone of ``34d4bf1`` with the lock beside it ran ``make release`` (42 minutes on 8 threads): for each part
in its own build folder, the layout from the RTL to the GDS, the project's checks on the finished layout, sign-off
under the release bars, the IR run at the specification's condition, the hand-off views with their read-back and the
power split. The part at 1.0625 GHz (release 1.4's layout) ran first, since the part at 1.2 GHz is compared with its
footprint.

.. code-block:: text

   == part 1062 (build/pucch_rx): part-release
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PARTIAL pucch_rx_ir (not signed off): 2 passed; not run: lock, design, ...
   == part 1200 (build/pucch_rx_1200): part-release
   SIGNOFF PASS pucch_rx_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PARTIAL pucch_rx_1200_ir (not signed off): 2 passed; not run: lock, design, ...

Both whole runs compared the lock (limits, testbench, cases and release 1.4's patches) and their records in
``runs/signoff.csv`` (r31 for the part at 1.0625 GHz, r34 for the part at 1.2 GHz), and caught both planted faults.
The IR runs are partial by design: they run the power and IR checks alone, and both passed.

Figures
=======

=====================================  ==========================  ==========================
figure                                 part at 1.0625 GHz          part at 1.2 GHz
=====================================  ==========================  ==========================
``clk_core``, functional mode          941 ps                      833 ps
setup at SS, functional mode           +46.9 ps (goal +40)         +26.9 ps (goal 0)
hold at SS and FF, both modes          +40.4 ps, +17.2 ps          +41.7 ps, +17.3 ps
shift mode setup at SS                 +5.52 ns                    +5.37 ns
power at TT in the window              18.890 mW (goal 19.3)       20.733 mW (goal 21.288)
clock, registers, logic, SRAMs         2.75, 5.94, 3.57, 6.63 mW   3.04, 6.57, 3.92, 7.21 mW
grid banks, estimate bank              0.926 to 1.068, 0.467 mW    1.011 to 1.163, 0.502 mW
static drop, workload (worst rail)     0.81%                       0.97%
static drop at the condition           1.00% VDD, 0.93% VSS        1.03% VDD, 1.05% VSS
placed cells, SLVT share               56,470, 12.5%               57,128, 10.8%
mutants, control (main bench alone)    30 of 30, 18 of 20          30 of 30, 18 of 20
DRC markers, router violations, LVS    0, 0, pass                  0, 0, pass
hand-off sessions, setup SS / hold FF  +41.8 ps, +17.0 ps          +20.1 ps, +18.0 ps
=====================================  ==========================  ==========================

Every figure of both parts equals its recorded run's: r31 for the part at 1.0625 GHz (and r32, release 1.4's release),
r34 for the part at 1.2 GHz. The frozen check of the part at 1.0625 GHz read 0 cells added, removed, resized or moved
and 10 nets rerouted against release 1.3's layout, with M6 to M9 and V5 to V9 unchanged, and that of the part at
1.2 GHz read pins, pin order and outline unchanged against the part at 1.0625 GHz's layout.

The project's checks
====================

Both parts passed the floorplan check, the slice count (0 of 600 moved), the SLVT share, the clock report (no hold
buffer at an SRAM input), both four-state reset runs, the scan shift, the SRAM clock bench at the part's period, and
the spare check, and the spare and scan checks failed on their planted faults. The part at 1.0625 GHz also passed
release 1.4's netlist match and case comparison, whose faults and the metal comparison's fault failed as they must.

.. code-block:: text

   SPARES PASS 48 whole groups (LVT 14, SLVT 34), 768 cells, 1.36% of the placed cells, widest 7.99 um, farthest logic cell 18.60 um, 59244 start cells kept
   SPARES PASS 49 whole groups (LVT 27, SLVT 22), 784 cells, 1.37% of the placed cells, widest 7.99 um, farthest logic cell 18.79 um, 59775 start cells kept

Each part's views read back: the abstract with 257 pins and no M7 obstruction over a band, three timing models
(``pucch_rx_SS`` to ``_FF`` and ``pucch_rx_1200_SS`` to ``_FF``), the spare list (3 used of 768, 0 used of 784) and the
hand-off constraints, timed without ``CORE_PERIOD_PS`` in the session:

.. code-block:: text

   hand-off func SS: 257 ports, clk_core 941 ps, worst setup slack 41.8 ps, worst hold slack 40.8 ps
   hand-off shift FF: 257 ports, clk_core 10000 ps, worst setup slack 5745.7 ps, worst hold slack 17.0 ps
   hand-off func SS: 257 ports, clk_core 833 ps, worst setup slack 20.1 ps, worst hold slack 42.4 ps
   hand-off shift FF: 257 ports, clk_core 10000 ps, worst setup slack 5676.3 ps, worst hold slack 18.0 ps

In the same clone, ``make check-views-fault`` and ``make GRADE=1200 check-views-fault`` caught all 11 faults of each
part, the new ``sdc-period`` among them (``clk_core runs at 900.0 ps in func.sdc, not 833 ps``). The pin table
written from the part at 1.2 GHz's abstract equals ``doc/pins.rst`` but for its run line.

Rebuilds
========

The part at 1.0625 GHz's DEFs of ``floorplan``, ``route``, ``eco_hold``, ``eco_spare_finish`` and
``eco_n_floor_finish`` equal those of r32, and the part at 1.2 GHz's synthesized netlist and its DEFs of ``route``,
``eco_hold`` and ``eco_spare_finish`` equal those of r34. The GDS of release 1.4's layout has r32's size, and 1,470
of its bytes, all within its first 2.4 MB, differ from r32's; that was not traced further.

A first attempt on ``9eb510e`` passed the part at 1.0625 GHz under the release bars and stopped in the part at
1.2 GHz: the targets for both parts passed that part's ``FINAL_STAGE`` on in the environment, so the part at 1.2 GHz
went on to build release 1.4's metal change on its own layout. ``34d4bf1`` starts each part's make without it.

CI, emulated on a fresh clone of ``34d4bf1`` with an empty home (``.ci/run``), passed its 15 checks in 4.8 minutes.
