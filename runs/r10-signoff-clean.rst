========================================================
r10: sign-off of the 1.6:1 outline from a clean checkout
========================================================

Commit ``c6bda3f`` was cloned into an empty folder with the locked limits beside it, and ``make signoff
SIGNOFF_ARGS=--record`` took it from synthesis to GDS, ran the project's checks on the finished layout and then the
whole sign-off run (both modes, SS, TT and FF, 8 cores). It took 14 minutes in all. ``make views`` followed on the same
build. The commit holds the outline of r09, the die-ratio floorplan check, the locked die-area goal, the hand-off
constraints and the lane clock testbench ``lane_clock_tb``.

.. code-block:: text

   die 194.400 x 121.500 um, 1.6000:1
   free M7 width 64.64 um in 3 bands, a third of the core is 63.36 um
   slice registers 600, moved 0
   PASS: SLVT 13.0% of 55178 cells, the limit is 32%
   XCHECK PASS   (RTL and synthesized netlist)
   scan flops 10120, on the traced chains 10120
   SCAN PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 691 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No class of violation needed a change, so no ECO stage ran: setup, hold, transition and capacitance, routing and DRC,
IR drop, the M7 bands and the slice registers passed on the first layout of the new outline, as in r09. The layout is
the one of r09 to the figure, since the flow runs with a pinned thread count and the same inputs. The figures below
are written to ``runs/signoff.csv``, which the record check of later runs compares against.

Findings of the review
======================

The die is the 1.6:1 rectangle (r09 gives the change). The IR drop is computed with the SRAMs at their Liberty power
of 24.0 mW, three times the 8.2 mW of the specification's condition, so 1.13% bounds the drop there. The two lane
clock-gate mutants of the draw are caught by ``lane_clock_tb`` in the shared_shift run:

.. code-block:: text

   91,control,caught,lane_clock_tb.test=shared_shift,"rtl/lane.sv:151: g_lane[4].u_lane.end_pipe[4] stuck at 1 ..."
   104,control,caught,lane_clock_tb.test=shared_shift,"rtl/lane.sv:158: g_lane[5].u_lane.lane_y_end stuck at 1 ..."

Before it joined the configuration, the bench was run on two copies of the RTL, one with each of those mutations,
and failed in every one of its runs on both (first lines "lane 4 clock rose in a cycle where lane 3 clock stayed low"
and "lane 5 clock rose in a cycle where lane 4 clock stayed low"). On the RTL as it stands it passes, with 14 to 48
stops of lane 0's clock judged a run. Of the 30 mutants counted over all modules, the one not caught is ``capture[2]``
stuck at 1 in the detector, which the prover did not settle here (in r09 it was set aside). One other drawn mutant
was proved to change no output and was replaced by a new draw, which the "1 others proved equivalent" counts. The bars are 26 of 30 and 14 of 20.

Before and after
================

================================  ==============================  ==============================
figure                            r06 (first outline)             r10 (1.6:1 die)
================================  ==============================  ==============================
die                               193.158 x 122.580 um, 1.576:1   194.400 x 121.500 um, 1.600:1
die area, core area               23,677.3 um2, 22,332 um2        23,619.6 um2, 22,273.6 um2
core                              188.838 x 118.260 um            190.080 x 117.180 um
utilization at the floorplan      47.9% (61.0% whole core)        48.0% (61.1% whole core)
free M7 against the need          64.23 um, 63.97 um              64.64 um, 64.38 um
synthesized cells                 50,303                          50,303
placed cells, cell area           54,875, 8,473.0 um2             55,178, 8,511.9 um2
SLVT share                        9.8%                            13.0%
setup slack, func SS              +49.5 ps                        +56.9 ps
hold slack, func SS and FF        +26.7 ps, +10.1 ps              +25.3 ps, +9.3 ps
setup slack, shift SS             +5.37 ns                        +5.48 ns
clock latency and skew, SS        239 ps, 14 ps                   253.1 ps, 14.2 ps
port register skew, SS            4.6 ps of 47 ps                 4.0 ps of 47 ps
clock pin slew, TT                27.9 ps of 60 ps                27.1 ps of 60 ps
timed endpoints, exceptions       41,848, 12                      41,848, 12
wire length                       331,000 um                      328,685 um
power, TT workload (SRAMs)        36.0 mW (24.0 mW)               36.3 mW (24.0 mW)
IR drop, worse rail               1.16% of 3% (VDD)               1.13% of 3% (VDD)
DRC markers, router violations    0, 0                            0, 0
slice registers moved             0 of 600                        0 of 600
mutants caught, all and control   29 of 30, 18 of 20              29 of 30, 20 of 20
line and branch coverage          not recorded                    100%, 98.7%
================================  ==============================  ==============================

The worst setup path at SS runs from ``u_snd_ingest.out_ptr`` to ``u_snd_ingest.snd_wr_data[62]``, and the worst
hold at FF is again a scan path inside a lane (``g_lane[4].u_lane.product[26]`` to the SI pin of
``product[46]``), 0.7 ps under the repair's 10 ps margin after extraction.

Views
=====

``make views`` on this build read every view back. The abstract has 257 pins for 257 ports with M7 free over the
bands, the timing models give a minimum period for ``clk_core`` of 890.9, 653.8 and 528.3 ps at SS, TT and FF, and
the hand-off constraints, read in fresh OpenSTA sessions with the final netlist and SPEF, give:

.. code-block:: text

   hand-off func SS: 257 ports, worst setup slack 50.8 ps, worst hold slack 25.7 ps
   hand-off func FF: 257 ports, worst setup slack 270.2 ps, worst hold slack 9.5 ps
   hand-off shift SS: 257 ports, worst setup slack 5478.3 ps, worst hold slack 25.7 ps
   hand-off shift FF: 257 ports, worst setup slack 5728.4 ps, worst hold slack 9.5 ps

The pin table ``doc/pins.rst`` and the pictures in ``doc/pictures`` were made from this build.

Not checked in this run: the release bars (run r11), mirrored placement of the block, and DRC outside the 52 of 260
windows that the deck drew. The SRAM timing and power rest on typical-only views, so those figures are estimates.
