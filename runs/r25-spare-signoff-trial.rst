=====================================================
r25: first whole sign-off of the spare cells
=====================================================

Commit ``15f747d`` was built in a working folder from release 1.2's stages of run r23's rebuild, through the two
spare stages, and sign-off ran whole on the result (``signoff run signoff/pucch_rx.toml -D build=build/dev``). It gave
SIGNOFF PASS with 31 checks and the record of r21 compared (16 of 16 figures within 2%).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 197 s
           note: clock_tree: frozen.except allows 96 changes
   PASS  slack        42 of 42 items passed, 189 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels

The spare stage of this commit is its second version. The first took only leaves whose sinks all hold 25 ps at FF in
release 1.2's sign-off, which left 5 of the 320 ``clk_core`` leaves once the SRAM lead and slice registers' leaves
were out. It hung all 96 spare flops on those five, 46 on one leaf and up to 169 um from its nearest sink, and ten
endpoints fell under the hold aim. That stage was run and its log read, and the layout was not signed off: a leaf so
loaded and so long threatens the clock slew and the skew that the clocks check holds. The second version steps the
floor down to 22 and 20 ps where no leaf within 15 um meets the higher one, and takes at most four spare flops a
leaf (review case 47).

.. code-block:: text

   clk_core leaves 320, eligible 132 (5 at 25 ps, 32 at 22 ps, 132 at 20 ps), barred by hold 110, by the SRAM lead 47,
       by slice registers 31
   endpoints that fell under the hold aim of 19 ps at FF: 12
   spare groups 48, spare cells 768
   leaves given a spare flop 43 (at most 4 on one), farthest spare flop from a sink of its leaf 27.43 um
   spare flops by floor: 12 at 25 ps, 40 at 20 ps, 44 at 22 ps
   delay cells 10, skipped 2
   nets routed again 159 (leaves 43, tie nets 96), router violations 0

The stage's own timing (the ECO's sessions of ``make eco-timing``, one mode and corner each) read setup +41.17 ps at
SS and hold +18.40 ps at FF on release 1.3's layout, against +41.81 and +18.00 ps on release 1.2's. Sign-off's own
figures moved less, setup from +46.909 to +46.894 ps and hold from +17.181 to +17.186 ps. A rebuild of the spare stage from the same inputs gave the same
DEF, byte for byte. The before-and-after figures are those of r26, which rebuilt this layout from a clean checkout.
