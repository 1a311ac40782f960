=================================================
r26: sign-off of the spare cells, with --record
=================================================

Commit ``3799be1`` was cloned into an empty folder with the locked files beside it. ``make signoff
SIGNOFF_ARGS=--record`` rebuilt releases 1.1 and 1.2 from synthesis, ran the two spare stages, streamed release 1.3's
layout, ran the project's checks on it and then the whole sign-off run of ``signoff/pucch_rx.toml``, in 20 minutes.
``make ir-condition`` followed on the same build. It gave SIGNOFF PASS with 30 checks, the lock compared and the
faults check run, and runs/signoff.csv is written from it. Every figure equals r25's, on the same layout.

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   spare scan flops on no chain, passed: 96
   slice registers 600, moved 0
   PASS: SLVT 12.5% of 56470 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS     (16 chains, 10120 flops, 96 spare flops off the chains)
   SPARES PASS 48 whole groups (LVT 14, SLVT 34), 768 cells, 1.36% of the placed cells, widest 7.99 um,
       farthest logic cell 18.60 um, 59244 start cells kept
   FAIL plan: spare_g24: 16 planned spares are not in the layout, such as spare_g24_and2      (fault run)
   SCAN FAIL 1 scan flops are on no chain, among them g_lane[2].u_lane.lane_y_data[51]$_DFFE_PP_   (fault run)
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_rx: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  ir           2 of 2 items passed, 434 s     (pucch_rx_ir: 1.00% VDD, 0.93% VSS at 28.49 mW)

The spares
==========

The plan put 48 groups on a checkerboard lattice with a pitch of 17 um: 40 of its 42 points found a free window, 9
groups were added where a cell was still over 19 um from a group, and one was taken out again. 41 groups span three
rows and 7 two, from 2.75 to 7.99 um wide. 34 groups lie within 20 um of a cell that release 1.2 swapped to SLVT
and are SLVT, 14 are LVT.

================  =====  ======  ================  =====  ======
cell              LVT    SLVT    cell              LVT    SLVT
================  =====  ======  ================  =====  ======
``INVx2``         28     68      ``XOR2x2``        14     34
``BUFx8``         14     34      ``AOI22x1``       14     34
``NAND2x1``       14     34      ``OAI22x1``       14     34
``NOR2x1``        14     34      ``FAx1``          14     34
``AND2x2``        14     34      ``HB1xp67``       48     0
``OR2x2``         14     34      ``SDFHx1``        96     0
                                 ``TIELOx1``       96     0
================  =====  ======  ================  =====  ======

The 96 spare flops went on 43 ``clk_core`` leaves: 9 leaves took one, 23 two, 3 three and 8 four. 12 flops met the
25 ps floor, 44 the 22 ps floor and 40 the 20 ps floor, and none stands farther than 27.4 um from a sink of its leaf.
The stage routed 159 nets again (43 leaves and 96 tie nets), and ten endpoints that fell under the hold aim got an
``HB1xp67_ASAP7_75t_R`` each (nine scan-in pins and ``u_snd_ingest.buffer_prb[3]/D``); ``buffer_prb[8]/D`` and
``buffer_prb[9]/D`` had too little setup slack for one. Sign-off counted 778 cells added (768 spares and the ten delay cells),
none removed, resized or moved, and 254 nets rerouted, more than the stage touched because the router moved
neighbours of the rerouted leaves.

Before and after
================

=================================  ====================  ====================
figure                             r21 (release 1.2)     r26 (release 1.3)
=================================  ====================  ====================
setup, func SS                     +46.909 ps            +46.894 ps
setup, func TT / FF                +185.4 / +242.2 ps    +186.5 / +242.7 ps
setup, shift SS                    +5,517.9 ps           +5,516.8 ps
hold, SS (both modes)              +40.4 ps              +40.4 ps
hold, TT (both modes)              +27.5 ps              +27.5 ps
hold, FF (both modes)              +17.181 ps            +17.186 ps
endpoints under +40 ps setup, SS   0                     0
endpoints under +15 ps hold, FF    0                     0
endpoints under +20 ps hold, FF    361                   346
power, TT workload                 18.799 mW             18.888 mW
leakage                            1.113 mW              1.119 mW
SRAMs / registers / logic / clock  6.634 / 5.882 /       6.634 / 5.937 /
                                   3.561 / 2.722 mW      3.567 / 2.750 mW
worst grid bank, estimate bank     1.068, 0.467 mW       1.068, 0.467 mW
IR drop, workload (VDD)            0.81%                 0.81%
IR drop at the condition           1.00% / 0.93%         1.00% / 0.93%
placed cells                       55,692                56,470
cell area                          8,519.6 um2           8,624.4 um2
wire length                        334,009 um            335,165 um
SLVT share                         12.0%                 12.5%
clock insertion SS (mean)          256.0 ps              256.1 ps
clock skew, port skew              9.2 ps, 4.6 ps        11.1 ps, 5.8 ps
clock slew at typical              27.4 ps               30.6 ps
SRAM lead SS, least at FF          46.9-64.6, 33.1 ps    46.9-64.6, 33.1 ps
router violations, DRC markers     0, 0                  0, 0
cells added / resized / moved      729 / 250 / 0         778 / 0 / 0
nets rerouted                      1,461                 254
=================================  ====================  ====================

The r21 column is also r23's, which rebuilt release 1.2 on this machine. The frozen figures of r21 count against
release 1.1's routed layout, those of r26 against release 1.2's before fill. The spares' share of the power is the
power check's "unnamed" unit: 0.056 mW in the 96 spare flops, which toggle with their leaves, and 0.118 mW of logic
and tie cells, mostly leakage.

The worst setup endpoint of each unit at SS, with the count under +50 ps, is unchanged but for the lanes
(``g_lane[2].u_lane.product[99]/D``, +48.6 to +49.2 ps, two under +50 ps) and the report FIFO (+73.3 to +74.8 ps).
Hold at FF by class: the worst scan-in pin is still ``g_lane[5].u_lane.lane_y_data[5]/SI`` at +17.2 ps, and
``u_gather.g_lane[0].xbar_q[11]/SI``, which review case 39 expected to lose margin, went from +18.16 to +18.17 ps. The
worst other endpoint is now ``u_snd_ingest.buffer_data[9]/D`` at +20.0 ps (``buffer_entry[0]/D`` at +19.5 ps
before).

The stage's own timing of the finished layout (``make eco-timing``) set beside sign-off's (``make eco-compare``,
against r25's timing folder, the same layout) read setup 3.9 to 19.3 ps below sign-off at the 82 endpoints under
+50 ps in either, and hold 9.0 ps below to 1.9 ps above at the 353 endpoints under +20 ps at FF in either, inside the
differences of release 1.2 on which the ECO's aims rest. Both count 20,933 setup and 20,927 hold endpoints, as on
release 1.2: the spare flops' inputs are tied, so they add none.

Sign-off's DRC ran one draw of its windows, clean. Not run here: the release bars, which the release run applies.
