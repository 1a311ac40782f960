=======================================================
r21: sign-off of the timing-margin ECO, with --record
=======================================================

Commit ``31f8609`` was cloned into an empty folder with the locked files beside it. ``make signoff
SIGNOFF_ARGS=--record`` rebuilt release 1.1's database from synthesis to the routed layout, ran the ECO's three
stages on it, streamed the ECO's layout, ran the project's checks on it and then the whole sign-off run of
``signoff/pucch_rx.toml``, whose ``[frozen]`` table compares the layout with release 1.1's routed one. ``make
ir-condition`` and ``make views`` followed on the same build. A first try with ``--release`` as well stopped at once,
because sign-off writes the record only in a run of its own. The run gave SIGNOFF PASS with 30 checks, the lock
compared and the faults check run, and runs/signoff.csv is written from it, since setup moved by more than 2% of the
period (review case 36).

.. code-block:: text

   pins of release 1.0: 257, moved or missing 0, new 0
   slice registers 600, moved 0
   PASS: SLVT 12.0% of 55692 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS   (RTL and synthesized netlist)
   SCAN PASS     (16 chains, 10120 flops)
   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 44 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_rx: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO
=======

The setup stage started from 130 endpoints under its aim of +42 ps at SS in its own timing. LVT logic went to SLVT
in eight rounds (248 cells, 133 of them ``FAx1`` and 37 ``MAJx2`` of the lane multipliers and estimator squares),
then one RVT logic cell to LVT and one RVT capture flop to LVT, after which no endpoint was left under the aim.

.. code-block:: text

   class          round late ends  worst ps swapped
   logic_lvt          1       130 12.388183     155
   logic_lvt          2        63 17.344604      47
   logic_lvt          3        40 23.296142      21
   logic_lvt          4        26 29.279418      13
   logic_lvt          5        11 34.184448       7
   logic_lvt          6         6 34.736938       3
   logic_lvt          7         4 36.086181       1
   logic_lvt          8         4 38.428833       1
   logic_rvt          1         3 38.428833       1
   capture_flops      1         1 38.428833       1
   swapped 250 cells, 0 endpoints left under 42 ps

The hold stage then timed the swapped layout at FF. 730 endpoints lay under +19 ps, 724 of them scan-in pins, and 167
under the +15 ps target. One ``HB1xp67_ASAP7_75t_R`` on each pin's branch was enough everywhere, so no cell was grown.
One endpoint, ``u_snd_ingest.buffer_prb[8]/D`` (+18.0 ps at FF, +161.5 ps setup at SS), got none under the 200 ps
setup rule. No delay cell stands farther than 0.98 um from its pin, no start cell moved, and the router left no
violation.

.. code-block:: text

   after the swaps              worst    9.78 ps  under 15 ps:  167 (scan-in  165)  under 19 ps:  730 (scan-in  724)
   after one delay cell each    worst   18.01 ps  under 15 ps:    0 (scan-in    0)  under 19 ps:    1 (scan-in    0)
   delay cells 729 (HB1xp67_ASAP7_75t_R 729), skipped 1
   farthest delay cell from its pin 0.98 um, start cells moved 0
   nets routed again 1458, router violations 0

After routing, the ECO's own timing (``make eco-timing``) read +41.81 ps setup at SS and +18.00 ps hold at FF, with
no endpoint under either target in either mode. Beside this run's sign-off (``make eco-compare``), near the targets it
read setup 3.9 to 19.2 ps lower than sign-off (82 endpoints under 50 ps in either) and hold 8.6 ps lower to 2.0 ps
higher (369 endpoints under 20 ps in either), inside the differences of r20 on which the aims rest. The views read
back +42.4 ps setup at SS and +17.0 ps hold at FF.

Before and after
================

=================================  ==================  ==================
figure                             r18 (release 1.1)   r21 (ECO)
=================================  ==================  ==================
setup, func SS                     +20.1 ps            +46.9 ps
setup, func TT / FF                +185.1 / +242.9 ps  +185.4 / +242.2 ps
setup, shift SS                    +5,517.8 ps         +5,517.9 ps
hold, SS (both modes)              +26.6 ps            +40.4 ps
hold, TT (both modes)              +15.5 ps            +27.5 ps
hold, FF (both modes)              +9.5 ps             +17.2 ps
endpoints under +40 ps setup, SS   68                  0
endpoints under +15 ps hold, FF    196                 0
endpoints under +20 ps hold, FF    1,086               361
power, TT workload                 18.773 mW           18.799 mW
leakage                            1.111 mW            1.113 mW
SRAMs / registers / logic / clock  6.634 / 5.885 /     6.634 / 5.882 /
                                   3.531 / 2.722 mW    3.561 / 2.722 mW
worst grid bank, estimate bank     1.067, 0.467 mW     1.068, 0.467 mW
IR drop, workload (VDD)            0.81%               0.81%
IR drop at the condition           1.00% / 0.93%       1.00% / 0.93%
placed cells                       54,963              55,692
cell area                          8,477.1 um2         8,519.6 um2
wire length                        333,642 um          334,009 um
SLVT share                         11.7%               12.0%
clock skew, port skew              9.2 ps, 4.6 ps      9.2 ps, 4.6 ps
SRAM lead SS, least at FF          46.9-64.6, 33.1 ps  46.9-64.6, 33.1 ps
router violations, DRC markers     0, 0                0, 0
cells resized / added / moved      (start)             250 / 729 / 0
nets rerouted                      (start)             1,461
=================================  ==================  ==================

The worst setup endpoint of each unit at SS, with the count under +50 ps:

=================  ================================  ================================
unit               r18                               r21
=================  ================================  ================================
lanes              +20.1 ps, 63 (``product[18]``)    +48.6 ps, 1 (``product[99]``)
estimator          +20.6 ps, 45                      +50.4 ps, 0
sample ingest      +22.9 ps, 6                       +53.8 ps, 0
sounding ingest    +26.5 ps, 12                      +46.9 ps, 2 (``snd_wr_data[13]``)
report FIFO        +73.2 ps, 0                       +73.3 ps, 0
=================  ================================  ================================

Hold at FF by class: the worst scan-in pin went from +9.5 ps (``g_lane[1].u_lane.product[66]/SI``, 194 under +15 ps)
to +17.2 ps (``g_lane[5].u_lane.lane_y_data[5]/SI``, none under +15 ps). The ring inputs went from +13.3 ps
(``ring_update``) and +13.6 ps (``ring_si``) to +25.9 and +26.6 ps, and the worst other endpoint is
``u_snd_ingest.buffer_entry[0]/D`` at +19.5 ps. ``g_lane[2].u_lane.product[98]/SI``, which review case 32 expected to
lose margin, stayed at +20.2 ps, because the swaps took no flop that drives it.

The IR run at the condition (every SRAM +1.2 mW, 28.40 mW) gave 1.00% on ``VDD`` (7.00 mV) and 0.93% on ``VSS``.
Sign-off's DRC ran one draw of its windows. Not run here: the release bars, which r22 applies to the next commit.
