=============
Design review
=============

The plan was reviewed against the requirements alone, before any design work, by reading concrete cases through it and
recomputing its budgets. A second reading of the plan found cases 12 to 16, and the review of the change to six lanes
found cases 17 to 21. A reading of the signed-off block (its pictures, constraints, floorplan, slice and views scripts,
run records and tables, with no flow run) found cases 22 to 24, and a reading of the views for hand-off found cases 25
and 26. A reading of the SRAM clock gates of release 1.1 against the sources of release 1.0, with no flow run, found
cases 27 to 30, and a reading of that release's first build (run r16) found case 31. A reading of the plan for the
timing-margin ECO of release 1.2 against the released sources and the reports of a rebuild, with no flow run, found
cases 32 to 38. A reading of the plan for the spare cells of release 1.3 against the released sources of release 1.2 and
a rebuild's reports, with no flow run, found cases 39 to 46, and the first spare stage found case 47. A reading of the
plan for the metal-only change of release 1.4 against the sources of release 1.3 and the sign-off command's description,
with no flow run, found cases 48 to 55, and named two risks without a failing case: holding M6 to M9 depends on the
router, which moves neighbouring wiring unless the held nets are made special in a session of their own, and the proof
between two separate syntheses may leave the lanes' products undecided. A reading of the plan for the part at 1.2 GHz
against release 1.4's sources (constraints, sign-off configurations, the bench's period plusarg, the check and power
scripts, the floorplan check and the run records r21 and r29 to r31), with the sign-off command's help and no flow run,
found cases 56 to 63. A reading of the plan for the compact part against the requirements and the sources of release 1.5
(floorplan script and settings, the floorplan check, the sign-off configurations and their merge rules, run records r02,
r05 and r32 to r34), with the sign-off command's help and no flow run, found cases 64 to 71. A reading of the plan for
the part with 128-word memories against the requirements, the plan and the sources and records of release 1.6 (memory
wrapper, top level, memory model, floorplan and grid scripts and settings, sign-off configurations, project checks, runs
r37 and r39), the kit's views of both macros and the sign-off command's help, with no flow run, found cases 72 to 78. A
reading of the plan for release 1.7.1 against the requirements and the sources and records of release 1.7 (runs r43 to
r48, the part configurations and settings, the wrapper and SRAM clock benches, the planted faults, the route and grid
scripts), with no flow run, found cases 79 to 86. Case 87 was found after release 1.7.1 in a simulation of the capture
handshake with a core reset inside it, which the capture bench repeats on release 1.4's RTL. Each row gives the failing
case, its severity, the fix now in the specification, and the testbench run or flow check that covers it. The Status
section below says which of those have been run and what they gave.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Probes took places in the eight-entry UE list. Eight UEs on one interlace left no probe, so the noise was a mean
       over nothing and every UE passed the DTX test.
     - serious
     - Five probe entries, one for each interlace, held beside the eight UE entries, with no memory and no smoothing.
       At most 13 UE-symbols a symbol.
     - runs ``full_list`` (full list with probes, and a UE on an interlace without a probe) and ``workload``
   * - 2
     - Noise, in-band energy and code energy were on different scales. On a noise-only band a 6 dB rise of the noise
       floor alone flipped the LBT decision, and a silent UE with a strong sounding prior was called detected.
     - serious
     - One scale, one unit of ``e`` for each PRB-antenna sum of each symbol. The UE's DMRS energy is taken before the
       prior is applied, and the in-band energy is scaled to that unit.
     - run ``decisions`` (noise-only band at two levels, silent UE with a strong prior)
   * - 3
     - The sounding prior could be unwritten, switch within an occasion, or belong to a former UE.
     - serious
     - ``prior_valid`` for each entry, cleared by reset and by a changed entry, set when a pending half becomes
       current. A half becomes current only at the entry's next occasion start.
     - run ``srs_timing``
   * - 4
     - A clock gate shut during reset hid the synchronous reset, so the report FIFO kept a pre-reset report.
     - serious
     - Every gate's enable is ORed with its domain's reset, and each minimum reset length counts those edges.
     - runs ``reset_core`` (FIFO full, ``rpt_ready`` low), the four-state reset check, gate-level runs from random and
       all-ones starts
   * - 5
     - A registered ready completed a transfer at the edge where a reset took effect.
     - serious
     - ``smp_ready``, ``srs_ready`` and ``rpt_valid`` are ANDed with the asynchronously asserted reset synchronizer
       output. The SDC gives that path its reason.
     - runs ``reset_core`` and ``reset_both`` with the port checker counting words
   * - 6
     - The M7 reservation was tied to the bank columns, which fall short of a third of the core width at ``LANES`` = 6
       or on a wider outline.
     - serious
     - Bands of at least a third of the frozen core width plus a margin, built from the bank columns and widened into
       the gaps.
     - the floorplan check script on every placed run
   * - 7
     - The plan's utilization was not the floorplan tool's. At 186 x 116 um, with ten SRAMs, the all-instance figure
       reads 65%, not 48%. At six lanes the outline of about 200.9 x 125.6 um reads about 60%.
     - serious
     - The outline rule stays on standard-cell area over the core less the macros. The specification defines it and
       the floorplan script reports both figures.
     - the floorplan check script
   * - 8
     - SRAM power for IR drop was counted twice, Liberty's and a configured macro power.
     - minor
     - No macro power is configured. The Liberty's figure, with ungated SRAM clocks, is stricter than the requirement.
     - sign-off power and IR checks
   * - 9
     - The south row's read pins faced away from the lane band.
     - minor
     - South row R180 and MX.
     - the floorplan check script (orientation) and the placed congestion map
   * - 10
     - A run-average throughput figure could not read 24, because a symbol needs 612 sample cycles.
     - minor
     - The figure is the mean interval between the starts of consecutive UE-symbols of one symbol, read from the status
       word.
     - run ``workload``
   * - 11
     - The testbench's reset runs fell short of the requirements.
     - minor
     - The full list is in the specification's Verification section.
     - runs ``reset_core``, ``reset_ring``, ``reset_both``
   * - 12
     - UEs sharing interlace, base sequence and cyclic shift, differing only in cover code, got the same PRB sums. A
       silent UE A beside a transmitting UE B passed the DTX test with B's power, and both estimates mixed both channels.
     - serious
     - The estimator despreads the DMRS and data sums of each entry by its own cover code over the occasion before
       estimation, combining and the energy tests. The DMRS and data sums live in the two halves of ``u_est_bank``.
     - run ``shared_shift``
   * - 13
     - A clearly received UE on a noise band was reported as LBT failure, because the LBT test came first and ignored
       the UE's energy. The in-band energy of one 10-PRB UE at 0 dB is only 1.2 times the noise.
     - serious
     - The detection test comes first. Only an undetected UE is then called LBT failure or DTX, by the in-band energy
       against the larger of its own energy and the noise.
     - run ``decisions`` (clearly received UE on a noise band)
   * - 14
     - One entry with a pending sounding prior held ``srs_ready`` low for every UE, forever if the entry had no further
       occasion.
     - serious
     - A newer update clears ``pending`` and rewrites the idle half. Updates for inactive entries are accepted and
       discarded. ``srs_ready`` never waits for a pending half.
     - run ``srs_timing`` (repeated updates of one entry, an update for an inactive entry)
   * - 15
     - A pending prior survived a list update and was applied to the entry's new UE.
     - serious
     - A changed entry loses ``pending`` and ``prior_valid``, and the rest of an update in progress for it is
       discarded up to its last word.
     - run ``srs_timing`` (list rewrite with a pending prior and with an update in progress)
   * - 16
     - With zero measured noise, from a muted band or samples below the rounding step, every silent UE was detected.
     - serious
     - The noise sum has a floor of one unit of ``e`` for each PRB-antenna sum of each symbol of the occasion.
     - run ``decisions`` (all-zero symbol, samples below the rounding step)

   * - 17
     - At six lanes, with the plan's layout of ingest west, banks and lanes in the middle and the rest east, the lane
       band in front of the three bank columns (about 42 x 67 um) would have to hold the lanes and gather at 143%
       density. At 48% they need the band's whole length.
     - serious
     - The lane band runs the whole core width, with each lane's slice registers in front of its bank and its logic
       spread along the band. The other units take the region east of the bank columns.
     - the floorplan check script, placed timing and the global-route congestion map
   * - 18
     - Clocking the bank read registers 60 ps late does not help the SRAM's 50 ps hold, which applies to its address,
       enable and write-data inputs. At FF with balanced clocks those registers are about 30 ps short on 74 pins a
       macro.
     - serious
     - The SRAM clock pin is clocked about 60 ps ahead of the G0 registers, and G2 stays on the common clock.
     - the clock tree stage's latency report and hold at FF in sign-off
   * - 19
     - ``rpt_ready`` went straight into the report FIFO's count: 470 ps of input delay left about 440 ps for a path of
       about 650 ps, and the port was not registered at its pin.
     - serious
     - ``rpt_ready`` is registered at its pin, with a two-entry output stage so the FIFO sees only the registered
       ready.
     - sign-off setup on ``rpt_ready``, runs ``backpressure`` and ``reset_core``
   * - 20
     - The size text said every lane count synthesized to at least 52,000 cells, yet gave 51,126 at six.
     - minor
     - Corrected: six is nearest both before and after placement.
     - none needed
   * - 21
     - The M7 bands over three bank columns give 50.2 um, short of a third of the six-lane core width (66.9 um).
     - serious
     - The bands are widened into the gaps beside the bank columns, to a third of the core width plus 16 tracks.
     - the floorplan check script on every placed and routed run
   * - 22
     - The outline's 1.6:1 ratio was taken on the core, so the die that the top level places was 193.158 x
       122.580 um, 1.576:1. A 1.6:1 slot of the same area (194.6 x 121.7 um) is 0.9 um lower than the block, and the
       floorplan check passed it because it tested the core's ratio within 2%.
     - serious
     - The die is the 1.6:1 rectangle, 194.400 x 121.500 um, and the core the die less its 2.16 um margin, 190.080 x
       117.180 um (434 rows of 3,520 sites), which holds the standard cells at 48.0% of the core less macros. The
       floorplan check holds the die's ratio to 1.6 within one site and one row.
     - the floorplan check script (and ``make check-floorplan-fault`` on the old outline), the locked die-area goal,
       the whole sign-off run
   * - 23
     - The IR drop was computed with the SRAMs' Liberty power, about 24 mW for the eight at TT since their clocks run
       in every cycle, while the specification's condition is 8.2 mW (1.2 mW a grid bank, 0.5 mW an estimate bank).
       No document said that the figure belonged to another condition.
     - minor
     - The specification and the README give the SRAM power that the drop was computed with. Release 1.0's SRAMs
       drew more than the condition, so its workload drop bounded the drop at the condition. From release 1.1 the
       gated SRAMs draw less, so a sign-off run of its own charges every SRAM 1.2 mW more (``make ir-condition``).
     - sign-off power and IR checks
   * - 24
     - Two surviving mutants held the clock gates of lanes 4 and 5 open. A lane clock that never stops costs power in
       every pass, and no test noticed.
     - minor
     - The specification states when each lane's clock gate is open and when it stops. A second testbench,
       ``lane_clock_tb``, runs the main bench and watches each lane's gate cell: lanes 1 to 3 clock with lane 0,
       and where lane 0's clock stops, lane 5's stopped six cycles earlier and lane 4's then or with lane 0.
     - ``lane_clock_tb`` in sign-off's bench, coverage and mutant runs (not counted at a release)
   * - 25
     - The hand-off constraints sourced the sign-off helper, so a top-level timing session on a machine without it
       stopped at the source line.
     - serious
     - The views' ``func.sdc`` and ``shift.sdc`` stand alone, with the port budgets against reference pins of the
       finished layout, and are read back in OpenSTA at SS and FF.
     - ``make views`` and ``make check-views-fault``
   * - 26
     - The base-sequence table was typed into the specification and had not been compared with the standard.
     - minor
     - Its 30 rows were compared, outside this repository, with Table 5.2.2.2-2 of 3GPP TS 38.211 as reproduced in
       three published open-source implementations, and every row agrees.
     - none in this project, since the model and the design take the table from the specification
   * - 27
     - With each SRAM clock gated, ``ICGx1`` drove the macro's 25 fF clock pin itself: about 184 ps of delay and
       357 ps of slew at SS, over the 227 ps limit of the SRAM's Liberty, on all eight pins, and the lost lead put
       the macro's 50 ps input hold back on the G0 registers.
     - serious
     - The gate drives the pin through a buffer beside it, sized from ``BUFx2``, ``BUFx4`` and ``BUFx12`` for the lead,
       and the branch starts at a tap of the tree earlier by the gate's delay (specification, Timing).
     - sign-off electrical and slack checks, the clock report's SRAM lead at SS and FF, and the count of hold buffers
       at SRAM inputs in the clock tree stage
   * - 28
     - The clock tree stage of release 1.0 took the SRAM pin's own net off before building the trees. With the gate,
       that net is the gate's output, and the tap search follows buffers only, so the stage would stop. Following
       gates instead would hang the pin on the free tree, ungated, while every RTL bench still passed.
     - serious
     - The stage takes the gate's clock pin off the tree, and builds each branch from a tap through a tap buffer, the
       gate and a pin buffer to the macro. The clock report fails where a macro's clock pin is not driven by a gate,
       or where it lags a G0 register.
     - ``sram_clock_tb`` on the final netlist (``make check-sram-clock``), the power check's figure for each SRAM,
       and ``make clock-report-fault``, which moves one pin onto the free tree
   * - 29
     - A count of edges cannot see an enable taken one cycle early. With the enable taken from the D input of the
       enable register, a run of 12 accesses gets 12 edges starting a cycle early: the first lands on ``ce_in`` = 0
       and the last access is lost, yet the counts agree.
     - minor
     - ``sram_clock_tb`` checks each macro's clock edge by edge against ``ce_in`` (specification, Verification).
     - ``make check-sram-clock`` on the RTL and the final netlist, and ``make check-sram-clock-fault`` on a gate
       held open, an early enable and a bypassed gate. Every run of the locked main bench fails on the early
       enable, in ``make check-sram-clock-fault`` and in sign-off's faults check.
   * - 30
     - The per-bank power estimates of the gated SRAMs counted the clock pin and leakage only. The Liberty also
       charges 0.013 pJ at every input transition, and the estimate bank's margin to 0.5 mW was 0.04 mW by
       arithmetic.
     - minor
     - The SRAM targets are judged from the power check's figure for each instance, which includes every pin's
       energy.
     - ``make power-groups`` on the sign-off run of the release
   * - 31
     - The floorplan sized the bank gaps from the new netlist's cell areas and placed the pins on that netlist, so in
       run r16 four grid banks and the second and third M7 bands moved by 48 to 96 nm, and 236 of the 257 pins moved
       along their edges. A top level built on release 1.0's abstract would not have fitted release 1.1's.
     - serious
     - The floorplan keeps release 1.0's bank gap and sources release 1.0's pins (specification, Floorplan).
     - the floorplan check on every placed and finished layout, which compares each pin and band with release 1.0's,
       ``make check-floorplan-fault`` with one pin moved, and the pin table of the views
   * - 32
     - Every flop's ``QN`` is also a scan chain net, so a flop swapped to SLVT for setup drives the next scan-in pin
       faster. ``SDFHx1`` gives 38.4 ps clock-to-``QN`` at FF in RVT and 26.1 ps in SLVT, so swapping
       ``g_lane[2].u_lane.product[99]`` (+24.1 ps setup) would take ``product[98]/SI`` from +20.2 ps to about +8 ps, a
       pin outside the list of endpoints under the hold target.
     - serious
     - The ECO swaps first, times hold again at FF on the swapped layout, then places delay cells on every scan-in pin
       under the hold aim, and the routed result is timed again (specification, Timing closure).
     - sign-off hold at FF in both modes, and the ECO log's count of scan-in endpoints under the target after each
       step (runs r21, r22)
   * - 33
     - The flow's own timing is not sign-off's: on release 1.1 it read +12.4 ps setup at SS where sign-off read
       +20.1 ps, so a stop rule at +40 ps in that timing would never end, and delay cells sized to +15.0 ps there
       read about +14.7 ps in sign-off.
     - serious
     - The ECO's timing is measured against sign-off's first, endpoint by endpoint, and its aims are the targets plus
       the largest difference near them (specification, Timing closure).
     - the comparison tables of ``make eco-compare`` on release 1.1 (run r20) and on the ECO's layout (run r21)
   * - 34
     - The views, the final checks, the IR run at the condition and sign-off's files all read ``finish/``. Left so,
       every figure would describe release 1.1, and an ECO written into ``finish/`` would overwrite the ``[frozen]``
       start, which then compares the layout with itself. The settings' list of stages with clock trees would time
       a new stage with ideal clocks.
     - serious
     - The ECO's stages write folders of their own and leave the start in place. The GDS, views, final checks and
       sign-off read ``FINAL_STAGE`` (``eco_finish``), and the list of stages with trees names the ECO's stages.
       Release 1.1's stages rebuild to r19's databases unchanged.
     - sign-off's frozen check (cells resized above 0, cells moved 0), the SLVT share above release 1.1's on the
       ECO's layout, and the views' read-back slack (runs r21, r22)
   * - 35
     - Locking cells around the legalization of the delay cells and setting them to placed afterwards would turn the
       600 fixed slice registers into placed cells, and the slice count would then read 600 moved.
     - minor
     - The ECO saves each cell's placement status, locks the start's cells for the step and restores each status,
       and stops if any start cell moved or changed its status.
     - the slice-register count and the floorplan check on the ECO's layout (runs r21, r22)
   * - 36
     - The lock holds a configuration to the locked limits of its own name, so an ECO configuration under another
       name (``pucch_rx_eco``) passes the lock check without its limits item.
     - minor
     - The ECO is signed off by ``signoff/pucch_rx.toml`` itself, whose first whole run used ``--record`` because
       the setup figure moved by more than 2% of the period.
     - the lock check's limits item and the record check (runs r21, r22)
   * - 37
     - The flow bars every ``*xp*`` cell, the kit's delay cells ``HB1xp67`` to ``HB4xp67`` among them.
     - minor
     - The ECO frees the four RVT delay cells for its own hold step, with the reason in ``eco/settings.tcl``.
     - the ECO log's cell counts (runs r21, r22)
   * - 38
     - Routing the ECO again can move more than the touched nets, and an ECO route can stop on a pin without
       access. ``u_bank[4]`` leads its G0 registers by only 33.1 ps at FF against the 30 ps floor.
     - minor
     - The touched nets lose their wires and are routed again, and timing and the clock report are read after
       routing. The record gives the count of rerouted nets.
     - the clock report and sign-off slack on the ECO's layout, sign-off's ``nets_rerouted`` (runs r21, r22)

   * - 39
     - Clocking spare flops changes clock leaves and puts hold at risk. A leaf that gains a spare clock pin is not a
       new net, so routed as "only new nets" its pin stays open, and the new load and wires can delay its sinks'
       clock. ``u_gather.g_lane[0].xbar_q[11]/SI`` held +18.2 ps at FF.
     - serious
     - Spare flops only on leaves whose sinks all hold at least a floor at FF in both modes in release 1.2's sign-off
       and that carry no G0 or slice register (case 47). Each such leaf is routed again whole, the stage is timed,
       and endpoints that fall under the hold aim get delay cells.
     - sign-off hold and setup on release 1.3's layout, the clock report, the stage's own timing
   * - 40
     - An allowance for the spares' constant outputs in the structure check matches nothing, since that item judges
       top-level output ports only, and an allowance that matches nothing fails.
     - serious
     - No such entry. Only the ``[frozen]`` exception names the spares.
     - sign-off's frozen and structure checks on a trial layout (run r24)
   * - 41
     - A spare mix of LVT gates without a full adder or a delay cell could not fix a late cone or a hold path. An LVT
       ``NAND2x1`` is about 18% slower than SLVT at SS.
     - serious
     - Each group has an ``FAx1`` and an ``HB1xp67``, and its logic is SLVT within 20 um of a cell that release 1.2
       swapped to SLVT.
     - the spare check's counts by cell and threshold voltage, the SLVT share
   * - 42
     - Groups in one row cannot meet the 20 um spread: a group needs about 7.6 um of free row, which one row offers in
       225 places only, leaving 35% of the logic cells farther than 20 um.
     - serious
     - A group spans two or three adjacent rows within 8 um.
     - the spare check's spread measure
   * - 43
     - The finish stage contradicts the frozen release. Left reading ``eco_hold``, it drops the spares from the GDS, the
       views and sign-off; pointed at the spares, release 1.2 no longer rebuilds.
     - serious
     - A finishing stage of its own, ``eco_spare_finish``, runs the finish script with its input stage as a setting.
     - sign-off's frozen figures, and the rebuilt DEFs of release 1.2's stages against release 1.2's
   * - 44
     - A metal-only change that ties every input of a removed flop leaves a register without a clock, which fails the
       constraints check, and unlinking it breaks its chain.
     - minor
     - A disconnected flop keeps its clock and its chain links. Only its data input is tied.
     - the rehearsal's sign-off run
   * - 45
     - The scan checks count every scan flop outside a chain as a fault, so they fail on the spare flops.
     - minor
     - Both checks, and the specification's scan rule, pass flops named ``spare*`` off the chains and count them.
     - the scan checks on release 1.3's layout, and their ``unlink`` faults
   * - 46
     - The plan named one scan flop type, but the layout also holds ``SDFHx2`` (``u_ingest.square[20]``).
     - minor
     - The spares use ``SDFHx1``.
     - none needed
   * - 47
     - The leaf rule of case 39 at 25 ps leaves 5 of the 320 ``clk_core`` leaves, because release 1.2's hold step
       aimed every endpoint at +19 ps and most scan-in pins hold 19 to 25 ps. The first spare stage put the 96 spare
       flops on those 5 leaves, 46 on one and up to 169 um from their sinks, and 10 endpoints fell under the aim.
     - serious
     - The floor steps down to 22 and then 20 ps where no leaf meets the higher floor within 15 um, with at most four
       spare flops a leaf: 43 leaves, at most 27.4 um from a sink. The floor of 20 ps still leaves the leaf's sinks
       5 ps above the target.
     - the spare stage's log, sign-off hold on release 1.3's layout
   * - 48
     - The patched copy's bench would read the locked expected reports. The bench builds every case path as
       ``tests/cases/TEST/FILE``, and many locked reports take the floor: in ``decisions`` the all-zero slot gives
       ``Nocc`` = 0 against a floor of 80, so a locked word ending ``310`` comes out ``390``, and in ``full_list``
       entries 3, 4 and 7 have status 3 with ``Nocc`` = 0.
     - serious
     - A testbench patch in ``eco/`` makes the copy's bench read the copy's cases and changes nothing else. A script
       compares the copy's cases with the locked ones and passes only a difference in bit 7 of report word 0.
     - the copy's bench in sign-off and CI, ``make check-cases`` and its fault
   * - 49
     - The planted SRAM-gate fault patches ``rtl/gather.sv``, which the copy in the build folder does not take up, so
       the bench would run clean RTL and the faults check would fail.
     - serious
     - The fault's build step remakes the copy from the faulted sources (``make eco-copy``).
     - sign-off's faults check in the release run
   * - 50
     - Sign-off draws its own mutants, so none need fall on the new compare.
     - minor
     - A planted fault turns the compare's ``<`` into ``<=``, which only the floor-equality cases catch.
     - sign-off's faults check
   * - 51
     - The configuration cannot point at the copy: it includes the shared part, which sets ``design``, and an
       included key cannot be overridden.
     - minor
     - ``design`` moves into each configuration that includes the shared part.
     - ``signoff validate`` and the first trial run
   * - 52
     - A thirteenth bench run for the floor-edge cases exceeds the bench's limit of twelve.
     - minor
     - The floor-edge cases join the ``decisions`` run, with every run together within 40 s.
     - the copy's design check
   * - 53
     - CI would lose coverage and mutants and start before the copy exists, because it starts sign-off's function
       checks before any make step.
     - minor
     - CI makes the copy first (patches and cases, no synthesis) and then runs lock, design, bench, coverage and
       mutants on it.
     - CI on every landing
   * - 54
     - A spare flop used by the change would sit on its nearest ``clk_core`` leaf, possibly another unit's gated
       clock, and would pass the scan check only by its spare name.
     - minor
     - None is expected. A flop that is needed after all gets its clock pin on a leaf of the detector's clock and a
       place on a chain, with a ``[frozen]`` exception and its reason.
     - the scan checks without the spare exemption for that flop
   * - 55
     - The spare check expects every spare tied with its output open, and the metal-only stage ties a disconnected
       gate to a group's tie net, so it cannot follow the new stage.
     - minor
     - The spare check stays on release 1.3's layout, the stage's log gives the spares used and left by type, and the
       views' spare list marks the used ones.
     - the spare check in the release run, the views' read-back
   * - 56
     - The part's sign-off would time the layout at 941 ps. The shared design part of the configurations set the
       modes, which source ``pucch_rx.sdc`` with the period fixed at 941 ps, a second ``func`` mode is an error, an
       included entry takes no added vars, and the design part's ``build`` could not be overridden.
     - serious
     - The period is a constraints variable, ``CORE_PERIOD_PS``, with 941 by default. The modes and ``build`` move
       into each configuration. Releases 1.1 to 1.4 must rebuild from this commit to equal DEFs (record r35), and
       the part's hand-off constraints carry its period.
     - ``signoff validate`` and the first ``--only`` run of the part, the ``period_ns`` goal, release 1.4's stage
       DEFs compared with its own build
   * - 57
     - Power would be judged over the wrong window against a loose budget, 19.3 x 941/833 = 21.8 mW. Averaged over
       the whole run, the workload reads about 10% low (run r29: 17.039 against 18.890 mW).
     - serious
     - The window ends where the locked workload run ends at 833 ps (17,697.085 ns), measured on the part's own run,
       and the budget keeps release 1.4's energy in it, 21.288 mW (specification, Power).
     - the ``power_mw`` goal, and the window's record (run r33)
   * - 58
     - The plan understated the timing gap: six units miss by up to 61 ps at 833 ps.
     - serious
     - The endpoints and cone cells are counted per unit and the plan is sized on that count: threshold voltage
       first, synthesis and placement at the period, sizing last. An RTL change is only a later attempt.
     - sign-off setup on the part, the trial records
   * - 59
     - The plan did not say that the part's shift-mode constraints stay at 10 ns.
     - minor
     - The functional mode runs at 833 ps and the shift mode at 10 ns, with the variable passed to the ``func`` mode
       alone.
     - the part's shift-mode timing in sign-off, the views' read-back, which checks the period of each mode
   * - 60
     - The estimate bank goes over its 0.5 mW share of the IR condition at 833 ps.
     - minor
     - Each bank's power is recorded, and the IR run at the condition charges every SRAM 1.2 mW more than its
       workload power, which covers both shares.
     - the part's IR run at the condition
   * - 61
     - The project's checks ran the bench and the power split at 0.941 ns.
     - minor
     - Each takes the part's period.
     - the part's checks in the release run
   * - 62
     - CI never ran the bench at 833 ps.
     - minor
     - CI runs the part's ``--only design,bench``.
     - CI
   * - 63
     - The part had no area budget.
     - minor
     - Threshold voltage comes before sizing, and the starting utilization and the density bar are recorded after
       each synthesis.
     - the floorplan check in CI and in the release run
   * - 64
     - The planned range of aspect ratios did not exist: with the west strip, the bank columns and an east region
       sized at 60% fixed, the gaps fall below the 18 um that a tap row with two halos needs under about 1.58:1, and
       a ratio changed after the outline is fixed moves the die, the pins and the bands.
     - serious
     - The die is 1.6:1, and the ratio is no lever of a later attempt.
     - the floorplan script's gap check and the floorplan check in CI
   * - 65
     - At 60% the routing capacity fell where the layout is tightest: the mouth of the gap between B5 and B4 from
       21.8 to 18.5 um (about 108% of its demand), the lane band from 33.1 to 24.1 um with at least 384 read wires
       across the middle column.
     - serious
     - The target is 56%, and a track budget of the gap mouths and the band by layer sizes the gaps and the east
       region before the first trial.
     - the track budget (run r37) and the first trial's global route (run r38)
   * - 66
     - The density settings carried from release 1.4 (0.62) would fail the floorplan check and the placer at about
       63% of the rows at the start.
     - serious
     - The part's placement density and the check's bar are derived from its outline (0.73 over the rows), and the
       spare groups' free sites are measured again on the part.
     - the floorplan check in CI, the first global placement, the spare check
   * - 67
     - The rehearsal's configuration would lose its limits once the shared design part stops including them.
     - minor
     - The rehearsal includes the limits of ``pucch_rx`` beside the design part.
     - ``signoff validate`` on every configuration
   * - 68
     - A figure of the plan belonged to the other part: release 1.4 finishes at 52.4%, not 52.9%.
     - minor
     - Corrected.
     - none needed
   * - 69
     - Without a requirement of its own the part's 56% reads as a missed 48% target.
     - minor
     - The specification gives the part's outline as its own requirement, from the top level's request.
     - the README's table
   * - 70
     - The floorplan check reads one settings file, so with ``flow/settings.tcl`` every compact layout fails on
       release 1.0's pins and bands, and an overlay without ``core_margin`` stops it.
     - minor
     - The part's settings stand complete in ``flow/settings_compact.tcl``, which the check reads alone, with the
       pin order checked against release 1.0.
     - the floorplan check on the part and its planted faults
   * - 71
     - The die window admits a narrow range of cell area, about 7,950 to 8,090 um2 at 56%.
     - minor
     - The die follows the 56% rule; a first synthesis outside the window leaves the die area goal pending with its
       figure.
     - the die area goal in sign-off
   * - 72
     - The part with 128-word memories would have no memory model: the kit's ``fakeram7_128x64`` Verilog is a port
       stub, and sign-off stops on a macro without a model, so the bench, gate simulation, coverage, mutants, power,
       IR and faults cannot run, and the project's scan, reset and SRAM clock checks compile only the old model.
     - serious
     - The project's model ``tb/fakeram7_128x64.sv``, in the form of its ``fakeram_256x64`` model, is the macro's
       ``model`` in the part's configuration, and the checks take each part's model.
     - the part's bench on the RTL and both netlists; the wrapper bench
   * - 73
     - The side-by-side wrapper bench cannot compile: both wrappers are ``sram_256x64``, and a bench holding both has
       two definitions of one module.
     - serious
     - Today's wrapper enters that bench from a copy that make renames in the build folder.
     - the wrapper bench in the part's sign-off
   * - 74
     - The IR condition cannot be set per memory: sign-off adds macro power per cell, and all 16 halves are one cell.
     - minor
     - Every half carries its workload power and 1.2 mW more (19.2 mW added), which covers a grid bank's 1.2 mW and an
       estimate bank's 0.5 mW on either half.
     - the part's IR run at the condition
   * - 75
     - The SRAM clock bench would fail on the first read of a half that is not addressed, and the old gate faults do
       not reach the new wrapper.
     - minor
     - Each half's ``ce_in`` is its gate's enable; a stuck-open and an early gate on one half are planted for the
       16-macro SRAM clock bench.
     - the SRAM clock bench and its planted faults
   * - 76
     - The estimate bank goes over its share in the workload with a second macro's leakage (about 0.596 mW against
       0.5 mW).
     - minor
     - Each memory's power is recorded as the sum of its halves with the overshoot stated; the run of case 74 covers
       both shares.
     - the part's power split; its IR run at the condition
   * - 77
     - The scripts name the old macro: synthesis and the hand-off check read only its Liberty, the power split requires
       eight of it, and the GDS merge passes only its LEF.
     - minor
     - The macro's cell name, views and count are a setting of each part.
     - the part's synthesis, power split and GDS in the release run
   * - 78
     - The plan said release 1.6's parts stay as they are and then let the compact part's grid change.
     - minor
     - The exception is stated: if the trace shows a fault of the compact part's grid, that part is rebuilt from its
       grid stage and signed off again, with a record of the changed stages and figures.
     - the trace record; the compact part's sign-off in the release run
   * - 79
     - The compact part's overflow would be called missed after one attempt, and the 128-word part's third attempt
       could repeat its second.
     - serious
     - Each part's edge is traced first and the lever chosen after the trace. The compact part gets up to three
       attempts, and the 128-word part's third uses a lever that r44 and r45 did not.
     - the trace records (runs r49, r50) and the attempt records (runs r51, r52)
   * - 80
     - A change to the layer adjustment would remove the overflow by counting it differently, make the attempts'
       figures incomparable and reroute the released parts through the shared route script.
     - serious
     - The adjustment (0.25 on M2 to M7) is no lever. Every attempt is judged under it, and the trace states where it
       misstates the capacity.
     - the attempt records against r45 and r47
   * - 81
     - The wrapper bench would fail correct wrappers once it raises ``test_en``: in scan each half's gate passes every
       edge while ``ce_in`` stays low, so an idle scan edge leaves the read data unknown in both wrappers where the
       bench expects the last word.
     - serious
     - The bench raises ``test_en`` in random cycles in alternate phases. After an idle scan edge it compares the new
       wrapper with today's bit for bit, unknown bits included, until the next access, and it requires scan reads of
       each half and idle scan edges. The specification states the read data in scan.
     - the wrapper bench in CI and in the part's sign-off, and its planted fault (a half gate that ignores ``test_en``)
   * - 82
     - CI cannot fail on an unconnected supply: no part's CI flow checks that every supply pin is on VDD or VSS, so a
       half left off the grid would show only in the release run.
     - serious
     - The grid stage stops on any POWER or GROUND pin off VDD or VSS, and on a supply net that the router's power
       grid check finds in pieces or with a placed instance cut off, naming the instance and the net.
     - the grid stage of every part, and ``make check-grid-fault`` in CI for all four parts
   * - 83
     - An attempt judged on the edge alone could lose the 128-word part its power goal, since a new tree and hold
       repair can add more than the 0.099 mW left under 20.3 mW.
     - serious
     - Attempts are judged on the edge and on the part's setup, hold and power together, and the released database
       is the one that meets every goal.
     - the attempt records; the compact part's sign-off with ``--record`` (run r53)
   * - 84
     - ``make gcell-cuts`` cannot show the edge: it reads the stored route, which counts whole tracks, and its cuts do
       not cross the edge.
     - minor
     - The route stage's global route is replayed from the tree stage in a session of its own (``make
       route-trace``), and the edge is measured against both capacities with its nets.
     - the trace records (runs r49, r50)
   * - 85
     - The halves' shared edge as a lever would move a macro.
     - minor
     - The lever is dropped.
     - none needed
   * - 86
     - A new clock tree can move the SRAM clock taps to a row end, which doubled the compact part's drop once.
     - minor
     - Where a tree is rebuilt, the record gives the taps' places and the rail to their first stack, and the IR run at
       the condition judges the drop.
     - the compact part's record and IR run at the condition (run r53)
   * - 87
     - A core reset inside a capture cleared the core half of the handshake while the ring half stayed open. The ring
       loaded ``sr[63:0]`` two ring edges after the reset ended, in the middle of the controller's next shift, and the
       core took the open request again and rewrote ``status_hold`` while the ring could be loading it.
     - major
     - The core half of the capture handshake takes no core reset and follows the ring's request alone (release 1.8,
       in metal only on every part).
     - ``capture_reset_tb`` in sign-off and CI, ``make check-capture`` with the status hold checker, and ``make
       check-capture-fault`` on release 1.4's RTL

Status
======

Every run and check named in the table for cases 1 to 55 has been run and passes. The testbench runs pass on the RTL
and, in sign-off's
gate simulation, on the synthesized and routed netlists from three random starts and from all ones (run r10, from a
clean checkout). The floorplan check (die ratio, utilization, keep-outs, pin sides, orientations, free M7 width, no
signal or power shape in the reserved bands), the slice-register count and the SLVT share pass on the routed layout.
The four-state reset check passes on the RTL and the synthesized netlist. Case 17's congestion was read at global
route (run r05): no overflow, 21.4% usage, the busiest region the lane band between the west bank columns. Case 18's
SRAM lead is 39.6 to 66.6 ps at SS and 30.0 to 37.3 ps at FF (clock report, run r10), with no hold buffer at an SRAM
input (run r04). Case 19's port passes sign-off setup at every corner (run r10). For cases 8 and 23, sign-off takes
the SRAM power from Liberty alone (24.0 mW for the eight), and the drop is 1.13% (run r10).

Case 22's die is 194.400 x 121.500 um (1.6000:1), and ``make check-floorplan-fault`` on the layout of run r10
fails the old outline on its ratio. Case 24's
mutants are caught by ``lane_clock_tb`` in run r10, which also failed every run on two copies of the RTL with those
mutations. A release run counts the main bench alone, so there both stay survivors. Case 25's constraints are read
back at SS and FF by ``make views`` (run r10), and ``make check-views-fault`` on the same views fails a constraint
that names a missing port and one that sources the sign-off helper. Case 26 rests on a comparison made outside this repository.

For release 1.1 (run r18, from a clean checkout), sign-off's electrical check finds no slew or capacitance over its
limit and its slack check passes in both modes at every corner, with the pin buffers of case 27 in place. The clock
report of the finished layout gives each SRAM a lead of 46.9 to 64.6 ps at SS and at least 33.1 ps at FF, each pin
driven through its gate, and no hold buffer at an SRAM input. ``sram_clock_tb`` passes on the RTL and on the final
netlist, and the power check gives each SRAM a figure that follows its traffic (0.16 to 1.07 mW), so no macro runs
from the free tree (case 28). ``make clock-report-fault``, run on the finished layout of the trial r14, fails it with one SRAM pin moved onto the free tree and with a hold buffer named at an SRAM input. ``make
check-sram-clock-fault``, run on the RTL of release 1.1, shows the bench failing on all three
faults of case 29, and every run of the main bench failing on the early enable; sign-off's faults check plants that
copy too and sees the main bench fail. Case 30's figures are the power check's for each instance (``make
power-groups``): 1.067 mW for the worst grid bank and 0.467 mW for the estimate bank. Case 31's check finds every pin and band of
release 1.0 on the finished layout of r18 and fails r16's layout, which moved them, and ``make check-floorplan-fault``
fails a layout with one pin moved (run on the trial r17).

For release 1.2 (run r21 from a clean checkout, and the release run r22), the ECO's log counts 165 scan-in endpoints
under +15 ps at FF after the swaps and none after the delay cells, and sign-off reads hold +17.2 ps at FF in both
modes with no endpoint under +15 ps, so the flops that the swaps made faster took no scan-in pin under the target
(case 32). ``make eco-compare`` gives the ECO's timing beside sign-off's on release 1.1 (run r20) and on the ECO's
layout (run r21), and fails on a table with an unreadable line, with no endpoint or with endpoints that the other side
lacks (tried on cut copies of r20's table), case 33. Sign-off's frozen check reads 250 cells resized, 729 added and 0
moved against release 1.1's routed layout, the SLVT share is 12.0% against 11.7%, and the views read back +42.4 ps
setup and +17.0 ps hold from the ECO's layout (case 34). The slice count reads 0 of 600 moved, and the floorplan check
finds the slice registers fixed. A copy of the hold stage without the status restore stopped on its own check with
54,371 start cells changed (case 35). The lock check's limits item passes on ``signoff/pucch_rx.toml``, and r21 wrote
the record that r22 compares (case 36). The ECO's log counts 729 ``HB1xp67_ASAP7_75t_R`` (case 37). The clock report
of the ECO's layout gives every SRAM the leads of release 1.1 (46.9 to 64.6 ps at SS, at least 33.1 ps at FF), with
no hold buffer at an SRAM input, and sign-off counts 1,461 nets rerouted against the 1,458 that the ECO touched
(case 38).

For release 1.3 (run r26 from a clean checkout), the spare check of the finished layout passes with every group
whole, 768 spares and every logic cell within 18.6 um of a group (cases 41 and 42), and fails a copy with group 24
removed. Sign-off reads hold +17.2 ps at FF in both modes, as release 1.2, with no endpoint under +15 ps, and
``u_gather.g_lane[0].xbar_q[11]/SI`` at +18.17 ps. The clock report gives every SRAM the leads of release 1.2, and
the stage's own timing read +41.17 ps setup at SS and +18.40 ps hold at FF against +41.81 and +18.00 ps on release
1.2, with ten delay cells added where endpoints fell under the hold aim (cases 39 and 47). The frozen and structure
checks passed on a trial layout with no entry for the spares but the ``[frozen]`` exception (run r24, case 40).
Sign-off's frozen figures are 778 cells added, the 768 spares and the ten delay cells, and release 1.2's stages
rebuilt from this commit give DEFs equal to those of release 1.2's own build (case 43). The rehearsal's sign-off run
passed its frozen, equivalence and timing checks with the old gate disconnected and tied (run r27, case 44). Both scan
checks pass 96 spare flops off the chains on release 1.3's layout and fail on a chain that bypasses one flop (case
45). The spare list counts 96 ``SDFHx1`` (case 46).


For release 1.4 (run r31 from a clean checkout), the copy's bench reads the copy's cases, and ``make check-cases``
passes with 218 locked reports equal but for bit 7 of report word 0 and 26 reports appended, and fails on a copied
word with bit 6 changed and on the locked workload cases, whose bit is never set (case 48). Sign-off's faults check
caught the SRAM gate enabled one cycle early, remade into the copy by ``make eco-copy``, in the directed run (case
49), and the floor compare taken at equality in the decisions run at its first floor-equality report (case 50).
``signoff validate`` passed on every configuration once ``design`` moved out of the shared part, and the first
trial read the copy's design file (case 51). The floor-edge cases sit in the decisions run, twelve runs in all, with
the whole bench in 3.2 s (case 52). CI makes the copy first and then runs lock, design, bench, coverage and mutants on
it, 12 checks passing in 6.5 minutes on a fresh clone (case 53). No register was needed, so no spare flop was used
and the scan checks pass with the 96 spare flops off the chains as in release 1.3 (case 54). The spare check passes
on release 1.3's layout, the stage's log gives the spares used and left by type, and the spare list marks the three
used spares and fails on a spare listed in the wrong state (case 55). Of the two risks, sign-off's frozen check
found M6 to M9 and V5 to V9 unchanged with 10 nets rerouted, and its equivalence check proved every register of the
final netlist equal to the copy's separate synthesis with no point undecided (run r29 first, on the unpatched
layout, which differed only at ``u_detector.det_push_data[7]``).

For the part at 1.2 GHz (run r34, its sign-off from a clean clone, which passed), sign-off read the part's own
configuration, the bench applied 0.833 ns in all 12 runs, and ``clk_core`` was timed at 0.833 ns with the
``period_ns`` goal passing and ``max_delays_ns`` at 10.833, after the trials' ``--only design,bench`` run had passed
all 12 runs at 0.833 ns (run r33). Releases 1.1 to 1.4 rebuilt from the changed constraints and scripts to 17 stage
DEFs equal to those of release 1.4's release run (run r35), and the part's hand-off constraints read back with
``clk_core`` at 833 ps in functional mode and 10 ns in shift mode (case 56). The power goal read 20.733 mW against
21.288 mW over the window to 17,697.085 ns, whose end the trials read from the simulator and from ``$realtime`` alike
(run r33, case 57). Sign-off read setup +26.9 ps at SS after 38 swaps and hold +17.3 ps at FF, where the first trial
had stopped at global route with -53.1 ps, and every class that release 1.4's timing put short at 833 ps holds
+26.9 ps or more (runs r33 and r34, case 58). The shift mode read +5,373.5 ps setup at SS and the hold of the
functional mode, and ``make check-views-fault`` fails on a functional hand-off file at another period (case 59).
Each bank's power is recorded from run r34, with ``u_est_bank`` at 0.502 mW, and the part's IR run at the condition
read 1.03% on ``VDD`` and 1.05% on ``VSS`` (case 60). The SRAM clock bench of the project's checks passed its five
runs on the RTL and on the final netlist at the part's period, and the power split read the part's window at
0.833 ns (case 61). CI's items for the part passed on a working build: its flow to detailed placement with the
floorplan, slice and proof checks, the early sign-off of that placement and the part's ``--only design,bench`` (case
62). The floorplan of the part started at 48.6% (8,089.2 um2) against 48.1% for release 1.4, under the density bar
of 0.62, and the floorplan check passed in CI's flow and on the finished layout at 0.529 of the core less macros
(case 63). The release run r36 repeated each of these on a clean checkout under the release bars, with both parts
signed off, both IR runs at the condition passing and both parts' views read back, and CI passed its 15 checks on a
fresh clone of the release commit (run r36).

For the compact part (runs r37 to r39, and the release run r40), the die is 1.6:1 (184.464 x 115.290 um) with gaps of
20.0 um, above the floorplan script's least gap of 18 um, and the floorplan check passed in the part's flow (case 64).
The track budget, made from release 1.4's finished layout before the first trial, put the worst gap mouth at 40.7%
and the middle column's M6 at 52.5% at the chosen gaps, and the first trial's global route had no overflow (runs r37
and r38, case 65); the usage of single gcells at the mouths was not extracted. The placement density of 0.73 over the
rows let global placement run at 62.7% of the rows at the start, the floorplan check read 0.652 at detailed
placement and 0.679 finished, and the spare plan, run on the part's own free sites, needed a 14 um search in the west
strip and then passed the spare check (case 66). ``signoff validate`` passed on the rehearsal and on every other
configuration once each included its own limits (case 67). Case 68 needed no run. The README's table gives the
part's 56% as its own requirement (case 69). The floorplan check reads ``flow/settings_compact.tcl`` alone on the
part and fails on it with two pins swapped along their edge, a mirrored bank, another die and an unlinked chain
(case 70). The first synthesis gave 8,022.5 um2 after the scan swap, inside the window of 7,950 to 8,090 um2, and the
die area goal read 21,266.9 um2 (run r39, case 71).

For the part with 128-word memories (runs r42 to r46, and the release run r48), the bench passed bit-exact with the
project's ``fakeram7_128x64`` model on the RTL, and gate simulation passed on the synthesized and final netlists from
three random starts and from all ones (24 of 24 items), with the scan shift, four-state reset and SRAM clock checks
compiling the same model (run r46, case 72). The wrapper bench compiled with today's wrapper renamed
``sram_256x64_ref`` in the build folder and passed its four seeds in sign-off's coverage and mutants and in the
simulator, and failed on every seed with the read select a cycle late (run r46, case 73). The part's IR run at the
condition charged every half 1.2 mW more than its workload power and read 1.30% on ``VDD`` and 1.28% on ``VSS``
(run r46, case 74). The SRAM clock bench passed its five runs with 16 macro lines on the RTL and the final netlist,
and caught the outer half's gate held open and gated a cycle early; the main bench failed all 12 runs on the early
gate (run r46, case 75). The power split recorded each memory as the sum of its halves, with ``u_est_bank`` at
0.596 mW, 0.096 mW over its share, and B0 at 1.194 mW (run r46, case 76). Synthesis, the proof, the power split with
16 instances and the GDS merge with the new macro's LEF ran for the part, while the released parts' synthesized
netlists stayed byte-equal to run r40's (run r46, case 77). The compact part's grid fault was traced (run r43), its
mesh moved, and the part rebuilt from its grid stage on and signed off again, with the changed stages and figures
before and after in its record (run r47, case 78). The mutants check of run r46 left mutant 14 (a half's write-data
pin stuck), which no output shows; ``sram_pins_tb`` catches it in a run with that bench.

For release 1.7.1 (runs r49 to r53, CI on a clean clone of ``5b925dc``, and the release run r54), both parts' marked
edges were replayed from the tree stage and measured against whole and adjusted tracks, with their nets and units:
six wires of the sounding ingest on 5 adjusted tracks of 9 over B3's outer half in the 128-word part, seven on 6 of 9
over B4 in the compact part (runs r49, r50, case 84). The levers followed the traces: the compact part's first attempt
capped global placement where the unit straddled B4 and removed its edge, and the 128-word part's third, a cap in gap
1-2, marked five edges and was not finished (runs r51, r52, case 79). Every attempt ran under the layer adjustment of
0.25, which the traces show counting 2 to 3 tracks fewer than detailed routing can use over a macro (case 80). The
compact part's sign-off with ``--record`` passed with setup +65.6 ps, hold +17.8 ps at FF and 18.571 mW, its IR run
at the condition with 1.36% (run r53, case 83), and its record gives the SRAM clock taps' new places, 0.4 to 2.5 um of
rail from their first stack (case 86). The wrapper bench passed its four seeds with 4,278 to 5,758 scan cycles each
and failed every seed on a half gate that ignores ``test_en``, only after idle scan edges; the SRAM clock bench named
``u_bank[4].u_sram.u_ram0`` alone on that half held open; both are faults of the part's sign-off (faults 6 of 6) and
ran in CI (case 81). Every part's grid stage passed its supply check, and CI's flow of each part caught both planted
supply faults, naming the macro (case 82). Case 85 needed no run. The release run r54 repeated each of these on a clean checkout of ``5b925dc`` under the
release bars, with all four parts signed off, all four IR runs at the condition passing, every part's views read
back, the three unchanged parts' stage DEFs equal to r48's and the compact part's equal to r53's.
