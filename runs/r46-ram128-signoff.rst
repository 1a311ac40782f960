======================================================
r46: first sign-off of the part with 128-word memories
======================================================

The layout of the second attempt (r45), rebuilt from the committed settings at the content of commit ``d5a7a78``,
went through the part's final checks and the whole sign-off run with ``--record`` on the working build. Release
1.4's layout came from run r40's clean clone (``-D base_build``)::

    signoff run signoff/pucch_rx_ram128.toml -D build=build/pucch_rx_ram128 -D base_build=RUN_R40/build/pucch_rx \
        -j 8 --record --out build/pucch_rx_ram128/signoff
    figures: bench_ue_symbol_cycles=24 synth_cells=51276 die_area_um2=23620 core_area_um2=22274 cell_area_um2=8766.1
      wire_length_um=3.4834e+05 power_mw=20.2 period_ns=0.941 setup_slack_ns=0.042582 hold_slack_ns=0.017534
      timed_endpoints=43064 exceptions=12 excepted_endpoints=4367 max_delays_ns=10.941
    SIGNOFF FAIL pucch_rx_ram128 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record

Every item passed but ``frozen``, which could not read its start: the check reads release 1.4's layout with this
part's macro views, which have no ``fakeram_256x64`` (``ODB-0092 unknown library cell referenced (fakeram_256x64)``).
The start is now that layout without its eight macro instances and their net pins, which ``make footprint`` writes
with ``scripts/footprint_def.py`` (commit ``e796b00``). The check then passed alone on the same layout::

    signoff run signoff/pucch_rx_ram128.toml -D build=build/pucch_rx_ram128 --only frozen -j 2 --out ...
    PASS  frozen       3 of 3 items passed, 126 s

The IR run at the condition (``signoff/pucch_rx_ram128_ir.toml``, every half charged 1.2 mW more than its workload
power) passed its power and ir items. The release run r48 repeats the whole sign-off from a clean checkout.

Figures
=======

=====================================  =================================  ===============================
figure                                 run r46                            target
=====================================  =================================  ===============================
die                                    194.400 x 121.500 um               release 1.4's, frozen check
die area                               23,619.6 um2                       23,600 to 23,740 um2 (locked)
setup at SS, func mode                 +42.6 ps                           at least +40 ps
hold at SS, both modes                 +40.8 ps                           at least +15 ps
hold at FF, both modes                 +17.5 ps                           at least +15 ps
setup at SS, shift mode (10 ns)        +5,269.9 ps                        met
workload power at TT (0 to 19,520.1)   20.201 mW, 394.3 nJ                at most 20.3 mW
static IR drop, workload               0.87% ``VDD``, 0.76% ``VSS``       at most 3%
static IR drop at the condition        1.30% ``VDD``, 1.28% ``VSS``       at most 3%
placed cells, SLVT share               57,460, 13.4%                      SLVT at most 32%
router violations, DRC, LVS            0, pass, pass                      as release 1.4
slice registers moved                  0 of 600                           0
spares                                 48 groups, 768 cells, 18.85 um     release 1.3's rules
SRAM clock lead, SS mean / FF least    44.3 to 64.2 ps / 31.4 ps          about 60 ps, no hold buffer
free M7 width                          64.64 um in 3 bands                a third of the core, 63.36 um
=====================================  =================================  ===============================

Against release 1.4 (r40: 18.890 mW, 368.7 nJ) the part draws 1.31 mW more, of which 1.02 mW is macro power: the
eight added macros' leakage (8 x 0.129 mW) and nothing per access, since each access clocks one half. The SLVT share
rises from 12.5% to 13.4% and the signal wire from 335,248 to 348,344 um.

The project's final checks passed on the finished layout: the floorplan check (16 macros in 8 stacks, 0 failures),
slice count, SLVT share, clock report (16 halves, no hold buffer at a macro input), the four-state reset check on
the RTL and the synthesized netlist, the scan shift, the SRAM clock bench on the RTL and the final netlist (16 macro
lines a run), the spare check, the wrapper bench (four seeds) and the failing runs of the spare, scan, stream and
wrapper checks on their planted faults.

Each memory as the sum of its halves
====================================

From ``make GRADE=ram128 power-groups`` on this run (``power/instances.tsv``, ``total_w``):

=================  ==========  ==========  ==========  ==================  ==============
memory             ``u_ram0``  ``u_ram1``  sum         release 1.4 (r40)   share at the condition
=================  ==========  ==========  ==========  ==================  ==============
B0                 0.621 mW    0.573 mW    1.194 mW    1.068 mW            1.2 mW
B1                 0.606 mW    0.560 mW    1.166 mW    1.038 mW            1.2 mW
B2                 0.606 mW    0.559 mW    1.166 mW    1.046 mW            1.2 mW
B3                 0.547 mW    0.505 mW    1.052 mW    0.926 mW            1.2 mW
B4                 0.562 mW    0.519 mW    1.081 mW    0.947 mW            1.2 mW
B5                 0.577 mW    0.533 mW    1.109 mW    0.979 mW            1.2 mW
``u_est_bank``     0.326 mW    0.270 mW    0.596 mW    0.467 mW            0.5 mW
``u_snd_bank``     0.129 mW    0.163 mW    0.292 mW    0.163 mW            0.5 mW
all 16                                     7.656 mW    6.634 mW            8.2 mW
=================  ==========  ==========  ==========  ==================  ==============

``u_est_bank`` exceeds its 0.5 mW share by 0.096 mW in the workload, and B0 comes within 0.006 mW of its 1.2 mW.
The IR run at the condition charges every half 1.2 mW more than the figures above, so each memory draws at least
2.4 mW there, which covers both shares. ``u_snd_bank.u_ram0`` has no access in the workload: its 0.129 mW is leakage.

Worst paths by class
====================

From ``make path-classes`` on the finished layouts, in the flow's own extraction and timer at SS (setup) and FF
(hold), beside release 1.4's finished layout (r40's clean clone), in ps:

============================================  ===================  ===================
class                                         release 1.4          this part
============================================  ===================  ===================
setup into an SRAM's pins, worst              +448.9 (snd)         +247.7 (snd ``u_ram0``)
setup into a grid bank's pins, worst          +541.6               +505.0
hold into an SRAM's pins at FF, worst         +21.5                +25.9
SRAM through the read multiplexer, setup      +616.3               +550.2
SRAM read paths, hold at FF                   +139.0               +144.9
register paths within 47 ps                   49 endpoints         10 endpoints
``g_lane`` to ``g_lane``                      +41.2                +42.4
``u_estimator`` to ``u_estimator``            +42.6                +43.3
============================================  ===================  ===================

The read path through the multiplexer loses 66 ps to release 1.4's but keeps over half the period. The worst setup
into a macro is at the sounding bank, as in release 1.4, now its inner half. The sign-off's worst setup (+42.6 ps)
is in the lanes, as in release 1.4 (+46.9 ps). The flow's port-bound group, which
no sign-off mode holds as tightly, reads -3.9 ps (release 1.4: -5.8 ps).

Static drop
===========

In the workload the worst point is a cell at (37.395, 22.95) um, at the row end just east of B5's halo, 6.1 mV
(0.87%). The clock root and the 16 SRAM clock taps stand mid-row at about (87 to 90, 70.5 to 72.4) um, as in release
1.4, so the row-end cause of the compact part's drop (r43) is not at the taps here; the part keeps release 1.4's grid.
At the condition the worst points are the supply pins of the outer halves of B4 and B1 (9.07 and 8.97 mV).

Mutants
=======

The mutants check of this run counted the main, lane clock, SRAM clock and wrapper benches. Its result line, its two
items and its notes in the run's sign-off report (``report.json`` of the part's ``signoff`` folder in the working
build, written at 21:17 UTC, with file paths cut to the patched copy's folder)::

    PASS  mutants      2 of 2 items passed, 990 s
      all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
      control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
      note: all: 93.3% by the design's own bench alone, which is what binds at a release
      note: survivor 14 (all): eco_copy/rtl/ram128/sram_256x64.sv:47: u_bank[1].u_sram.wdata[34] stuck at 0 at pin
        wd_in of u_bank[1].u_sram.u_ram1
      note: survivor 22 (all): eco_copy/rtl/detector.sv:528: u_detector.capture[2] stuck at 1 in 'CAPTURE_OCC:
        occupied <= resolved[WIDTH-1];', in the logic of u_detector.occupied (Yosys's $eq, pin A, bit 2 of 3)
      note: control: 90.0% by the design's own bench alone, which is what binds at a release

Two mutants survived. Mutant 14 holds bit 34 of the write data at 0 at the pin of bank 1's outer half, which no
bench of this run saw, so ``sram_pins_tb`` was added after the run (commit ``e796b00``) to catch it. Mutant 22 is
the detector's ``capture[2]`` stuck at 1, which changes no output (specification, Verification). This run's
sign-off neither proved it equivalent nor set it aside, so it stays a survivor. The two lane stuck-ats of the control
draw (mutants 91 and 104) were caught by ``lane_clock_tb``, which a release run does not count.

Not checked
===========

The router's final global-route report has one gcell edge over its adjusted capacity (r45), which stands against the
target of no overflow. The release run r48 counts the main bench alone for mutants, so its figures differ from the
ones above.
