==========================================
r07: make signoff from a clean checkout
==========================================

A fresh clone of commit ``12cba5c`` in an empty folder ran ``make signoff``: the whole flow from synthesis to GDS, the
project's checks on the finished layout, then the whole sign-off run (8 cores). The flow took about three minutes and
the sign-off run 13. Every figure equals run r06's, so the flow rebuilds its layout exactly.

.. code-block:: text

   PASS: 0 failures
   PASS: SLVT 9.8% of 54875 cells, the limit is 32%
   PASS  slack        42 of 42 items passed, 282 s
   PASS  clocks       16 of 16 items passed, 567 s
   PASS  ir           2 of 2 items passed, 585 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 775 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ue_symbol_cycles=24 synth_cells=50303 die_area_um2=23677 core_area_um2=22332 cell_area_um2=8473
   wire_length_um=3.31e+05 power_mw=35.979 period_ns=0.941 setup_slack_ns=0.049489 hold_slack_ns=0.010078
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in this run only because the clone's folder had no locked limits beside it. The
locked limits are equal to the project's copy, which the lock check of every landing compares. The outline was
frozen in the next commit (``settings.tcl``), and a floorplan built with the frozen outline gave a DEF identical to
this run's.
