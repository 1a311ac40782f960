========================================
r04: clock trees and the SRAM clock lead
========================================

The trees were built on the detailed placement of the current RTL (build ``flow2``), with the SRAM clock pins
disconnected, ``set_wire_rc -clock -layer M5``, BUFx12 (LVT) cells and ``-max_skew 20``. Timing was then repaired at
SS and FF with both corners loaded and a hold margin of 10 ps. Five tries of the SRAM clock lead over each bank's G0
registers were judged by the stage's clock report.

The tree itself was the same in every try: 9,600 sinks on ``clk_core`` and 524 on ``clk_ring``, depth 6 to 7, 380 and
27 buffers, latency 251 to 257 ps and 6 ps of skew by the tree builder's own count at SS. Gated branches came out
within the same skew. The tree builder balances macro clock pins with the registers when they are left connected,
each on a leaf of its own, which gives no lead at all.

Tries
=====

The first try delayed the G0 registers instead, one buffer in front of each bank's G0 registers on each gated or free
tree. Hold failed on 4,213 endpoints, worst -227 ps at ``u_snd_ingest.snd_wr_en``, and 2,606 hold buffers did not
mend it. That run also carried a fault of the stage, found in the second try and described below, so its figures
mix both causes. It was not made again, because delaying G0 costs hold on every path into those registers and on
their scan enables, while a lead on the SRAM side touches only the paths into and out of the macro, from G0 on the
common clock and into G2, which waits 218 ps for its read data anyway.

The second try gave each SRAM clock pin one buffer beside the nearest tree net whose arrival lay 10 to 70 ps ahead of
the target. That buffer drove the long wire to the pin's 25 fF, which ate the lead. Its hold failed by 178 ps at
``rpt_valid``, with the input ``scan_mode`` launched at zero clock latency against an output timed from the mean
arrival, which exposed the fault. The SDC had been changed to give both scan-control delays ``-add_delay``, so that
reading it again after the tree would oust nothing, and the new delays then stood beside the old ones of the first
reading, which had no reference pin. The SDC is back as it was, and the stage removes the ring delay of ``scan_en``
and ``scan_mode`` before reading the file again.

The third try put the buffer beside the pin and tried the three nearest taps in a window of 80 ps with five drives.
Banks 2, 3 and 4 found only taps whose branch arrived 24 to 28 ps ahead, and hold repair put 15 buffers on SRAM inputs.

The fourth try split the branch into two buffers, one beside the tap and one beside the pin, so that the tap's net
only gains a short stub, and tried the six nearest taps in a window of 100 ps with three drives. Bank 3 found only
taps one level above its leaves, whose branch arrived with the leaves.

The fifth try takes taps only 40 to 100 ps ahead of the target, since the branch itself costs about 40 ps. Every
SRAM then leads by 51 to 68 ps at SS and at least 31 ps at FF, and no hold buffer stands at an SRAM input.

=====  ==========================================  ============  ============  ============  =============
try    SRAM clock                                  lead SS ps    least FF ps   hold buffers  at SRAM pins
=====  ==========================================  ============  ============  ============  =============
1      on a leaf, G0 behind a delay buffer         n/a           n/a           2,606         n/a
2      one buffer beside a tap                     -3 to 37      -15 to 7      3,140         n/a
3      one buffer beside the pin, 3 taps           24 to 63      13 to 36      750           15
4      two-buffer branch, 6 taps up to 100 ps      4 to 68       1 to 39       698           3
5      two-buffer branch, taps 40 to 100 ps        51 to 68      31 to 40      633           0
=====  ==========================================  ============  ============  ============  =============

Tries 1 and 2 ran with the SDC fault and count only for what they showed.

The fifth try is the stage as written (``flow/cts.tcl``). Its report (``cts/clock_tree.rpt``):

==========  ======  ======  =======  =======  =======  =======
clock       corner  sinks   min ps   mean ps  max ps   skew ps
==========  ======  ======  =======  =======  =======  =======
clk_core    SS      9,600   247.6    250.7    255.4    7.9
clk_core    FF      9,600   140.3    144.9    150.3    10.0
clk_ring    SS      524     155.6    156.4    160.2    4.6
clk_ring    FF      524     89.3     90.3     94.2     4.9
==========  ======  ======  =======  =======  =======  =======

After the tree, setup on ``clk_core`` was +2.9 ps at SS and hold +10.0 ps at FF. The flow's worst setup slack read
-32 ps, on the three paths from ``scan_mode`` through the core reset bypass to ``rpt_valid``, ``smp_ready`` and
``srs_ready``. They are bounded by the ring-to-core ``set_max_delay`` only in the flow's own mode, which leaves
``scan_mode`` free at the 941 ps period. Sign-off never times them at that period, since ``func`` holds
``scan_mode`` at 0 and ``shift`` runs at 10 ns. They are reported as the group ``path delay`` and left out of the
routing stage's judgement at global route.

Unchecked here: the tree on extracted wires, which the routed runs report (r05).
