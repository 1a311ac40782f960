==================
r32: release 1.4
==================

Commit ``cfaa66c`` was cloned into an empty folder with the locked files beside it, and ``make release RUN=r32``
ran in 34 minutes: the whole sign-off with the release bars after the layout from synthesis to release 1.4's
finished layout and the project's checks on it, then the IR run at the specification's condition, then the hand-off
views with their read-back. Every part passed, so commit ``cfaa66c`` is release 1.4.

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   slice registers 600, moved 0
   PASS: SLVT 12.5% of 56470 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (the copy's RTL, and the copy's synthesized netlist)
   SCAN PASS
   SPARES PASS 48 whole groups (LVT 14, SLVT 34), 768 cells, 1.36% of the placed cells, ...   (release 1.3's layout)
   MATCH PASS 10168 register inputs compared on 1024 random samples, 0 differ
   without the patch: FAIL u_detector.det_push_data[7]$_DFFE_PP_/D differs
   CASES PASS: 11 runs, the locked stimulus a prefix of the copy's, 218 reports equal but for bit 7 of word 0, ...
   caught the moved segment: held nets with other wiring: 1, such as _0010_ (M6)
   PASS  lock         3 of 3 items passed      (0 of 30 locked files missing or changed)
   PASS  frozen       14 of 14 items passed    (0 cells changed, 10 nets rerouted, M6 to M9 and V5 to V9 unchanged)
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed      (30 of 30; control 18 of 20, the main bench alone)
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed    (against r31's runs/signoff.csv)
   SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  ir           2 of 2 items passed      (pucch_rx_ir: 1.00% VDD, 0.93% VSS at 28.49 mW)
   abstract pucch_rx: 257 pins for 257 ports, VDD and VSS on M9, 4 M7 obstructions, none over the bands
   models pucch_rx: 257 ports in each of SS, TT, FF; minimum period clk_core 899.8/660.8/533.8 ps, ...
   SPARE LIST PASS 768 cells in 48 groups of 16, 3 used (spare_g24_aoi22 spare_g24_nand2 spare_g24_oai22), run r32
   hand-off func SS: 257 ports, worst setup slack 41.8 ps, worst hold slack 40.8 ps
   hand-off func FF: 257 ports, worst setup slack 246.1 ps, worst hold slack 17.0 ps

Every sign-off figure equals r31's, and so does the layout. Under the release bars the main bench alone counts for
mutants: the control draw caught 18 of 20, as in release 1.3's release run (r28), with the two lane-clock mutants
that only ``lane_clock_tb`` sees as survivors. Both faults were caught by the bench, as in r31.

The views against release 1.3's (r28): the abstract holds the same lines, with the supply pins written first, since
the metal-only stage reads its layout back from DEF. The constraints of both modes are equal. The timing models
differ in 2,521 to 2,558 table lines by at most 0.02 ps. The pin table written from the new abstract (``make
pin-table RUN=r32``) equals the committed one of r26 but for its run line, and the spare list marks the three used
spares (``doc/spares.tsv``, generated from this run's views). The hand-off sessions read the same worst slacks as
release 1.3's views: +41.8 ps setup at SS and +17.0 ps hold at FF.

``make check-views-fault`` on this build caught every damaged view, the new spare-state fault among them. Release
1.3's release (``00f5524``) still rebuilds from its own commit. In this commit its stages rebuild to DEFs equal to
those of r28 (runs r30 and r31).
