=====================================================
r08: make signoff and make views on the frozen design
=====================================================

A fresh clone of commit ``b751ab6`` (RTL and outline frozen, views added), placed beside the locked limits so that
the lock check compares them, ran ``make signoff`` and then ``make views`` in an empty build folder.

.. code-block:: text

   PASS: 0 failures
   PASS: SLVT 9.8% of 54875 cells, the limit is 32%
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  gatesim      24 of 24 items passed, 611 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   abstract pucch_rx: 257 pins for 257 ports, VDD and VSS on M9, 4 M7 obstructions, none over the bands
   18.384-38.621, 53.124-76.877, 91.380-111.616
   models pucch_rx: 257 ports in each of SS, TT, FF; minimum period clk_core 904.4/654.1/528.2 ps,
   clk_ring 710.3/490.4/368.2 ps; 85 clocked outputs, latest SS 573.1 ps (scan_out[1]), TT 395.2 ps, FF 293.4 ps

Every sign-off figure equals runs r06 and r07, since the frozen outline gives the same floorplan. Not applicable:
``frozen`` (no ECO), ``antenna`` (the kit's LEF has no antenna rule), ``rebuilt`` (no view is committed), ``levels``
(one flat level) and ``faults`` (no planted fault is listed).
