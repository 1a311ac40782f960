==============================================================
r30: first whole sign-off of release 1.4 in the working build
==============================================================

``make signoff`` ran in the working build at commit ``ba506bf``'s sources. The change to ``flow/settings.tcl`` (the
new stages among those with clock trees) made every layout stage run again, and the DEFs of the floorplan, the
routed layout and the stages of releases 1.2 and 1.3 came out equal to those of release 1.3's release run (r28,
compared without their header lines). The copy was made and synthesized, the metal-only stage applied
``eco/patches/n_floor.eco`` to release 1.3's finished layout, and its finishing stage and the stream followed. The
project's checks ran on the new layout and the whole sign-off run of ``signoff/pucch_rx.toml`` followed, in 17
minutes. It is not a release run, so the extra benches count for mutants, and the IR run at the condition and the
views were not run.

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   slice registers 600, moved 0
   PASS: SLVT 12.5% of 56470 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   SCAN PASS     (10120 flops on the traced chains, 96 spare flops off them)
   MATCH PASS 10168 register inputs compared on 1024 random samples, 0 differ
   CASES PASS: 11 runs, the locked stimulus a prefix of the copy's, 218 reports equal but for bit 7 of word 0,
       26 reports added, bit 7 both 1 and 0 in every run with a report, all 8 floor edges in the decisions run
   caught the moved segment: held nets with other wiring: 1, such as _0010_ (M6)
   PASS  frozen       14 of 14 items passed    (base_layers, pins, pin_order, outline, clock_tree, M6 to M9, V5 to V9)
   PASS  equiv        6 of 6 items passed      (10132 of 10132 registers against the copy's synthesis)
   PASS  rtl          7 of 7 items passed      (9037 registers proved, 0 differences in 64 random runs)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (30 of 30, control 20 of 20)
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed    (against release 1.3's runs/signoff.csv)
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels

Both faults were caught by the bench. The compare taken at equality failed the decisions run at report word 88
(``...788`` where ``...708`` was expected), the first floor-equality case, and the SRAM gate enabled one cycle
early failed the directed run at its first report word.

Before and after
================

Sign-off's figures against release 1.3's release run (r28):

=================================  ====================  ====================
figure                             r28 (release 1.3)     r30 (release 1.4)
=================================  ====================  ====================
setup, func SS                     +46.894 ps            +46.890 ps
setup, func TT / FF                +186.5 / +242.7 ps    +186.5 / +241.9 ps
setup, shift SS                    +5,516.8 ps           +5,516.8 ps
hold, SS / TT / FF (both modes)    +40.4 / +27.5 /       +40.4 / +27.5 /
                                   +17.186 ps            +17.186 ps
endpoints under +40 ps setup, SS   0                     0
endpoints under +50 ps setup, SS   4                     4
endpoints under +15 ps hold, FF    0                     0
endpoints under +20 ps hold, FF    346                   351
``det_push_data[7]/D``, setup SS   +296.5 ps             +183.9 ps
``det_push_data[7]/D``, hold FF    +63.8 ps              +71.5 ps
power, TT workload                 18.888 mW             18.890 mW
leakage                            1.1193 mW             1.1193 mW
IR drop, workload (VDD / VSS)      0.81% / 0.76%         0.81% / 0.76%
clock insertion SS (mean)          256.1 ps              256.1 ps
clock skew, port skew              11.1 ps, 5.8 ps       11.1 ps, 5.8 ps
SRAM lead SS, least at FF          46.9-64.6, 33.1 ps    46.9-64.6, 33.1 ps
placed cells, cell area            56,470, 8,624.4 um2   56,470, 8,624.4 um2
synthesized cells                  50,438                50,450
wire length                        335,165 um            335,248 um
vias                               559,435               559,492
SLVT share                         12.5%                 12.5%
router violations, DRC markers     0, 0                  0, 0
cells added / removed / resized /  778 / 0 / 0 / 0       0 / 0 / 0 / 0
moved
nets rerouted                      254                   10
mutants (all, control)             29 of 30, 18 of 20    30 of 30, 20 of 20
=================================  ====================  ====================

The frozen figures of r28 count against release 1.2's layout before fill, those of r30 against release 1.3's
finished layout. r28 was a release run, in which the main bench alone counts for mutants. The synthesized cells are
those of ``files.synth``, the copy's synthesis in r30. The wire grew by 95 um on M4 and M5 and fell by 12 um on M2
and M3. The spare groups are 48 as before, with three spares of group 24 now used (``AOI22x1``, ``NAND2x1`` and
``OAI22x1``).

Worst paths by class
====================

The worst setup endpoint of each unit at SS is unchanged but for two units that the change touches. The detector's
went from ``multiplicand[7]/D`` at +114.6 ps to ``multiplicand[3]/D`` at +100.3 ps: the floor compare
(``u_detector._08075_``), which selects ``entry_n`` on these paths, now also drives the new ``NAND2`` 19 um away.
The report FIFO's went from +74.8 to +73.2 ps (``rpt_data[55]/D``), since ``_3042_`` (the register's output) feeds
the new ``AOI22`` too. The worst of the block is still ``u_snd_ingest.snd_wr_data[13]/D`` at +46.9 ps, and of the
lanes ``g_lane[2].u_lane.product[99]/D`` at +49.2 ps. At FF the worst scan-in pin is still
``g_lane[5].u_lane.lane_y_data[5]/SI`` at +17.186 ps, and the worst other endpoint is
``u_snd_ingest.buffer_data[9]/D`` at +19.2 ps (+20.0 ps in r28), which the change does not reach: its neighbours'
coupling moved with the rerouted wires.

The changed path itself runs from ``u_ue_list.ue_word[24]`` through the floor compare and the two new gates, with
+183.9 ps of setup at SS. The stage's own timing (``make eco-timing`` on ``eco_n_floor_finish``) read +162.6 ps
there, and its worst figures, setup +41.17 ps at SS and hold +18.40 ps at FF in both modes, equal release 1.3's own.

Set beside sign-off's timing endpoint by endpoint (``make eco-compare``), the stage's own timing read setup 3.9 to
19.3 ps below sign-off at the 82 endpoints under +50 ps at SS in either, and hold 8.2 ps below to 2.9 ps above at
the 358 endpoints under +20 ps at FF in either, as on release 1.3 (r26). Both count 20,933 setup and 20,927 hold
endpoints, as release 1.3 does, since the new gates drive only the register's existing ``D`` net.

Not run here: the release bars, the IR run at the condition and the views, which the release run gives.
