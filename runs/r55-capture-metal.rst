===========================================================
r55: the capture handshake without the core reset, in metal
===========================================================

The build folder started empty on this machine. Each part's layout before the change was rebuilt from the
repository: release 1.4's for the part at 1.0625 GHz (``make eco_n_floor_finish``) and the spare stage's for the
others, now synthesized from the base copy, release 1.4's RTL. Each spare plan gave release 1.7.1's groups again::

    spare plan: 48 groups, 768 cells, farthest logic cell 18.60 um from a group
    spare plan: 49 groups, 784 cells, farthest logic cell 18.79 um from a group      (1.2 GHz)
    spare plan: 47 groups, 752 cells, farthest logic cell 18.90 um from a group      (compact)
    spare plan: 48 groups, 768 cells, farthest logic cell 18.85 um from a group      (128-word)

Release 1.4's finished DEF and netlist came out byte-equal in two rebuilds of this run, before and after the patch
line ``open`` was added to ``eco/metal_patch.tcl``. The layouts of release 1.7.1's run r54 were not at hand on this
machine, so no stage was compared with that run.

The change
==========

``eco/capture.patch`` takes ``u_ue_list.u_cap_req_sync`` and ``cap_ack`` out of the core reset. Each part's netlist
applies the reset to their ``D`` inputs through an ``AND2`` (``meta``) and two ``NOR2`` gates (``q`` and
``cap_ack``). The first patches disconnected the three gates and drove each ``D`` from an ``INVx2``:

=============  ===============================================================================================
part           first try
=============  ===============================================================================================
1.0625 GHz     routed with no violation; the third inverter came from group 6, 40.4 um from its nets' pins,
               since group 4 holds two
1.2 GHz        routed with no violation
compact        routed with no violation
128-word       stopped: ``router violations: 4, and 4 in the spliced layout``, three on M5 between
               ``net2296__part2`` and the held ``net65`` at (120.89, 21.29) um (corner spacing and two end of
               line spacings) and one minimum area on ``net2277__part3``. Both nets are reset nets that lost the
               tied gates' pins and were routed again
=============  ===============================================================================================

A disconnected gate moves its inputs to a tie net, so the reset nets lost pins and were routed again although the
change does not need them. The patch line ``open`` now leaves a gate's inputs on their nets and opens its outputs
alone, and ``meta`` takes ``cap_req`` through the group's ``AND2x2`` with both inputs joined, so that all three spares
come from one group. The second try routed every part::

    make eco_capture_finish                 # and GRADE=1200, compact, ram128
    nets routed again (7): _3380_ spare_g04_lo0 u_ue_list._0009_ u_ue_list._0537_ u_ue_list.u_cap_req_sync._01_
      u_ue_list.u_cap_req_sync._02_ u_ue_list.u_cap_req_sync._03_
    router violations 0 in the scratch layout, 0 in the spliced layout
    masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
    PASS every net that the patch did not touch is as it was, and no held layer changed

=============  ==============  =======================================  ================
part           group           spares, sum of distances to nets' pins   nets, masks
=============  ==============  =======================================  ================
1.0625 GHz     4               ``and2`` 15.6, ``inv1`` 8.2, ``inv0``     7, M1 to M5
                               11.0 um
1.2 GHz        4               31.3, 18.0, 20.0 um                      7, M1 to M5
compact        4               14.8, 7.2, 10.9 um                       7, M1 to M5
128-word       7               25.3, 13.4, 16.9 um                      7, M1 to M5
=============  ==============  =======================================  ================

Sign-off
========

Each part's ``part-signoff`` ran in the working build on 8 threads, two parts at a time, the compact part and the
128-word part with ``--record``. Every project check passed on every part, among them ``make eco-match``
(``MATCH PASS 10168 register inputs ... 0 differ``, 10,192 on the 128-word part), the capture bench with its fault
on release 1.4's RTL, and the frozen check of the three metal configurations (14 of 14 each). Sign-off's verdicts:

=============  =====================================================================================================
part           result
=============  =====================================================================================================
1.0625 GHz     30 passed, ``record`` failed: ``excepted_endpoints`` 4363, recorded as 4367
1.2 GHz        30 passed, ``record`` failed on the same figure
compact        ``SIGNOFF PASS pucch_rx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record``
128-word       28 passed, ``coverage`` and ``mutants`` failed: ``run seed=1 of sram_wrapper_tb does not pass: BENCH
               FAIL cycle 462: today's wrapper reads 9f01df975625d433 after an idle scan edge, where x is expected``
=============  =====================================================================================================

The three flops' reset exceptions are gone, so each part has 4 excepted endpoints fewer. The parts at 1.0625 and
1.2 GHz took the figure with ``--only exceptions --record`` (592 s each). The wrapper bench's failure is release
1.7.1's: since ``b5484a0`` it compares both wrappers after idle scan edges, where the models drop their read data to
x, and Verilator holds no x. A release counts no extra bench for coverage and mutants, so run r54 did not meet it.
The bench now skips those comparisons in a two-state simulator and says so, and four Verilator runs of it passed.
With it, the part's coverage and mutants passed alone (``--only coverage,mutants``)::

    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 343 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Every other figure equals the part's release 1.7.1 record:

=================================  ===============  ===============  ===============  ===============
figure                             1.0625 GHz       1.2 GHz          compact          128-word
=================================  ===============  ===============  ===============  ===============
setup at SS, func                  +46.9 ps         +26.9 ps         +65.6 ps         +42.6 ps
hold at SS / FF                    +40.4 / +17.2    +41.7 / +17.3    +39.8 / +17.8    +40.8 / +17.5
power at TT, workload window       18.890 mW        20.733 mW        18.571 mW        20.201 mW
IR drop, workload, worst rail      0.81% ``VDD``    0.97% ``VSS``    1.10% ``VSS``    0.87% ``VDD``
placed cells                       56,470           57,128           56,363           57,460
mutants, control                   30/30, 20/20     30/30, 20/20     30/30, 20/20     30/30, 20/20
=================================  ===============  ===============  ===============  ===============

The part at 1.0625 GHz's frozen check against release 1.3's layout found no cell added, removed, resized or moved.
The picture of the change (``doc/pictures/capture.png``) and of the finished layout (``doc/pictures/routed.png``) were
drawn on this build.

The rehearsal
=============

``make rehearsal`` ran in the same build with the sources of commit ``f419b89``, to see that the stage's new patch
line leaves the ``disconnect`` line as it was. It re-implemented ``u_sequencer._1999_`` with ``spare_g20_nand2`` and
``spare_g20_inv0`` as in run r27, with no router violation and the masks M1 to M5 and V1 to V4, and sign-off's
frozen, equivalence and timing checks passed::

    SIGNOFF PARTIAL pucch_rx_rehearsal (not signed off): 10 passed; not run: lock, design, bench, ...
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  frozen       13 of 13 items passed, 114 s

Not checked
===========

The IR runs at the condition and the views were left to the release run (r56). Of the 128-word part's checks,
coverage and mutants ran again alone with the mended wrapper bench, and no other check was repeated.
