=====================================================
r16: first release build of 1.1, pins and bands moved
=====================================================

Commit ``63a346e`` was cloned into an empty folder with the locked files beside it, and ``make release`` gave SIGNOFF
PASS under the release bars with 30 checks (the lock with the testbench, the record of r15 compared 16 of 16, the
faults check), the IR run at the condition (1.02% on ``VDD``) and every view read back, in 22.5 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 677 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 90 % (at least 70), 18 of 20 caught
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   abstract pucch_rx: 257 pins for 257 ports, VDD and VSS on M9, 4 M7 obstructions, none over the bands 18.384-38.724,
       53.260-77.220, 91.756-112.096
   hand-off func SS: 257 ports, worst setup slack 18.6 ps, worst hold slack 26.1 ps
   hand-off func FF: 257 ports, worst setup slack 263.5 ps, worst hold slack 8.6 ps

The release was not taken. The pin table written from its abstract differed from release 1.0's in 236 of 257 pins,
and the bands above differ from release 1.0's (18.384-38.724, 53.308-77.268, 91.852-112.192). The floorplan sized the
bank gaps from the synthesized cell areas, which the SRAM gates changed (50,438 cells against 50,303), so the gap fell
from 21.78 to 21.73 um and banks 1 to 4 moved west by 48 or 96 nm with their bands. The pin placer then ran on
the new netlist and reordered most pins along their edges. The floorplan check passed, because it judged the free
M7 width and the pin sides, not the positions. Every figure of sign-off equalled r15's.

The fix (review case 31) keeps release 1.0's gap and sources release 1.0's pins from ``flow/pins_1.0.tcl``, and the
floorplan check now compares every pin and band with release 1.0. On this run's finished layout it fails:

.. code-block:: text

   pins of release 1.0: 257, moved or missing 236, new 0
   FAIL the bands 18.384-38.724 53.260-77.220 91.756-112.096 are not release 1.0's 18.384-38.724 53.308-77.268 91.852-112.192
   FAIL pins differ from release 1.0: clk_core, clk_ring, ring_capture, ring_shift, ring_si

A trial of the fix from the working tree (r17) kept every pin and band and passed every check but the record, whose
wire length was 2.4% over r15's (333,640 against 325,782 um). Its setup slack at SS was +20.1 ps and hold at FF
+9.5 ps.
