=============================================
r09: layout and sign-off on the 1.6:1 outline
=============================================

The outline frozen first took its 1.6:1 ratio on the core, so the die was 193.158 x 122.580 um, 1.576:1. The die is
now 194.400 x 121.500 um (1.6:1, 23,619.6 um2) and the core the die less its 2.16 um margin, 190.080 x 117.180 um,
434 rows of 3,520 sites. The working tree of commit ``7afc3fe`` (with the new outline, the die-ratio floorplan check
and the locked die-area goal) was taken from synthesis to GDS in an empty build folder (86 s on 8 threads) and then
through ``make signoff``.

The floorplan step placed the same bank arrangement, with bank gaps of 21.78 um (21.33 um before) and a lane band
about 33 um high. Global routing ended with no overflow after its extra iteration (the first routes overflowed 5,894
tracks, as such first routes do), and the router left no violation. No class of violation needed a change: setup,
hold, transition and capacitance, routing and DRC, IR drop, the M7 bands and the slice registers all passed on the
first layout, so no ECO stage ran.

.. code-block:: text

   die 194.400 x 121.500 um, 1.6000:1
   free M7 width 64.64 um in 3 bands, a third of the core is 63.36 um
   slice registers 600, moved 0
   PASS: SLVT 13.0% of 55178 cells, the limit is 32%
   PASS  slack        42 of 42 items passed, 168 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==============================  ==============================
figure                            r06 (first outline)             r09 (1.6:1 die)
================================  ==============================  ==============================
die                               193.158 x 122.580 um, 1.576:1   194.400 x 121.500 um, 1.600:1
die area                          23,677 um2                      23,619.6 um2
core                              188.838 x 118.260 um            190.080 x 117.180 um
utilization at the floorplan      47.9% (61.0% whole core)        48.0% (61.1% whole core)
free M7 against the need          64.23 um, 63.97 um              64.64 um, 64.38 um
placed cells, cell area           54,875, 8,473 um2               55,178, 8,511.9 um2
SLVT share                        9.8%                            13.0%
setup slack, func SS              +49.5 ps                        +56.9 ps
hold slack, func SS and FF        +26.7 ps, +10.1 ps              +25.3 ps, +9.3 ps
setup slack, shift SS             +5.37 ns                        +5.48 ns
clock latency and skew, SS        239 ps, 14 ps                   253 ps, 14.2 ps
wire length                       331,000 um                      328,685 um
power, TT workload (SRAMs)        36.0 mW (24.0 mW)               36.3 mW (24.0 mW)
IR drop                           1.16%                           1.13%
DRC markers, router violations    0, 0                            0, 0
slice registers moved             0 of 600                        0 of 600
mutants caught                    29 of 30, 18 of 20              30 of 30, 18 of 20
================================  ==============================  ==============================

The worst hold at FF is again a scan path inside a lane (``g_lane[4].u_lane.product[26]`` to the SI pin of
``product[46]``), 0.7 ps under the repair's 10 ps margin after extraction. The detector mutant that survived before
(``capture[2]`` stuck at 1) was set aside this time by sign-off's own analysis (verdict "set aside" in its
mutants.csv), so it no longer counts against the bar. The two lane clock-gate mutants still survive, which the lane-clock testbench answers (r10).

Not checked in this run: it was made from a working tree, so it is a trial; the release figures come from r10 on a
clean checkout.
