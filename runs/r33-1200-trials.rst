=========================================
r33: trials for the part at 1.2 GHz
=========================================

These runs decided how the part at 1.2 GHz is built. They ran in the working build (``build/pucch_rx_1200``, with
``make GRADE=1200``) on the commits from ``80b2afc`` to ``5c88a18`` and their working trees, and none is a release.
Release 1.4's own stages, rebuilt in the same tree after each change of a shared script, stayed equal to those of
r32.

The count
=========

``make late-cones`` on release 1.4's release run (r32: sign-off timing at SS and the final netlist) counts the setup
endpoints under +108 ps, the slack that every endpoint loses at 833 ps, and the combinational cells of their fan-in
cones:

================  =========  ===========  ==========  ==========  =====  =====  =====
unit              endpoints  worst, 941   at 833 ps   cone cells  RVT    LVT    SLVT
================  =========  ===========  ==========  ==========  =====  =====  =====
``u_snd_ingest``  30         +46.9 ps     -61.1 ps    1,222       502    189    531
``g_lane``        176        +49.2 ps     -58.8 ps    8,719       3,518  2,654  2,547
``u_estimator``   88         +50.4 ps     -57.6 ps    3,070       1,038  1,130  902
``u_ingest``      12         +53.8 ps     -54.2 ps    423         243    104    76
``u_rpt_fifo``    64         +73.2 ps     -34.8 ps    654         625    11     18
``u_detector``    4          +100.3 ps    -7.7 ps     557         352    99     106
total             374                                 14,625      6,278  4,186  4,161
================  =========  ===========  ==========  ==========  =====  =====  =====

No output port is under the margin (the lowest is +184 ps). Every late endpoint is a register's ``D``, and 43% of the
cone cells are RVT, which an LVT or SLVT twin of the same footprint speeds up without area. The plan was therefore
sized as a Vt plan: synthesis at 833 ps, the flow's own repair, and the release 1.2 swap classes with the part's
aims, with sizing and an RTL change held back for a class that these leave short.

The bench at 833 ps and the power window
========================================

``signoff run signoff/pucch_rx_1200.toml --only design,bench`` passed the design file (clk_core 0.833 ns) and all
12 bench runs at ``+period_ns=0.833``, with 24 cycles a UE-symbol. ``RING_RATIO`` in the copy's model sizes only the
cycle estimate that the case generator prints, never the stimulus or the expected reports, so no run depends on the
ratio of the clocks.

The locked workload run (frozen RTL, bench and cases) ends at 19,520.104 ns at ``+period_ns=0.941``, release 1.4's
window, and at 17,697.085 ns at 0.833. Both came from the simulator's end-of-run status and from a wrapper bench that
printed ``$realtime`` at its final event, and agree. In the locked run at 833 ps the last report word arrives at
15,964.4 ns, the capture at 16,633.2 ns and the status compare ends at 17,363.2 ns, after which the bench waits 400
core cycles. The copy's run is the same up to 17,363.2 ns, then shifts the appended floor case's list into the ring
from 17,373.2 ns, so the window's last 333.9 ns hold the start of that shift where the locked run idles. The copy's
run lasts 22,728.4 ns.

The budget keeps release 1.4's energy over the window: 19.3 mW x 19,520.104 / 17,697.085 = 21.288 mW.

The flow
========

Each trial ran from the copy's synthesis at 833 ps. Slack below is the flow's own timing at SS (ideal clocks at
placement), and the ECO's stage timing afterwards.

===================================  =================  =================  ==================
figure                               first              scan_mode held     scan_mode buffered
===================================  =================  =================  ==================
synthesis, cells                     50,720             50,720             50,720
placed, worst (ideal clocks)         -17.3 ps           +5.2 ps            +7.0 ps
after the tree, worst                -154.6 ps          +19.1 ps           +19.0 ps
global route, ``clk_core``           -53.1 ps           +6.6 ps            +8.7 ps
routed, ``clk_core``                 stopped            +10.2 ps           +13.2 ps
ECO Vt swaps                                            59                 38
stage timing after the ECO, setup                       +22.05 ps          +21.91 ps
===================================  =================  =================  ==================

The synthesis reads 50,720 cells and an SLVT share of 10.9% at 833 ps, against 50,458 and 8.7% at 941 ps. After the
scan swap its cells fill 48.6% of the core less macros (8,089.2 um2, the floorplan's outline report), against 48.1%
(8,004.5 um2) for release 1.4, under the floorplan check's bar of the placement density, 0.62. The floorplan puts
every macro where release 1.4 has it, and the slice script places the same 600 registers.

First trial. The worst path at every step ran from ``scan_mode`` through the core reset synchronizer's bypass to
``rpt_valid``, ``smp_ready`` and ``srs_ready``. The flow reads the constraints' flow mode, which leaves ``scan_mode``
free, so that path was timed against the 833 ps core period, a combination of no sign-off mode: functional mode holds
``scan_mode`` at 0, and shift mode runs at 10 ns. The repair after the tree took it as its worst end (-154.6 ps),
resized 15,018 cells, 11,752 of them to another threshold voltage, and left the real classes at -48.5 ps (lanes),
-47.0 ps (sounding ingest), -41.8 ps (estimator) and -35.8 ps (sample ingest). Global route read -53.1 ps on
``clk_core`` through the same path, and the route stage stopped at its limit of -15 ps.

Second trial. The part's flow holds ``scan_mode`` at 0 by case analysis (``flow_case`` in ``flow/settings_1200.tcl``),
with ``scan_en`` still free so that shift paths get their hold repair. Placement then read +5.2 ps (estimator
+5.2, lanes +10.6, sample ingest +12.5, sounding ingest +15.0, detector +21.6), the tree +19.1 ps, global route
+6.6 ps with no overflow, and routing +10.2 ps with no router violation, 743 hold buffers and 8.4% SLVT. The ECO
swapped 59 cells (58 LVT logic cells to SLVT and one capture flop) for +22.05 ps in its own timing. Its hold step left
94 endpoints under +15 ps at FF, every one a ``D`` pin of the input-fed buffer registers of the two ingests
(``u_ingest.buffer_data``, ``u_snd_ingest.buffer_data``), at 10.9 to 15 ps with 91 to 165 ps of setup at SS, which
the frozen 200 ps rule kept from a delay cell. With the rule at 80 ps for the part, 875 delay cells left the worst at
+16.68 ps.

A sign-off run of the timing checks alone on that layout read setup +25.3 ps at SS, hold +15.8 ps at FF
(``u_snd_ingest.buffer_data[56]/D``) and +40.6 ps at SS, and failed one electrical item: ``scan_mode`` met logic with
no buffer, since the flow's port buffering passes over an input under case analysis. The detailed-placement stage now
lifts the flow's cases around the port buffering.

Third trial, with ``scan_mode`` buffered. Routing read +13.2 ps with 546 hold buffers and 10.0% SLVT, and the ECO
swapped 38 cells (36 LVT logic cells to SLVT and 2 RVT logic cells to LVT). The hold step reached
+19.0 ps at FF, but the spare stage, which adds clock load on the leaves that take spare flops, left six ingest
registers at 14.89 to 14.97 ps, because it still gave no delay cell under 200 ps of setup (111 endpoints skipped).
With the part's 80 ps rule in the spare stage too, and the spare clocks' floor list written from this layout
(``eco/spare_hold_1200.tsv``, 3,549 of 10,148 registers under 25 ps at FF), the spare stage added 121 delay cells and
the finished layout read +20.06 ps setup at SS and +18.65 ps hold at FF in the stage's own timing.

A whole sign-off trial
======================

``make GRADE=1200 part-signoff`` on the third trial's layout gave every check but the record, which has no row for
the part yet:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 205 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pucch_rx_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

It read setup +26.9 ps at SS, hold +17.3 ps at FF and +41.7 ps at SS in both modes, 20.733 mW over the window,
0.97% of drop in the workload, 57,128 cells with 10.8% SLVT, and the same pins, pin order and outline as release 1.4.
The project's spare check failed on that layout:

.. code-block:: text

   FAIL extent: spare_g33 lies on rows 280 282, not on 2 to 3 adjacent rows

The spare planner's first fit had left the middle row of a three-row window empty. A window whose used rows are not
adjacent is now passed over (``scripts/spare_plan.py``). Release 1.3's plan comes out unchanged, and on the part the
check passes 49 whole groups, 784 cells, every logic cell within 18.79 um of a group.

What was not tried
==================

No class was short after these trials, so neither sizing beyond the flow's repair nor an RTL change for the part was
tried. Sign-off's slack of each class on the part's final layout, beside release 1.4's, is in r34.
