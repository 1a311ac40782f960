=============================================
r23: release 1.2 rebuilt and signed off again
=============================================

The build folder of this machine started empty, so ``make signoff`` rebuilt commit ``3b4720c`` (release 1.2 and its
records) from synthesis to the ECO's finished layout and ran the whole sign-off, in 19.5 minutes. It gave SIGNOFF PASS
with 31 checks, the lock and the record of r21 compared (16 of 16), and every figure equal to r21's: setup +46.9 ps
at SS, hold +40.4 ps at SS and +17.2 ps at FF in both modes, 18.80 mW, 55,692 placed cells, 729 cells added and 250
resized against release 1.1.

.. code-block:: text

   PASS: SLVT 12.0% of 55692 cells, the limit is 32%
   PASS  frozen       6 of 6 items passed, 173 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels

Its timing folder gave the spare stage's list of the registers that hold under 25 ps at FF in either mode
(``make spare-hold-list SIGNOFF_TIMING=build/pucch_rx/signoff/timing RUN=r23``, ``eco/spare_hold.tsv``): 3,760 of
10,148 registers. Release 1.2's hold step aimed every endpoint at +19 ps, so most registers with a scan-in branch hold
between 19 and 25 ps. Counted by the worst sink of each leaf, 5 of the 320 ``clk_core`` leaves hold 25 ps or more, 32
hold 22 ps and 132 hold 20 ps, once the leaves of the SRAM lead check's G0 registers and of the slice registers are
left out.
