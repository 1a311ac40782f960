===================
r12: release 1.0
===================

Commit ``6ab62c8`` was cloned into an empty folder with the locked limits beside it, and ``make release`` took it from
synthesis to GDS, ran the project's checks on the finished layout, the whole sign-off run with the release bars, and
the views with their read-back. It took 16 minutes (09:10 to 09:26 UTC). This is release 1.0.

.. code-block:: text

   die 194.400 x 121.500 um, 1.6000:1
   free M7 width 64.64 um in 3 bands, a third of the core is 63.36 um
   slice registers 600, moved 0
   PASS: SLVT 13.0% of 55178 cells, the limit is 32%
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hand-off func SS: 257 ports, worst setup slack 50.8 ps, worst hold slack 25.7 ps
   hand-off func FF: 257 ports, worst setup slack 270.2 ps, worst hold slack 9.5 ps
   hand-off shift SS: 257 ports, worst setup slack 5478.3 ps, worst hold slack 25.7 ps
   hand-off shift FF: 257 ports, worst setup slack 5728.4 ps, worst hold slack 9.5 ps

Every figure of ``report.json`` equals r10's but the simulation time and the control mutants, which the release bars
judge by the main testbench alone (18 of 20, the two lane clock-gate mutants surviving, against 20 of 20 with
``lane_clock_tb`` in r10). The surviving mutants are ``capture[2]`` in the detector, ``end_pipe[4]`` in lane 4 and
``lane_y_end`` in lane 5, each explained in the specification. The views are byte for byte those of r10, but for the
GDS, whose header carries the date of writing: KLayout's ``strmcmp`` finds the two layouts equal.

Further DRC draws
=================

Sign-off's DRC deck runs on 52 of the die's 260 windows, drawn by its seed. Three more draws (``signoff run
--only drc --seed N`` with N = 2, 3 and 4, on the layout of r10, which equals this one) passed as well, so four
draws of 52 windows each are clean. How far the draws overlap was not counted.

Not checked: the windows that no draw reached, mirrored placement of the block, and anything that rests on the
SRAMs' missing layout and their typical-only views, whose figures are estimates.
