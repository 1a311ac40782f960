====================================================================
r18: sign-off of release 1.1's sources, with release 1.0's floorplan
====================================================================

Commit ``1bc6417`` was cloned into an empty folder with the locked files beside it, and ``make signoff
SIGNOFF_ARGS=--record`` built it from synthesis to GDS, ran the project's checks on the finished layout and then the
whole sign-off run, in 16.5 minutes. ``make ir-condition`` followed on the same build. The commit holds the gated SRAM
clocks of r15 and the floorplan of release 1.0 (bank gap and pins kept, review case 31, run r16). It gave SIGNOFF PASS
with 29 checks, the lock (with the testbench) compared and the faults check run, and runs/signoff.csv is written from
it.

.. code-block:: text

   die 194.400 x 121.500 um, 1.6000:1
   free M7 width 64.64 um in 3 bands, a third of the core is 63.36 um
   pins of release 1.0: 257, moved or missing 0, new 0
   slice registers 600, moved 0
   PASS: SLVT 11.7% of 54963 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS
   PASS rtl directed ... PASS netlist workload   (sram_clock_tb, 5 runs each)
   PASS  faults       1 of 1 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 798 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power
=====

``make power-groups`` on this run, against r13 (release 1.0, whose figures equal r10's):

=======================  ========  ========
group, TT workload       r13 mW    r18 mW
=======================  ========  ========
SRAMs (macro)            23.978    6.634
registers (sequential)   5.892     5.885
logic (combinational)    3.605     3.531
clock network            2.857     2.722
total                    36.333    18.773
of which leakage         1.123     1.111
=======================  ========  ========

.. code-block:: text

   SRAM                        total mW  internal switching   leakage ce_in duty  clk edges
   u_bank[0].u_sram.u_ram         1.067     0.928     0.011     0.129      32.5%      32.5%
   u_bank[1].u_sram.u_ram         1.038     0.900     0.009     0.129      31.5%      31.5%
   u_bank[2].u_sram.u_ram         1.046     0.900     0.018     0.129      31.5%      31.5%
   u_bank[3].u_sram.u_ram         0.926     0.788     0.010     0.129      27.5%      27.5%
   u_bank[4].u_sram.u_ram         0.947     0.816     0.002     0.129      28.5%      28.5%
   u_bank[5].u_sram.u_ram         0.979     0.844     0.006     0.129      29.5%      29.5%
   u_est_bank.u_ram               0.467     0.332     0.006     0.129      11.5%      11.5%
   u_snd_bank.u_ram               0.163     0.034     0.000     0.129       1.2%       1.2%

   unit                       registers   reg mW  logic mW  gates mW
   g_lane                          2736    1.611     1.694     0.008
   clock tree                         0    0.000     2.705     0.000
   u_gather                        1093    1.494     0.221     0.000
   u_ingest                         500    0.791     0.256     0.000
   repair and port buffers            0    0.000     0.879     0.000
   u_estimator                     1133    0.544     0.303     0.000
   u_snd_ingest                     399    0.507     0.009     0.000
   u_ue_list                        337    0.431     0.000     0.000
   u_sequencer                      248    0.309     0.003     0.000
   u_detector                      2070    0.147     0.014     0.000

Each macro's clock rises in exactly the cycles in which its enable is high, so its figure follows its traffic. The
per-instance figures are the power check's own and include every input pin's energy, so the targets are judged on
them: the worst grid bank draws 1.067 mW of 1.2 mW and the estimate bank 0.467 mW of 0.5 mW. Reading the other groups
again gives the same picture as r15 (runs/r15-sram-gates.rst), where the choice not to gate the sounding ingest, the
UE list and the sequencer in this release is explained.

Static IR drop
==============

======================================  ==================  ==================
load                                    VDD                 VSS
======================================  ==================  ==================
workload, SRAMs at their own power      0.81% (5.66 mV)     0.75% (5.28 mV)
every SRAM charged 1.2 mW more          1.00% (6.99 mV)     0.93% (6.52 mV)
======================================  ==================  ==================

The second row is ``make ir-condition`` (28.37 mW in all, its own output folder), in which every SRAM draws at least
the specification's 1.2 mW. The figures rest on the typical-only SRAM views and are estimates.

Clocks
======

.. code-block:: text

   clock      corner   sinks buffers  min ps mean ps  max ps skew ps
   clk_core   slow      9600     410   250.2   256.6   261.3    11.1
   clk_core   fast      9600     410   144.4   148.4   152.6     8.2
   SRAM                         gate                               corner      G0    pin ps   lead ps  least ps
   u_bank[2].u_sram.u_ram       u_bank[2].u_sram.u_gate.u_icg      slow        74     212.1      46.9      44.2
   u_bank[3].u_sram.u_ram       u_bank[3].u_sram.u_gate.u_icg      slow        74     193.7      64.6      62.3
   u_bank[4].u_sram.u_ram       u_bank[4].u_sram.u_gate.u_icg      fast        74     114.8      33.9      33.1
   hold buffers at SRAM inputs, by name: 0

The SRAM pins lead their G0 registers by 46.9 to 64.6 ps at SS and by at least 33.1 ps at FF, with no hold buffer at
an SRAM input (516 hold buffers in the tree stage, none there).

The worst setup path at SS is again inside lane 1's multiplier (``u_phasor.wc[2]`` to ``product[18]``, +20.1 ps),
on the lane's gated tree and away from the SRAM branches, and the worst hold at FF is a scan path inside the same lane
(``product[44]`` to the SI pin of ``product[66]``, +9.5 ps). No path failed, so no change followed.

Before and after
================

================================  ==============================  ==============================
figure                            r10 (release 1.0)               r18 (release 1.1 sources)
================================  ==============================  ==============================
die, die area                     194.400 x 121.500 um, 23,619.6  194.400 x 121.500 um, 23,619.6
core                              190.080 x 117.180 um            190.080 x 117.180 um
utilization at the floorplan      48.0% (61.1% whole core)        48.1% (61.2% whole core)
M7 bands                          18.384-38.724, 53.308-77.268,   the same
                                  91.852-112.192 um
free M7 against the need          64.64 um, 64.38 um              64.64 um, 64.38 um
pins                              257                             257, each where release 1.0 has it
synthesized cells                 50,303                          50,438
placed cells, cell area           55,178, 8,511.9 um2             54,963, 8,477.1 um2
SLVT share                        13.0%                           11.7%
setup slack, func SS              +56.9 ps                        +20.1 ps
hold slack, func SS and FF        +25.3 ps, +9.3 ps               +26.6 ps, +9.5 ps
setup slack, shift SS             +5.48 ns                        +5.52 ns
clk_core insertion, SS TT FF      253.1, 185.6, 148.3 ps          256.0, 187.3, 149.0 ps
clk_ring insertion, SS TT FF      150.6, 110.4, 87.8 ps           143.5, 105.7, 84.5 ps
port register skew, SS            4.0 ps of 47 ps                 3.2 ps of 47 ps
clock pin slew, TT                27.1 ps of 60 ps                27.4 ps of 60 ps
SRAM lead, SS and FF least        39.6-66.6 ps, 30.0-37.3 ps      46.9-64.6 ps, 33.1-44.5 ps
hold buffers, at SRAM inputs      594, 0                          516, 0
timed endpoints, exceptions       41,848, 12                      41,864, 12
wire length                       328,685 um                      333,640 um
power, TT workload (SRAMs)        36.3 mW (24.0 mW)               18.8 mW (6.6 mW)
IR drop, workload (VDD, VSS)      1.13%, 1.11%                    0.81%, 0.75%
IR drop, SRAMs +1.2 mW each       not run                         1.00%, 0.93%
DRC markers, router violations    0, 0                            0, 0
slice registers moved             0 of 600                        0 of 600
mutants caught, all and control   29 of 30, 20 of 20              29 of 30, 20 of 20
line and branch coverage          100%, 98.7%                     100%, 98.7%
================================  ==============================  ==============================

The r10 column's insertion delays, lead and hold-buffer count are those of r13, which rebuilt release 1.0 to the same
figures; insertion delays are sign-off's mean at the port registers. The one mutant not caught is again
``capture[2]`` stuck at 1 in the detector. DRC ran on the 52 windows that the deck drew. The views were not written in
this run; the release run writes and reads them back.
