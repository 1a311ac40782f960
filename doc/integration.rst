=================
Integration notes
=================

pucch_rx is delivered as a hard block for the chip's top level, which places it four times, once for each 20 MHz LBT
subband of the 80 MHz carrier. The four instances are the same layout with the same views, and each has its own ports,
clocks, resets and scan chains. This document gives what the top level needs to place, connect, power and time them,
for release 1.8. The behaviour at the ports is given in the interface description, and the processing in the
specification. Release 1.8 holds four parts of the block, signed off from one commit: release 1.4's layout, the part
at 1.0625 GHz, which every section but the last three describes, the part at 1.2 GHz, which has the same function,
footprint and pins with its own layout, views and timing (`The part at 1.2 GHz`_), the compact part, with the
same function and clock in a smaller outline of its own (`The compact part`_), and the part with 128-word memories,
with the same function, clock, footprint and pins built from the newer 128x64 macros (`The part with 128-word
memories`_). Release 1.4 is the layout that
run r31 built and signed off from a clean checkout, and every figure of those sections comes from that run unless
another is named. It is release 1.3's finished layout with one functional change
made in metal only (`Changes in release 1.4`_): report word 0 bit 7 now flags a decision that rests on the noise
floor. Every cell, fill included, keeps its master and place, and the ports, pins, outline, M7 bands, supply straps,
clock trees and timing figures are those of release 1.3: setup +46.9 ps at SS and hold +17.2 ps at FF. Release 1.3
was release 1.2's layout with 48 groups of spare cells in its base layers (`Spare cells`_), release 1.2 was release
1.1's routed layout with a timing-margin ECO (specification, Timing closure), and release 1.1 gated each SRAM clock
by the macro's enable, so the block draws half the power of release 1.0. Release 1.8 changes every part in metal only
(`Changes in release 1.8`_).

Changes in release 1.8
======================

The core half of the capture handshake no longer takes the core reset, so a capture completes through a core reset
with the status word that the core took, and the status is in ``sr`` by the 8th rising edge of ``clk_ring`` after the
``ring_capture`` edge whatever the core reset does (interface description, Configuration ring and Resets against
ports). Before, a core reset inside a capture could load ``sr[63:0]`` after those 8 edges, in the middle of the
controller's next shift. No other behaviour at the ports changes, and an update request open at a core reset is still
seen again after it.

Each part takes the change on its finished layout through three spares of one group, an ``AND2x2`` and two ``INVx2``,
and leaves the three gates that applied the reset in place with their outputs open. Seven nets are routed again on
M2 to M5, so the change needs new masks for M1 to M5 and V1 to V4 only, and M6 to M9 with V5 to V9 are unchanged. The
top level takes each part's new GDS, final netlist, SPEF and timing models, and the spare list, which marks the three
spares as used.

Changes in release 1.4
======================

Report word 0 bit 7 (``n_floor``), reserved and 0 until release 1.3, is 1 when the detector's noise ``N`` is its
floor ``4 * Lc * NPm`` rather than the measured ``Nocc`` (interface description, Report words). The noise field reads
0 for every ``N`` under 256, so only this bit tells the UCI decoder that a decision rests on a muted band or a probe
that measured nothing. It is given for every status. No other bit of any report, no port, timing arc, pin or power
figure changes beyond the run-to-run differences of the table in runs/r31.

The change re-implements one gate of the detector with three spare cells of group 24 and leaves the old gate in
place, disconnected and tied. Ten nets are routed again. Their wiring differs from release 1.3's on M1 to M5 and
V1 to V4 (the M1 changes are via landings inside cell pins), and M6 to M9 with V5 to V9 are unchanged, so a tape-out
of release 1.4 over release 1.3's base needs new masks for M1 to M5 and V1 to V4 only. The top level takes the new
GDS, final netlist, SPEF and timing models, and the spare list, which now marks the three used spares.

Deliverables
============

``make release`` signs the layout off and then writes every view into ``build/pucch_rx/views``. ``make views``
writes the views alone, from release 1.8's finished layout (``eco_capture_finish``), which make rebuilds from the
repository first if it is missing. ``make eco_n_floor_finish``, ``make eco_spare_finish``, ``make eco_finish`` and
``make finish`` rebuild the finished layouts of releases 1.4, 1.3, 1.2 and 1.1 alone, and ``make
FINAL_STAGE=eco_n_floor_finish views`` writes release 1.4's views into the same folder.

================================  ============================  ===============================================
view                              contents                      checked by
================================  ============================  ===============================================
``pucch_rx.gds``                  the layout, with the SRAMs    sign-off DRC (on the windows its deck
                                  as black boxes of their LEF   draws, 52 of 260) and LVS on this stream
``pucch_rx.lef``                  outline, pins, M9 supply      read back in OpenROAD: a pin for every port of
                                  pins, obstructions            the netlist, VDD and VSS on M9, no M7
                                                                obstruction over a reserved band
``pucch_rx_SS.lib``, ``_TT``,     timing models, each written   read back in OpenSTA: every port in every model,
``_FF``                           in a session with that        each clock's minimum period and each clocked
                                  corner alone                  output's delay ordered SS > TT > FF
``pucch_rx.v``                    the final netlist, scan       sign-off's equivalence and RTL proofs, gate-level
                                  chains stitched               bench runs and the scan shift simulation
``pucch_rx.spef``                 parasitics of the final       read in the hand-off sessions below
                                  layout, one extraction with
                                  the platform's RC and via
                                  resistances, which serves
                                  every corner
``func.sdc``, ``shift.sdc``       constraints of each mode,     read back in OpenSTA with the netlist and SPEF
                                  standing alone                at SS and FF (`Constraints`_)
``pucch_rx_spares.tsv``           every spare cell: its name,   read back against the final layout: the
                                  cell, threshold voltage,      same cells, cells, places, groups and states,
                                  place, orientation, group,    16 cells a group (`Spare cells`_)
                                  state (free, tie, or used
                                  with the nets it drives) and
                                  the net on each input
``flow/slice_place.tcl``          the slice-placement script,   `Slice placement`_
                                  from the repository with
                                  ``flow/settings.tcl``
================================  ============================  ===============================================

The kit has no layout for the SRAM ``fakeram_256x64``, so the GDS leaves each of the eight instances empty inside
its LEF outline. The top level's GDS merge must supply the memories' layout, which this block does not deliver.

``make check-views-fault`` shows each read-back failing on a damaged view: the abstract with M7 blocked over the bands
or without a pin, a model without a pin, with the slow times under the fast name or with a slow minimum period alone,
constraints with a port name that matches nothing or a line that sources the port-budget script of the sign-off
command's installation, and a spare list with a line missing, a spare moved or a spare in the wrong state.

Outline and placement
=====================

The die is 194.400 x 121.500 um (23,619.6 um2, 1.6:1), with its origin at the lower left corner. The core is inset by
2.16 um on every side, 190.080 x 117.180 um. Each instance is placed unrotated (R0) with its origin on a multiple of
0.96 um in x and y, the least common multiple of the M4 to M9 track pitches (0.048, 0.064 and 0.080 um), so that its
pins and supply straps lie on the top level's tracks. Neither the die's width nor its height is a multiple of
0.96 um, so instances side by side stand at least 195.36 um apart in x, and stacked ones 122.88 um in y. Other
orientations have not been checked, and a mirror about the x axis would move the M4 pins off the top level's M4
tracks.

Pins
====

Signal pins lie on M4 on the west and east edges and on M5 on the south edge. Every pin is in the generated table
``doc/pins.rst`` with its edge, layer and position.

==========  ==============================================================================================
edge        ports
==========  ==============================================================================================
west        ``smp_*`` and ``srs_*``, for the FFT and the SRS receiver beside the block
east        ``rpt_*``, towards the UCI decoder
south       ``clk_core`` (x = 93.468 um, near the middle), ``clk_ring``, both resets, ``ring_*`` and ``scan_*``
==========  ==============================================================================================

Layers
======

The block routes signals on M2 to M7. Three vertical bands of M7 are left free for the top level over the die's full
height: die x 18.384 to 38.724, 53.308 to 77.268 and 91.852 to 112.192 um, 64.64 um in all, against a third of the
core width plus 16 tracks (64.38 um). They lie over the grid-bank columns and are widened into the gaps beside them.
Nothing of the block, power vias included, is drawn on M7 in a band. The abstract blocks M1 to M9 over the whole die
but for those bands, so the top level routes over the block only on M7 in the bands and reaches the block's supply
through its M9 pins.

Power
=====

``VDD`` and ``VSS`` are the block's vertical M9 straps, nine of each, 1.6 um wide at a 21.6 um pitch, from y = 2.151
to 119.349 um. ``VDD`` straps are centred at x = 9.36 + 21.6k um and ``VSS`` straps at x = 6.16 + 21.6k um (k = 0 to
8). Below them, horizontal M8 straps of the same width and pitch are centred at y = 9.36 + 21.6k um (``VDD``) and
6.16 + 21.6k um (``VSS``, k = 0 to 5), joined to M9 at every crossing and to the M7, M6 and M5 grid beneath. The top
level connects its grid to the M9 straps.

In the workload at TT the block draws 18.9 mW (18.89 mW, run r31). The eight SRAMs take 6.6 mW of it, because each
SRAM clock is gated by the macro's enable: a grid bank draws 0.93 to 1.07 mW, ``u_est_bank`` 0.47 mW and
``u_snd_bank`` 0.16 mW. Registers take 5.9 mW, logic 3.6 mW and the clock network 2.7 mW, and leakage is 1.1 mW of
the total. The ECO of release 1.2 added 0.03 mW to release 1.1's 18.77 mW, the spares of release 1.3 0.09 mW and the
change of release 1.4 0.002 mW. Release 1.0
drew 36.3 mW, 24.0 mW of it in the ungated SRAMs (run r10). The SRAM figures are estimates, because the memories have
typical views only.

The static drop inside the block, fed at its M9 pins, is 0.81% of the 0.7 V supply at TT on ``VDD`` and 0.75% on
``VSS`` in the workload. At the specification's IR condition, computed in a run of its own with every SRAM charged
1.2 mW more than its workload power, so that each draws at least the condition's figure, it is 1.00% (7.00 mV) on
``VDD`` and 0.93% on ``VSS`` (run r31). The 3% limit is shared between the levels, so the top level's own drop to the
block's M9 pins must stay within 2.00% at that condition.

Clocks
======

==============  =======  ===============================================================================
clock           period   mean insertion delay at the registers, from the pin
==============  =======  ===============================================================================
``clk_core``    941 ps   256.1 ps at SS, 187.5 ps at TT, 149.1 ps at FF
``clk_ring``    10 ns    143.5 ps at SS, 105.7 ps at TT, 84.5 ps at FF, asynchronous to ``clk_core``
==============  =======  ===============================================================================

The mean is taken over the port registers (sign-off's clock check, run r31). The ECO of release 1.2 left the trees
as release 1.1 built them. Release 1.3 hangs its 96 spare flops on 43 ``clk_core`` leaves, which moved the mean by
0.1 ps and gave the worst clock-pin slew, 30.6 ps at TT at ``spare_g23_ff1/CLK`` against the 60 ps limit. Each SRAM's clock runs through a
branch of its own with the macro's clock gate, and its pin is clocked 190 to 212 ps after the ``clk_core`` pin at SS
and 104 to 115 ps after it at FF, 46.9 to 64.6 ps ahead of its bank's address and data registers at SS and at least
33.1 ps ahead at FF (clock report of the finished layout), which the SRAMs' input hold needs. It does not count in the
mean, and it rises only in the cycles in which the macro is accessed, or in every cycle while ``scan_en`` is 1. The
spread of all register arrivals, latest less earliest, is 12.9 ps at SS and 9.2 ps at FF on ``clk_core``, and 5.8 ps
and 4.7 ps on ``clk_ring`` (clock report). The port registers lie within 3.8 ps of the mean at SS in the func mode,
and within 5.8 ps in the shift mode, whose port registers include the chains' ends. The top level balances its own
registers that talk to the block against the mean insertion delay of each corner. Port budgets count from that mean:

==================================  =============  ===================================================
ports                               clock          budget inside the block, in and out
==================================  =============  ===================================================
``smp_*``, ``srs_*`` inputs         clk_core       375 ps
``smp_ready``, ``srs_ready``        clk_core       375 ps
``rpt_*`` outputs, ``rpt_ready``    clk_core       470 ps
``ring_*``                          clk_ring       4 ns
``scan_in``, ``scan_out``           the chain's    200 ps
``scan_en``, ``scan_mode``          both           200 ps
==================================  =============  ===================================================

Inputs have a hold budget of 0 ps from the same mean arrival. Each port is registered next to its pin. The resets
carry no budget: they are asynchronous, and inside the block each is bounded to one period of its clock from the pin
to every pin it reaches. The timing models carry the same arcs for the top level's own timing.

Resets
======

==============  ======================  ========================================================================
reset           minimum length          effect
==============  ======================  ========================================================================
``rst_core_n``  4 ``clk_core`` cycles   clears every ``clk_core`` register but the bank read data, the status
                with the clock running  holding register and the core half of the capture handshake: ingest,
                                        symbols, sequencer, core list, priors, detector, report FIFO, status
                                        counters and the core half of the update handshake. ``smp_ready``,
                                        ``srs_ready`` and ``rpt_valid`` fall at once, and ``smp_ready`` and
                                        ``srs_ready`` rise no earlier than the third ``clk_core`` edge after
                                        release. A capture completes through it
``rst_ring_n``  4 ``clk_ring`` cycles   clears the ring shift register and the ring halves of the handshakes.
                with the clock running  ``ring_so`` is 0 from the first ``clk_ring`` edge after assertion. The
                                        shadow register keeps its value
==============  ======================  ========================================================================

Both are asynchronous active-low inputs, asserted at any time and released through a synchronizer of their own
clock. Their order is free, and either alone leaves the other domain running. Memory contents survive both.

Test
====

The block has 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``: chains 0 to 13 on ``clk_core`` with 640 flops each,
chain 14 on ``clk_core`` with 638 and chain 15 on ``clk_ring`` with 522. Every flop but those of the two reset
synchronizers and the 96 spare flops is on a chain. Each scan flop (``SDFH``) has only an inverting output, and some buffers between stages
invert too, so the pattern generator counts the inversions of each chain from the final netlist. On the finished
layout every chain has an even count (the table), so each passes its data to ``scan_out`` uninverted. ``scan_en`` = 1
shifts and opens every clock gate, those of the SRAMs included, so the memories take whatever the chains hold at each
edge and their contents are lost across a scan test. ``scan_mode`` = 1 bypasses both reset synchronizers, so that the
reset ports drive the resets. Shift runs at 100 MHz on both clocks (the ``shift`` mode, with setup slack of 5.52 ns at
SS). The top level holds ``scan_en`` and ``scan_mode`` at 0 in functional operation. The scan shift simulation of the
finished netlist shifts a pattern through all 16 chains, with the lengths and inversions below, which the project's
chain trace takes from the final netlist.

=====  ============  =====  ==========
chain  clock         flops  inversions
=====  ============  =====  ==========
0      ``clk_core``  640    648
1      ``clk_core``  640    666
2      ``clk_core``  640    644
3      ``clk_core``  640    640
4      ``clk_core``  640    654
5      ``clk_core``  640    642
6      ``clk_core``  640    660
7      ``clk_core``  640    642
8      ``clk_core``  640    642
9      ``clk_core``  640    648
10     ``clk_core``  640    660
11     ``clk_core``  640    650
12     ``clk_core``  640    640
13     ``clk_core``  640    644
14     ``clk_core``  638    646
15     ``clk_ring``  522    524
=====  ============  =====  ==========

Constraints
===========

``func.sdc`` and ``shift.sdc`` hold the clocks, the uncertainty and derates, the case analysis of each mode, the port
delays and every exception with its reason. They source nothing. The port delays count from a reference pin in each
clock domain, the clock pin of the register nearest the mean insertion delay at SS and FF, so that the budgets are
those of sign-off on this layout. Driving cells are left to the top level, and the ports keep the 10 fF load of the
budgets. ``make views`` reads each file back in a fresh OpenSTA session with the final netlist and its SPEF, one
session for each mode and corner, and fails on a name that matches nothing, an unconstrained endpoint or a
reference pin that is not exactly one pin.

OpenSTA passes no rising edge through a clock gate whose test pin a case analysis holds at 1, which would leave the
gated registers untimed in shift mode. The shift sessions therefore hold the scan flops' ``SE`` pins at 1 in place of
the port and leave the clock gates' test pins free. The spare flops' enables are tied low and are left out. A top
level that times shift mode in OpenSTA needs the same.

==========  ======  ===================  ===================  ===================  ===================
mode        corner  setup, hand-off      setup, sign-off      hold, hand-off       hold, sign-off
==========  ======  ===================  ===================  ===================  ===================
func        SS      +41.8 ps             +46.9 ps             +40.8 ps             +40.4 ps
func        FF      +246.1 ps            +241.9 ps            +17.0 ps             +17.2 ps
shift       SS      +5,516.1 ps          +5,516.8 ps          +40.8 ps             +40.4 ps
shift       FF      +5,745.7 ps          +5,745.2 ps          +17.0 ps             +17.2 ps
==========  ======  ===================  ===================  ===================  ===================

Both columns come from run r32, on the same layout, and release 1.3's (run r26) differ only in sign-off's setup at
FF (+242.7 ps). The scan flops' hold checks at their SI pins do not depend on
``scan_en``, so the worst hold path, a scan path (inside lane 5 at FF), is the same in both modes. The sessions read
the hand-off SPEF, extracted with the via resistances as sign-off extracts, and no driving cells, while sign-off
extracts the layout again in its own tool and drives every input through a ``BUFx4_ASAP7_75t_R``, which accounts for
the few picoseconds between the columns. The SRAM arcs take twice the derate in both, because their view is typical
only. In release 1.2 the same columns read +42.4 and +46.9 ps setup at SS and +17.0 and +17.2 ps hold at FF (runs r22
and r21), and in release 1.1 +13.8 and +20.1 ps and +9.8 and +9.5 ps (runs r19 and r18).

Release 1.2 adds one RVT delay cell (``HB1xp67_ASAP7_75t_R``) between a flop's ``QN`` and the next flop's ``SI`` at
724 scan-in pins, on the branches of ``ring_si``, ``ring_update`` and ``ring_capture`` to their first registers,
and at two functional inputs of the sounding ingest and the gather, 729 in all. Release 1.3 adds ten more
(``eco_spare_hold_N``) at nine scan-in pins and one input of the sounding ingest, where the leaves that took spare
flops were routed again.
The chains keep their order and lengths, and the delay cells invert nothing, so the table under `Test`_ holds.

Slice placement
===============

``flow/slice_place.tcl`` placed the crossbar output and lane input registers of each lane before global placement. It
reads the database after the scan swap and finds the registers by name with the patterns of ``flow/settings.tcl``:
``u_gather.g_lane[l].xbar_q[b]`` (52 bits a lane) and ``g_lane[l].u_lane.lane_in[b]`` (48 bits a lane), and the grid
banks by ``u_bank[i]``. It stops if a lane has another count. Lane ``l``'s registers go in front of bank ``(5l + 2)
mod 6``, in eight bit-ordered columns across the bank's width (each 16-bit crossbar field beside the 12-bit lane field
it rounds to), one register every second row from the bank's keep-out, on free sites, and are fixed. It guarantees
that each lane's 100 registers lie within its bank's column in bit order, which keeps every crossbar wire within two
bank columns. After routing, ``make slice-moved`` compares every one of the 600 registers of the finished layout with
the slice-placement layout and prints the number moved (0 in run r31), and the floorplan check finds each of them
fixed and inside its bank's column. The script belongs to the block's own flow: the top level receives it as a record
of the placement and does not run it.

Timing models
=============

The models are written at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), the corners of the kit's Liberty.
The SRAMs have a typical timing view only, so the block's figures that rest on them are estimates, derated by 10% in
sign-off. The timing models are written from constraints without the ports' driving cells, so that the top level's own
drivers are not counted twice. Each corner's model was written in a session with that corner alone, because with the
slow corner loaded as well the fast model takes the slow clock-to-output and would hide hold misses at the top.

Spare cells
===========

The rows hold 48 groups of spare cells, 768 cells in all, for fixes after tape-out that change only metal and vias.
A group stands on two or three adjacent rows within 8 um, and every logic cell of the block lies within 18.6 um of
a group's centre. A figure of the specification (Spare cells) marks the groups over the layout, and
``pucch_rx_spares.tsv`` in the views lists every spare with its cell, threshold voltage, place, group and input nets.

==============  =====  ======  ==================================================================================
cell            LVT    SLVT    use
==============  =====  ======  ==================================================================================
``INVx2``       28     68      two a group
``BUFx8``       14     34      a strong buffer
``NAND2x1``     14     34
``NOR2x1``      14     34
``AND2x2``      14     34
``OR2x2``       14     34
``XOR2x2``      14     34
``AOI22x1``     14     34
``OAI22x1``     14     34
``FAx1``        14     34      a full adder for a late arithmetic cone
``HB1xp67``     48     0       a delay cell for a hold fix
``SDFHx1``      96     0       two a group, the chains' scan flop
``TIELOx1``     96     0       two a group, the tie cells
==============  =====  ======  ==================================================================================

The logic of a group within 20 um of a cell on release 1.2's late cones is SLVT (34 groups), elsewhere LVT. Every
spare input is tied low, through ``spare_gNN_lo0`` (logic inputs) or ``spare_gNN_lo1`` (the delay cell and the flops'
``D``, ``SI`` and ``SE``), and every output is open. Each spare flop's clock pin is on a ``clk_core`` leaf of the
tree (43 leaves, at most four spare flops on one), so it toggles with the clock and costs part of the 0.09 mW that
release 1.3 adds. The spare flops are on no scan chain. Cell, tie and net names begin with ``spare_gNN`` after the
group.

A fix is written as a patch of ``disconnect`` and ``gate`` lines and applied by ``eco/metal.tcl`` as a stage of its
own on the finished layout (specification, Metal-only changes). The stage gives each new gate the nearest free spare
of its type, ties the inputs of each disconnected gate to the nearest group's tie net, routes only the nets that
gained or lost a pin, on M2 to M5 with every other net's wiring and M6 to M9 held, and stops if any cell or any other
net differs from the base, so that only metal and via masks change. Sign-off then judges the change with a
``[frozen]`` table that keeps the base layers of the released layout and the held layers, the equivalence of the new
netlist with the resynthesized RTL, and every other check. The rehearsal of run r27 re-implemented one gate of the
sequencer so, and release 1.4 uses three spares of group 24 (``spare_g24_aoi22``, ``spare_g24_nand2`` and
``spare_g24_oai22``), which the spare list marks as used. Release 1.8 uses ``spare_g04_and2``, ``spare_g04_inv0`` and
``spare_g04_inv1``. 762 spares remain, and of ``AOI22x1``, ``NAND2x1``, ``OAI22x1`` and ``AND2x2`` 47 each, none of
the first three in group 24 and no ``AND2x2`` in group 4.

The part at 1.2 GHz
===================

The part at 1.2 GHz is release 1.4's design implemented again from synthesis with ``clk_core`` at 833 ps, in the
same footprint. Its ports, behaviour, reports, resets, scan chains' lengths, outline, pins, M7 bands and supply pins
are those of the sections above, so a top level built for release 1.4 places and wires either part in the same slot.
Its netlist, clock trees, wiring, spare groups and views are its own, and its figures below come from its sign-off,
run r34, which passed.

Views
-----

``make GRADE=1200 views`` writes the part's views into ``build/pucch_rx_1200/views`` (``make views-all`` writes those
of both parts), and ``make GRADE=1200 part-release`` signs the part off and writes them. The file names and the
cell name (``pucch_rx``) are those of `Deliverables`_ in both parts, so the folders, the library names, the period
in ``func.sdc`` and the spare list tell them apart:

=======================  ======================================  ======================================
item                     part at 1.0625 GHz                      part at 1.2 GHz
=======================  ======================================  ======================================
folder                   ``build/pucch_rx/views``                ``build/pucch_rx_1200/views``
libraries                ``pucch_rx_SS``, ``_TT``, ``_FF``       ``pucch_rx_1200_SS``, ``_TT``, ``_FF``
``func.sdc``             ``set CORE_PERIOD_PS 941``,             ``set CORE_PERIOD_PS 833``,
                         ``clk_core`` at 941 ps                  ``clk_core`` at 833 ps
``shift.sdc``            both clocks at 10 ns                    both clocks at 10 ns
``pucch_rx_spares.tsv``  48 groups, 768 cells                    49 groups, 784 cells
=======================  ======================================  ======================================

Each ``func.sdc`` sets its part's period itself, ahead of the constraints' test of ``CORE_PERIOD_PS``, so neither a
Tcl variable nor an environment variable of the top level's session changes it. Release 1.4's ``func.sdc`` lacked
that line and took 941 ps by default. The hand-off read-back runs without the variable and fails unless
``clk_core`` runs at the part's period in ``func.sdc`` and at 10 ns in ``shift.sdc``, and ``make check-views-fault``
shows it failing on a file that sets another period (``sdc-period``).

Footprint
---------

The die, the core, every signal pin with its layer, place and order along its edge, the M7 bands and the M9 supply
straps are those of `Outline and placement`_, `Pins`_, `Layers`_ and `Power`_, and ``doc/pins.rst`` holds for both
parts. In run r34, sign-off's frozen check of the part found no change in pins, pin order or outline against release
1.4's finished layout, the floorplan check found the 257 pins of release 1.0 with none moved and 64.64 um of free M7
in the three bands, and the IR check fed ``VDD`` and ``VSS`` each through its nine pin shapes on M9.

The scan chains have the lengths of `Test`_, but the part's own netlist gives other inversion counts, all even, so
each chain still passes its data to ``scan_out`` uninverted:

=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
chain          0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
inversions     650  686  670  652  664  648  676  648  652  664  652  662  654  660  644  528
=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The part's 98 spare flops are on 38 ``clk_core`` leaves and on no chain.

Timing
------

The port budgets of `Clocks`_ hold in ps, and count from the mean insertion delay of the part's own trees:

==============  =======  ===============================================================================
clock           period   mean insertion delay at the registers, from the pin
==============  =======  ===============================================================================
``clk_core``    833 ps   245.2 ps at SS, 179.7 ps at TT, 143.2 ps at FF
``clk_ring``    10 ns    143.8 ps at SS, 104.5 ps at TT, 82.5 ps at FF, asynchronous to ``clk_core``
==============  =======  ===============================================================================

The port registers lie within 4.8 ps of the mean at SS in both modes, and the worst clock-pin slew is 35.4 ps at TT
(``spare_g03_ff0/CLK``). The clock report of the finished layout gives a spread of all register arrivals of 13.1 ps
at SS and 10.6 ps at FF on ``clk_core`` and 5.9 and 4.3 ps on ``clk_ring``, and clocks each SRAM 52.2 to 63.8 ps
ahead of its bank's address and data registers at SS and at least 32.6 ps ahead at FF, with no hold buffer at an
SRAM input.

=====  ======  ===================  ===================
mode   corner  setup, sign-off      hold, sign-off
=====  ======  ===================  ===================
func   SS      +26.9 ps             +41.7 ps
func   FF      +170.0 ps            +17.3 ps
shift  SS      +5,373.5 ps          +41.7 ps
shift  FF      +5,678.1 ps          +17.3 ps
=====  ======  ===================  ===================

The worst setup path at SS runs inside lane 3, from ``u_phasor.ws[2]`` to ``product[138]``, and the worst hold
path at FF is a scan path into ``u_sequencer.us_start``. The ECO added 953 delay cells and the spare stage 121, which
invert nothing, and every chain keeps its order. The views' read-back in the part's hand-off sessions gives setup +20.1 ps at SS and
hold +18.0 ps at FF in both modes (run r34), 6.8 ps and 0.7 ps from sign-off's, as release 1.4's read 5.1 ps less
setup.

In the workload at TT the part draws 20.733 mW over its window, 7.211 mW of it in the SRAMs, and the static drop is
0.95% on ``VDD`` and 0.97% on ``VSS``. At the specification's IR condition the part's own IR run (``make GRADE=1200
part-ir``) reads 1.03% on ``VDD`` and 1.05% on ``VSS`` (run r34), so the top level's grid must hold its own drop to
this part's M9 pins within 1.95%.

The compact part
================

The compact part is release 1.4's design at 1.0625 GHz (941 ps) implemented again from synthesis in a smaller slot:
a 1.6:1 die of 184.464 x 115.290 um (21,266.9 um2, 10.0% less than the other parts), at 56% starting utilization.
Its ports, behaviour, reports, resets, clocks, port budgets and scan chains' lengths are those of the sections above,
and its pins stand on the same edges, on the same layers and in the same order along each edge as release 1.0's.
Everything that depends on the outline is its own: die and core, pin positions, M7 bands, supply straps, netlist,
trees, wiring, spare groups and views. Release 1.7 moves its M5 mesh (specification, The compact part), which
changes its layout from the grid on, and release 1.7.1 caps global placement beside B4 (runs r50, r52), which
changes it from global placement on. Its figures below come from its sign-off of run r53, which passed.

Views
-----

``make GRADE=compact views`` writes the part's views into ``build/pucch_rx_compact/views`` (``make views-all``
writes those of all three parts), and ``make GRADE=compact part-release`` signs the part off and writes them. The file
names and the cell name (``pucch_rx``) are those of `Deliverables`_, so the folders, the library names, the abstract's
size and the spare list tell the parts apart:

=======================  ======================================  ======================================
item                     part at 1.0625 GHz                      compact part
=======================  ======================================  ======================================
folder                   ``build/pucch_rx/views``                ``build/pucch_rx_compact/views``
libraries                ``pucch_rx_SS``, ``_TT``, ``_FF``       ``pucch_rx_compact_SS``, ``_TT``, ``_FF``
abstract ``SIZE``        194.400 BY 121.500                      184.464 BY 115.290
``func.sdc``             ``set CORE_PERIOD_PS 941``              ``set CORE_PERIOD_PS 941``
pin table                ``doc/pins.rst``                        ``doc/pins_compact.rst``
``pucch_rx_spares.tsv``  48 groups, 768 cells                    47 groups, 752 cells
=======================  ======================================  ======================================

Footprint
---------

=============================  ===============================================================================
item                           compact part
=============================  ===============================================================================
die                            184.464 x 115.290 um, origin at the lower left corner
core                           180.144 x 110.970 um inside a 2.16 um margin
reserved M7 bands (die x)      18.384 to 37.896, 52.312 to 74.616, 89.032 to 108.544 um (61.33 um), full height
signal pins                    257, M4 on the west and east edges, M5 on the south edge, positions in
                               ``doc/pins_compact.rst``
``clk_core`` pin               x = 90.060 um on the south edge
supply pins                    ``VDD`` and ``VSS`` on M9, nine shapes each, pitch 21.6 um
=============================  ===============================================================================

The pins keep release 1.0's order along each edge, so the top level's wiring of the other parts keeps its topology,
but every position differs: a pin in a gap or in the lane band stays in it, and the rest are spaced for the shorter
edges (specification, The compact part). Nothing of the block lies on M7 in the bands. Sign-off's frozen check found
the pin order unchanged against release 1.4's layout, and the floorplan check found the 257 pins in release 1.0's
order with 61.33 um of free M7, a third of the core width and 16 tracks (runs r39, r47 and r53).

The scan chains have the lengths of `Test`_ and even inversion counts on every chain (r53's final netlist), so each
passes its data to ``scan_out`` uninverted. The part's 94 spare flops are on ``clk_core`` leaves and on no chain.

Timing
------

==============  =======  ===============================================================================
clock           period   mean insertion delay at the registers, from the pin
==============  =======  ===============================================================================
``clk_core``    941 ps   270.3 ps at SS, 198.2 ps at TT, 157.7 ps at FF
``clk_ring``    10 ns    134.1 ps at SS, 97.3 ps at TT, 77.0 ps at FF, asynchronous to ``clk_core``
==============  =======  ===============================================================================

The port registers lie within 9.3 ps of the mean at SS, the spread of register arrivals is 14.3 ps on ``clk_core``,
and the worst clock-pin slew is 38.7 ps. The clock report of the finished layout clocks each SRAM 45.6 to 67.2 ps
ahead of its address and data registers at SS and at least 33.7 ps ahead at FF, with no hold buffer at an SRAM input.
Against release 1.7 the mean insertion delay of ``clk_core`` is 12.7 ps longer at SS, which the top level's tree
must allow for.

=====  ======  ===================  ===================
mode   corner  setup, sign-off      hold, sign-off
=====  ======  ===================  ===================
func   SS      +65.6 ps             +39.8 ps
func   FF      +249.2 ps            +17.8 ps
shift  SS      +5,500.3 ps          +39.8 ps
shift  FF      +5,743.7 ps          +17.8 ps
=====  ======  ===================  ===================

In the workload at TT the part draws 18.571 mW over release 1.4's window, 6.635 mW of it in the SRAMs. Its static
drop is 1.06% on ``VDD`` and 1.10% on ``VSS`` in the workload and 1.29% and 1.36% at the IR condition (run r53),
against 1.86% and 2.04% on ``VDD`` before its mesh moved, so the top level keeps about as much of the 3% for its own
grid to this part's M9 pins as for the other parts'.

The part with 128-word memories
===============================

The part with 128-word memories is release 1.4's design at 1.0625 GHz (941 ps) built from the kit's
``fakeram7_128x64`` macros, two halves for each 256x64 memory, in release 1.4's footprint. Its ports, behaviour,
reports, resets, clocks, port budgets, die, core, pins, pin order and M7 bands are those of the sections above, so the
top level places and wires it in the slot of the part at 1.0625 GHz. Its macros, cells, trees, wiring, spare groups,
scan chains and views are its own. Its figures below come from its first sign-off, run r46, which passed once its
frozen check started from release 1.4's layout without that layout's macros.

Views
-----

``make GRADE=ram128 views`` writes the part's views into ``build/pucch_rx_ram128/views``, and ``make GRADE=ram128
part-release`` signs the part off and writes them. The file names and the cell name (``pucch_rx``) are those of
`Deliverables`_. The folder, the library names, the GDS's 16 empty ``fakeram7_128x64`` cells and the spare list tell
the part apart from the part at 1.0625 GHz, whose abstract has the same size and pins:

=======================  ======================================  ============================================
item                     part at 1.0625 GHz                      part with 128-word memories
=======================  ======================================  ============================================
folder                   ``build/pucch_rx/views``                ``build/pucch_rx_ram128/views``
libraries                ``pucch_rx_SS``, ``_TT``, ``_FF``       ``pucch_rx_ram128_SS``, ``_TT``, ``_FF``
abstract ``SIZE``        194.400 BY 121.500                      194.400 BY 121.500
macros in the GDS        8 empty ``fakeram_256x64``              16 empty ``fakeram7_128x64``
pin table                ``doc/pins.rst``                        ``doc/pins_ram128.rst``, the same positions
``pucch_rx_spares.tsv``  48 groups, 768 cells                    48 groups, 768 cells, other places
=======================  ======================================  ============================================

The kit has no layout for ``fakeram7_128x64`` either, so the GDS leaves each of the 16 instances empty inside its
outline, and the chip's GDS merge must supply the macro's layout.

Footprint
---------

The die, core, pins, layers, supply pins and M7 bands are those of `Outline and placement`_, `Pins`_ and `Layers`_,
and sign-off's frozen check found the pins, their order and the outline unchanged against release 1.4's layout (run
r46). The floorplan check found 64.64 um of free M7 in the three bands, with nothing of the block on M7 in them. Each
memory's halves are stacked in release 1.4's bank column, so the macros still lie under the bands.

The scan chains keep 16 chains on the same ports, but each memory adds its read select register to them: chains 0 to
13 have 641 flops, chain 14 has 632 and chain 15 (``clk_ring``) 522. Chains 0 to 13 have odd inversion counts (641 to
677), so they pass their data to ``scan_out`` inverted; chains 14 and 15 are even. The pattern generator must take
each chain's inversion from this part's final netlist, as the project's scan shift check does.

Timing
------

==============  =======  ===============================================================================
clock           period   mean insertion delay at the registers, from the pin
==============  =======  ===============================================================================
``clk_core``    941 ps   262.5 ps at SS, 191.4 ps at TT, 152.1 ps at FF
``clk_ring``    10 ns    136.8 ps at SS, 99.1 ps at TT, 78.4 ps at FF, asynchronous to ``clk_core``
==============  =======  ===============================================================================

The port registers lie within 7.6 ps of the mean at SS, the spread of register arrivals is 15.9 ps on ``clk_core``,
and the worst clock-pin slew is 32.8 ps. The clock report of the finished layout clocks each of the 16 halves 44.3 to
64.2 ps ahead of its memory's address and data registers at SS and at least 31.4 ps ahead at FF, with no hold buffer
at a macro input.

=====  ======  ===================  ===================
mode   corner  setup, sign-off      hold, sign-off
=====  ======  ===================  ===================
func   SS      +42.6 ps             +40.8 ps
func   FF      +245.3 ps            +17.5 ps
shift  SS      +5,269.9 ps          +40.8 ps
shift  FF      +5,603.7 ps          +17.5 ps
=====  ======  ===================  ===================

The views read back in the hand-off sessions with setup +43.4 ps at SS and hold +18.9 ps at FF. In the workload at TT
the part draws 20.201 mW over release 1.4's window, 7.656 mW of it in the 16 halves, since each added macro leaks
0.129 mW. Its static drop is 0.87% on ``VDD`` and 0.76% on ``VSS`` in the workload, and 1.30% and 1.28% at the IR
condition with every half charged 1.2 mW more than its workload power.
