================
r19: release 1.1
================

Commit ``fe97e22`` was cloned into an empty folder with the locked files beside it, and ``make release`` took it from
synthesis to GDS, ran the project's checks on the finished layout, the whole sign-off run with the release bars, the
IR run at the specification's condition and the views with their read-back. It took 24.5 minutes (15:57 to 16:22
UTC). This is release 1.1.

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
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 789 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  faults       1 of 1 items passed, 28 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ir: drop/VDD 0.99929 % (at most 3), drop/VSS 0.93157 %   (every SRAM charged 1.2 mW more)
   abstract pucch_rx: 257 pins for 257 ports, VDD and VSS on M9, 4 M7 obstructions, none over the bands 18.384-38.724,
       53.308-77.268, 91.852-112.192
   models pucch_rx: 257 ports in each of SS, TT, FF; minimum period clk_core 928.6/671.5/538.8 ps, clk_ring
       585.2/397.1/300.2 ps; 85 clocked outputs, latest SS 578.8 ps (scan_out[1]), TT 403.7 ps, FF 305.0 ps
   hand-off func SS: 257 ports, worst setup slack 13.8 ps, worst hold slack 26.8 ps
   hand-off func FF: 257 ports, worst setup slack 246.2 ps, worst hold slack 9.8 ps
   hand-off shift SS: 257 ports, worst setup slack 5517.3 ps, worst hold slack 26.8 ps
   hand-off shift FF: 257 ports, worst setup slack 5746.3 ps, worst hold slack 9.8 ps

Every figure of ``report.json`` equals r18's but the simulation time and the control mutants, which the release bars
judge by the main testbench alone: 18 of 20, the two lane clock-gate mutants surviving, as in release 1.0. No mutant
of the SRAM wrapper was drawn in this run. The surviving mutants are ``capture[2]`` in the detector, ``end_pipe[4]``
in lane 4 and ``lane_y_end`` in lane 5, each explained in the specification. ``make pin-table RUN=r19`` on the
abstract gives a table equal to release 1.0's (run r10) line for line, so the top level's pins are unchanged. The
pictures in ``doc/pictures`` were drawn from this build.

Power by group
==============

``make power-groups`` on this run gives the figures of r18 (runs/r18-signoff-1.1.rst), against release 1.0:

=======================  ==================  ==================
group, TT workload       release 1.0 (r13)   release 1.1 (r19)
=======================  ==================  ==================
SRAMs                    23.978 mW           6.634 mW
registers                5.892 mW            5.885 mW
logic                    3.605 mW            3.531 mW
clock network            2.857 mW            2.722 mW
total                    36.333 mW           18.773 mW
of which leakage         1.123 mW            1.111 mW
=======================  ==================  ==================

Further DRC draws
=================

Two more draws of sign-off's DRC deck on this layout (``signoff run --only drc --seed N`` with N = 2 and 3, each into
a folder of its own) passed as well, so three draws of 52 windows each are clean on release 1.1. How far the draws
overlap was not counted.

Not checked: the windows of the die that no DRC draw reached, mirrored placement of the block, and
anything that rests on the SRAMs' missing layout and their typical-only views, whose figures are estimates.
