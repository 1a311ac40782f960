=========================================================
r24: trial of the spare exception in the frozen check
=========================================================

Before a whole run, sign-off's frozen and structure checks ran alone on the first layout with spare cells (commit
``15f747d`` built in a working folder, ``signoff run signoff/pucch_rx.toml --only frozen,structure`` with an output
folder of its own). The ``[frozen]`` table compares release 1.3's layout with release 1.2's before fill
(``eco_hold``) and excepts ``spare*`` with its reason. No other entry names the spares: the structure check has no
allowance for their open outputs and tied inputs and needs none.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 54 s
   PASS  frozen       7 of 7 items passed, 86 s
           note: clock_tree: frozen.except allows 96 changes
           note: logic: frozen.except allows 96 changes
   SIGNOFF PARTIAL pucch_rx (not signed off): 2 passed

The frozen figures were 778 cells added, 0 removed, 0 resized, 0 moved and 254 nets rerouted. The 778 are the 768
spare cells and the 10 delay cells of the spare stage's hold step. The exception covers the 96 spare flops, which the
clock-tree and logic items count as new clock sinks and registers, and its ``listed`` item found no excepted name
without a change. Every item of the structure check (latches, loops, constant outputs, unread inputs, undriven nets,
fighting drivers) passed with no entry for the spares.
