=========================================================
r15: sign-off with the SRAM clocks gated, for release 1.1
=========================================================

Commit ``3cdda6b`` was cloned into an empty folder with the locked files beside it, and ``make signoff
SIGNOFF_ARGS=--record`` built it from synthesis to GDS, ran the project's checks on the finished layout and then the
whole sign-off run. It took 14 minutes and gave SIGNOFF PASS with 29 checks, the lock (with the testbench) compared
and the faults check run. ``make ir-condition`` then ran the power and IR checks again with every SRAM charged 1.2 mW
more. The commit gates each SRAM clock by its registered enable (specification, SRAM clocks), builds each SRAM clock
branch through its gate, and adds ``sram_clock_tb``. A trial of the same sources from the working tree (r14) gave the
same figures to the last digit.

.. code-block:: text

   die 194.400 x 121.500 um, 1.6000:1
   free M7 width 64.64 um in 3 bands, a third of the core is 63.36 um
   slice registers 600, moved 0
   PASS: SLVT 12.8% of 54941 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS
   PASS rtl directed ... PASS netlist workload   (sram_clock_tb, 5 runs each)
   PASS  faults       1 of 1 items passed, 26 s
           sram_gate_early: caught by bench:run/test=directed: BENCH FAIL report word 0 is last=0 ...
   PASS  mutants      2 of 2 items passed, 663 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power
=====

``make power-groups`` on this run, against r13 (release 1.0, whose figures equal r10's):

=======================  ========  ========
group, TT workload       r13 mW    r15 mW
=======================  ========  ========
SRAMs (macro)            23.978    6.636
registers (sequential)   5.892     5.904
logic (combinational)    3.605     3.582
clock network            2.857     2.613
total                    36.333    18.736
of which leakage         1.123     1.122
=======================  ========  ========

.. code-block:: text

   SRAM                        total mW  internal switching   leakage ce_in duty  clk edges
   u_bank[0].u_sram.u_ram         1.067     0.928     0.010     0.129      32.5%      32.5%
   u_bank[1].u_sram.u_ram         1.039     0.900     0.010     0.129      31.5%      31.5%
   u_bank[2].u_sram.u_ram         1.048     0.900     0.019     0.129      31.5%      31.5%
   u_bank[3].u_sram.u_ram         0.927     0.788     0.010     0.129      27.5%      27.5%
   u_bank[4].u_sram.u_ram         0.947     0.816     0.002     0.129      28.5%      28.5%
   u_bank[5].u_sram.u_ram         0.979     0.844     0.006     0.129      29.5%      29.5%
   u_est_bank.u_ram               0.467     0.332     0.006     0.129      11.5%      11.5%
   u_snd_bank.u_ram               0.163     0.034     0.000     0.129       1.2%       1.2%

Each macro's clock now rises in exactly the cycles in which its enable is high, so its figure follows its traffic.
The per-instance figures are the power check's own and include every input pin's energy, so the targets are judged on
them: the worst grid bank draws 1.067 mW of 1.2 mW and the estimate bank 0.467 mW of 0.5 mW. The clock network lost
0.24 mW because the eight SRAM pins no longer load the tree in every cycle.

The other groups were read again. The lanes (3.4 mW), the estimator, the detector and the report FIFO already have
their own gates. Of the units on the free clock, the gather (1.49 mW in 1,093 registers) and the ingest (0.79 mW in
500) load new values in most cycles of traffic, so a gate there would seldom close, and the gather's G0 registers are
the reference of the SRAM clock lead. The sounding ingest (0.51 mW in 399 registers), the UE list (0.43 mW in 337) and
the sequencer (0.31 mW in 248) hold their values for most of the workload. Gating them would save at most their
register power and their share of the tree, about 1.5 mW (8%), and was not done in this release: the block is 2.3 mW
under the 21.0 mW target, and each such gate is another RTL change after freeze whose stuck-open mutant only a bench
beside the main one can see, while a release run counts the main bench alone. It is listed in the release
notes (Open items, Every part, Known limitations).

Static IR drop
==============

======================================  ==================  ==================
load                                    VDD                 VSS
======================================  ==================  ==================
workload, SRAMs at their own power      0.83% (5.82 mV)     0.79% (5.55 mV)
every SRAM charged 1.2 mW more          1.02% (7.15 mV)     0.94% (6.59 mV)
======================================  ==================  ==================

The workload now draws 6.6 mW in the SRAMs, less than the specification's condition of 8.2 mW, so the workload's
drop no longer bounds the drop there. ``signoff/pucch_rx_ir.toml`` adds 1.2 mW to each SRAM on top of its workload
power (28.34 mW in all), so every memory draws at least the condition's figure, and its own run (``--out
build/pucch_rx/signoff_ir``) gives the second row. The figures rest on the typical-only SRAM views and are
estimates.

Classes that needed a change
============================

Three classes of fault came up between the RTL change and this run, each fixed at its cause before the run.

Gate drive. With the gate driving the macro's clock pin, the pin would see the 25 fF load on ``ICGx1`` (design
review, case 27). The clock tree stage puts a pin buffer between the gate and the pin and picks its drive from
``BUFx2``, ``BUFx4`` and ``BUFx12`` for the lead. Sign-off's electrical check finds no slew or capacitance over its
limit, the worst clock pin slew at TT being 27.1 ps of 60 ps.

Branch and tap. The stage of release 1.0 took the macro pin's net off the tree, which is now the gate's output (case
28). It now takes the gate's clock pin off and builds tap buffer, gate and pin buffer. With the gate's delay in the
branch, the tap window moved from 40-100 to 60-150 ps ahead of the target, and every branch now starts at the tree's
first net, ``clknet_0_clk_core``.

Lead after legalizing. In the first trial the gates and pin buffers started on the macro's edge, and legalizing moved
them by up to 11 um, which cut the lead at SS to 26.8 ps on ``u_snd_bank`` and 35.1 ps on ``u_bank[0]``. They now start
just outside the macro's halo on the pin's side, and each pin buffer's drive is chosen again after legalizing. The
finished layout keeps 46.6 to 57.8 ps of lead at SS and 32.1 to 39.1 ps at FF. The clock report of commit
``15c2a15``, which adds each pin's own arrival, gave these lines on the layout of r14, which equals r15's:

.. code-block:: text

   SRAM                         gate                               corner      G0    pin ps   lead ps  least ps
   u_bank[0].u_sram.u_ram       u_bank[0].u_sram.u_gate.u_icg      slow        74     191.0      52.7      51.2
   u_bank[0].u_sram.u_ram       u_bank[0].u_sram.u_gate.u_icg      fast        74     106.0      38.0      36.8
   u_bank[3].u_sram.u_ram       u_bank[3].u_sram.u_gate.u_icg      slow        74     195.3      48.2      46.6
   u_bank[5].u_sram.u_ram       u_bank[5].u_sram.u_gate.u_icg      fast        74     109.6      35.0      32.1
   u_snd_bank.u_ram             u_snd_bank.u_gate.u_icg            slow        82     189.7      55.1      51.7
   hold buffers at SRAM inputs, by name: 0

Setup slack at SS fell from +56.9 to +25.3 ps. The worst path is now inside lane 1, from the phasor register
``u_phasor.wc[0]`` through the complex multiplier to ``product[78]``, both ends on the lane's gated tree (launch at
266 ps, capture at 227 ps with 30 ps of common-path credit). It does not touch an SRAM branch. The placement and the
trees moved with the new cells, and this lane path, which had margin in r10, lost it there. No path failed, so no
change followed.

Before and after
================

================================  ==============================  ==============================
figure                            r10 (release 1.0)               r15 (SRAM clocks gated)
================================  ==============================  ==============================
die, die area                     194.400 x 121.500 um, 23,619.6  194.400 x 121.500 um, 23,619.6
core                              190.080 x 117.180 um            190.080 x 117.180 um
utilization at the floorplan      48.0% (61.1% whole core)        48.0% (61.1% whole core)
free M7 against the need          64.64 um, 64.38 um              64.64 um, 64.38 um
synthesized cells                 50,303                          50,438
placed cells, cell area           55,178, 8,511.9 um2             54,941, 8,507.8 um2
SLVT share                        13.0%                           12.8%
setup slack, func SS              +56.9 ps                        +25.3 ps
hold slack, func SS and FF        +25.3 ps, +9.3 ps               +25.2 ps, +9.9 ps
setup slack, shift SS             +5.48 ns                        +5.50 ns
clk_core insertion, SS TT FF      253.1, 185.6, 148.3 ps          244.4, 178.7, 142.0 ps
clk_ring insertion, SS TT FF      150.6, 110.4, 87.8 ps           137.3, 99.5, 78.8 ps
port register skew, SS            4.0 ps of 47 ps                 4.2 ps of 47 ps
clock pin slew, TT                27.1 ps of 60 ps                27.1 ps of 60 ps
SRAM lead, SS and FF least        39.6-66.6 ps, 30.0-37.3 ps      46.6-57.8 ps, 32.1-39.1 ps
hold buffers, at SRAM inputs      594, 0                          555, 0
timed endpoints, exceptions       41,848, 12                      41,864, 12
wire length                       328,685 um                      325,782 um
power, TT workload (SRAMs)        36.3 mW (24.0 mW)               18.7 mW (6.6 mW)
IR drop, workload (VDD, VSS)      1.13%, 1.11%                    0.83%, 0.79%
IR drop, SRAMs +1.2 mW each       not run                         1.02%, 0.94%
DRC markers, router violations    0, 0                            0, 0
slice registers moved             0 of 600                        0 of 600
mutants caught, all and control   29 of 30, 20 of 20              29 of 30, 20 of 20
line and branch coverage          100%, 98.7%                     100%, 98.7%
================================  ==============================  ==============================

The r10 column's insertion delays, skew and lead are those of r13, which rebuilt release 1.0 to the same figures; the
insertion delays are sign-off's mean at the port registers. The one mutant not caught is again ``capture[2]`` stuck
at 1 in the detector (doc/plan.rst, Verification). DRC ran on the 52 windows the deck drew. The views were not
written in this run; the release run writes and reads them back.
