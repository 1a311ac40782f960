=====================================
r28: release 1.3, spare cells
=====================================

Commit ``00f5524`` was cloned into an empty folder with the locked files beside it, and ``make release RUN=r28`` ran
there from nothing in 33 minutes: releases 1.1 and 1.2 from synthesis to release 1.2's layout before fill, the two
spare stages, the GDS, the project's checks on release 1.3's layout, the whole sign-off under the release bars, the
IR run at the specification's condition and the views with their read-back, the spare list among them. Release 1.3's
DEF equals r25's and r26's byte for byte. Sign-off gave SIGNOFF PASS with 31 checks, the lock and r26's record
compared (16 of 16 figures) and the faults check run. Release 1.3 is this commit.

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   spare scan flops on no chain, passed: 96
   slice registers 600, moved 0
   PASS: SLVT 12.5% of 56470 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS
   SPARES PASS 48 whole groups (LVT 14, SLVT 34), 768 cells, 1.36% of the placed cells, widest 7.99 um,
       farthest logic cell 18.60 um, 59244 start cells kept
   FAIL plan: spare_g24: 16 planned spares are not in the layout, such as spare_g24_and2      (fault run)
   SCAN FAIL 1 scan flops are on no chain, among them g_lane[2].u_lane.lane_y_data[51]$_DFFE_PP_   (fault run)
   PASS  frozen       7 of 7 items passed, 159 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  ir           2 of 2 items passed, 518 s     (pucch_rx_ir: 1.00% VDD, 0.93% VSS at 28.49 mW)
   SPARE LIST PASS 768 cells in 48 groups of 16, run r28
   hand-off func SS: 257 ports, worst setup slack 41.8 ps, worst hold slack 40.8 ps
   hand-off func FF: 257 ports, worst setup slack 246.1 ps, worst hold slack 17.0 ps

Every figure equals r26's: setup +46.9 ps at SS, hold +40.4 ps at SS and +17.2 ps at FF in both modes, 18.89 mW, IR
0.81% in the workload and 1.00% at the condition, 778 cells added (768 spares and ten delay cells), none removed,
resized or moved, 254 nets rerouted. The frozen check held pins, pin order, outline, placement, clock trees and logic
to release 1.2's layout before fill, with the spares excepted by name. Mutants: 29 of 30 (96.7%) in all and 18 of 20
(90%) in control, with ``capture[2]`` of the detector and two lane clock-gate mutants surviving as in releases 1.1
and 1.2, since a release counts the main bench alone.

After the release, ``make eco_finish`` in the same folder rebuilt release 1.2's finished layout in 7 seconds, and
the DEFs of ``route``, ``eco_setup``, ``eco_hold`` and ``eco_finish`` equal those that r23 built from release 1.2's
records commit ``3b4720c``, byte for byte.

The landing checks of commit ``d007d0a`` (``.ci/run`` in a fresh clone with an empty ``HOME``) passed 8 of 8 in 5
minutes, the flow through detailed placement with the floorplan check's new unlink fault, its proof and the early
sign-off among them.

Not run: a whole-die DRC, a mirrored placement, flat timing with a top level, and a metal-only change on the release
run's own build (the rehearsal, r27, ran on the same layout in a working build).
