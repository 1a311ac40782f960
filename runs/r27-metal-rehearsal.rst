============================================
r27: rehearsal of a metal-only change
============================================

``make rehearsal`` ran on release 1.3's finished layout of the working build of r25 (the same DEF as r26's), at
commit ``e417ffd``'s sources. ``eco/metal.tcl`` applied ``eco/patches/rehearsal.eco`` in a stage of its own
(``eco_rehearsal``), the stage was streamed, and ``signoff/pucch_rx_rehearsal.toml`` ran sign-off's frozen,
equivalence and timing checks on it with an output folder of its own. It is not a release.

The patch re-implements ``u_sequencer._1999_``, an ``AND2x2_ASAP7_75t_R`` that drives the ``D`` pin of
``u_sequencer.us_start``, with the spares of group 20, inside which it stands, and leaves the old gate in place with
its inputs on the group's tie net and its output open.

.. code-block:: text

   line 4: disconnect u_sequencer._1999_
     tied to spare_g20_lo0, 0.00 um from its group: A (net2442), B (net1312)
     left open: Y (u_sequencer._1066_)
   line 5: gate NAND2x1 A=net2442 B=net1312 Y=spare_rehearsal_and
     spare_g20_nand2 NAND2x1_ASAP7_75t_SL at (102.06, 46.71) um
   line 6: gate INVx2 A=spare_rehearsal_and Y=u_sequencer._1066_
     spare_g20_inv0 INVx2_ASAP7_75t_SL at (103.09, 46.98) um
   nets routed again (5): net1312 net2442 spare_g20_lo0 spare_rehearsal_and u_sequencer._1066_
   router violations 0
   instances in the base 287251, after the patch 287251, differing 0
   spares used: INVx2 1 (95 left), NAND2x1 1 (47 left), every other type 0

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  frozen       4 of 4 items passed, 116 s       (base_layers, pins, pin_order, outline: 0 changes)
   PASS  slack        42 of 42 items passed, 213 s
   PASS  clocks       16 of 16 items passed, 510 s
   SIGNOFF PARTIAL pucch_rx_rehearsal (not signed off): 10 passed

The frozen check found the same cells in the same places, fill included, with 0 cells added, removed, resized or
moved and 5 nets rerouted. Equivalence proved the new netlist equal to the synthesized one, register by register.
The ten timing checks passed with setup +46.9 ps at SS and hold +17.2 ps at FF, as on release 1.3. In the stage's
own timing the path through the gate went from +380.5 to +402.4 ps of setup at SS, since the two SLVT spares are
faster than the RVT gate, and from +139.5 to +135.3 ps of hold at FF.

The stage's checks were seen to stop, before this run, on scratch copies of release 1.2's layout with a few spares
placed by hand: an unknown instance, net, cell or pin, a net with two drivers or none, no free spare, an unreadable
line, an empty or missing patch, and a router violation and a moved fill cell planted around the script. A scan flop
disconnected on such a copy kept its clock, ``SI``, ``SE`` and ``QN`` and had only ``D`` tied. Not run: sign-off on
a patch that disconnects a flop, and the whole sign-off of the rehearsal's layout.
