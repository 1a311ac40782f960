=======================================
r22: release 1.2, the timing-margin ECO
=======================================

Commit ``48d073f`` was cloned into an empty folder with the locked files beside it, and ``make release`` ran there
from nothing in 29.7 minutes: release 1.1's database from synthesis to the routed layout, the ECO's three stages,
the GDS, the project's checks on the ECO's layout, the whole sign-off under the release bars, the IR run at the
specification's condition and the views with their read-back. The ECO's layout equals that of r21 and of the
working build, DEF for DEF but for the date line. Sign-off gave SIGNOFF PASS with 31 checks, the lock and the record
of r21 compared (16 of 16 figures) and the faults check run. Release 1.2 is this commit.

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   slice registers 600, moved 0
   PASS: SLVT 12.0% of 55692 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS
   PASS  frozen       6 of 6 items passed, 177 s
   PASS  slack        42 of 42 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 38 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  ir           2 of 2 items passed, 501 s     (pucch_rx_ir: 1.00% VDD, 0.93% VSS at 28.40 mW)
   hand-off func SS: 257 ports, worst setup slack 42.4 ps, worst hold slack 40.8 ps
   hand-off func FF: 257 ports, worst setup slack 246.2 ps, worst hold slack 17.0 ps

Every figure equals r21's: setup +46.9 ps at SS, hold +40.4 ps at SS and +17.2 ps at FF in both modes, 18.80 mW,
IR 0.81% in the workload and 1.00% at the condition, 250 cells resized, 729 added, 0 moved or removed, 1,461 nets
rerouted. The frozen check held pins, pin order, outline, placement, clock trees and logic to release 1.1's routed
layout. The abstract has all 257 pins where release 1.0 put them, and the pin table written from it
(``make pin-table RUN=r22``) equals r19's line for line. Mutants: 29 of 30 (96.7%) in all and 18 of 20 (90%) in
control, with ``capture[2]`` of the detector and two lane clock-gate mutants surviving as in release 1.1, since a
release counts the main bench alone.

Before and after against r18, the worst paths by class and the ECO's own counts are in runs/r21-eco-signoff.rst.
Sign-off's DRC ran on one more draw of its windows, clean.

The landing checks of commit ``e08c7ff`` (``make test`` in a fresh clone with an empty ``HOME``, as CI calls it)
passed 8 of 8 in 5.6 minutes, the flow through detailed placement, its proof and the early sign-off among them.

Not run: a whole-die DRC, a mirrored placement and flat timing with a top level.
