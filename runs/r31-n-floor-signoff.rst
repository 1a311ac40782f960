======================================================
r31: sign-off of release 1.4 from a clean checkout
======================================================

Commit ``88d1758`` was cloned into an empty folder with the locked files beside it. ``make signoff
SIGNOFF_ARGS=--record`` rebuilt releases 1.1 to 1.3 from synthesis, made and synthesized the patched copy, ran the
metal-only stage and its finishing stage, streamed release 1.4's layout, ran the project's checks on it and then the
whole sign-off run of ``signoff/pucch_rx.toml``, in 23 minutes. ``make ir-condition`` followed on the same build.
It gave SIGNOFF PASS with 30 checks, the lock compared and both faults caught, and runs/signoff.csv is written from
it. The layout equals r30's (the same DEF but for its header), and so does every sign-off figure but the mutant
count (below). The DEFs of the floorplan, release 1.1's routed layout, release 1.2's layout before fill and both
spare stages of release 1.3 equal those of release 1.3's release run (r28).

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   slice registers 600, moved 0
   PASS: SLVT 12.5% of 56470 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (the copy's RTL and its synthesized netlist)
   SCAN PASS     (10120 flops on the traced chains, 96 spare flops off them)
   SPARES PASS 48 whole groups (LVT 14, SLVT 34), 768 cells, ... 59244 start cells kept   (release 1.3's layout)
   MATCH PASS 10168 register inputs compared on 1024 random samples, 0 differ
   CASES PASS: 11 runs, ... 218 reports equal but for bit 7 of word 0, 26 reports added, bit 7 both 1 and 0 in
       every run with a report, all 8 floor edges in the decisions run
   PASS  frozen       14 of 14 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  rtl          7 of 7 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1013 s   (29 of 30, control 20 of 20)
   PASS  faults       2 of 2 items passed, 51 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_rx: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  ir           2 of 2 items passed           (pucch_rx_ir: 1.00% VDD, 0.93% VSS at 28.49 mW)

The frozen check found every cell of release 1.3's finished layout, fill included, in its place (0 added, removed,
resized or moved), the pins, their order, the outline and the clock trees unchanged, M6 to M9 and V5 to V9 with 0
changes, and 10 nets rerouted, the ten that the stage touched. The equivalence check proved all 10,132 registers,
69 outputs and 600 macro inputs of the final netlist equal to the copy's synthesis, and the RTL check 9,037
registers, with the lanes' products on 64 random runs of 20,000 cycles. The bench, every gate-level run (the copy's
synthesis and the final netlist, from three random starts and all ones), coverage (100% of lines, 98.7% of branches)
and both extra benches ran on the copy. Of the 30 drawn mutants, ``capture[2]`` stuck at 1 in the detector (mutant
22) survived, where r30's sign-off set it aside. It changes no output, and the release notes list it (Open items,
Every part, Unchecked or estimated).

The faults check planted each fault in a copy of the project, remade the patched copy with ``make eco-copy``, and
ran the bench. The floor compare taken at equality failed the decisions run at report word 88 (``...788`` where
``...708`` was expected, ``Nocc`` equal to 176, Lc 4 on the wide interlace), and the SRAM gate enabled one cycle
early failed the directed run at its first report word.

Release 1.4 against release 1.3
===============================

The table of r30 holds for this run: every figure equal to r30's but the mutant count, with release 1.3's column
from r28. The power check by group (``make power-groups``) gives the same split as release 1.3: 2.750 mW clock,
5.938 mW registers, 3.568 mW logic and 6.634 mW in the SRAMs (a grid bank 0.926 to 1.068 mW, ``u_est_bank``
0.467 mW), 1.119 mW of it leakage, 18.890 mW in all against 18.888 mW. The 0.002 mW is the appended case's ring
load in the last 377 ns of the power window and the new gates (runs/r29-n-floor-trials.rst).

================================  ===================================================================
item                              release 1.4
================================  ===================================================================
spares used                       ``spare_g24_aoi22`` (``AOI22x1_ASAP7_75t_L``), ``spare_g24_nand2``
                                  (``NAND2x1_ASAP7_75t_L``), ``spare_g24_oai22`` (``OAI22x1_ASAP7_75t_L``)
spares left                       47 each of ``AOI22x1``, ``NAND2x1`` and ``OAI22x1``, every other type as
                                  in release 1.3
gate disconnected and tied        ``u_detector._13356_`` (``AO32x1_ASAP7_75t_R``), inputs on
                                  ``spare_g24_lo0``, output open
nets rerouted                     10: ``_3042_``, ``net1352``, ``spare_g24_lo0``, ``spare_n_floor_new``,
                                  ``spare_n_floor_old``, ``u_detector._05052_``, ``_05118_``, ``_06528_``,
                                  ``_07056_``, ``_08075_``
layers changed                    M1, V1, M2, V2, M3, V3, M4, V4, M5 (M1: via landings inside pins)
layers unchanged                  M6 to M9, V5 to V9, every base layer
changed path                      ``det_push_data[7]/D``: setup +183.9 ps at SS (+296.5 ps in release
                                  1.3), hold +71.5 ps at FF (+63.8 ps)
================================  ===================================================================

Not run here: the release bars and the views, which the release run gives.
