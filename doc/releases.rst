======================
pucch_rx release notes
======================

Each release of pucch_rx is one commit, signed off by ``make release`` from a clean checkout of it with the locked
limits beside it. The figures of each release are those of the runs named with them, whose records stand in
``runs/``.

Release 1.8
===========

Release 1.8 is commit ``f419b89``. ``make release`` from a clean checkout of it, with the lock beside it, signs off all
four parts under the release bars, each in its own build folder with its IR run at the condition, its views and its
power split. ``pucch_rx``, ``pucch_rx_1200``, ``pucch_rx_compact`` and ``pucch_rx_ram128`` gave ``SIGNOFF PASS`` with 31
checks, all four IR runs at the condition passed, and every part's views read back (run r56, 123 minutes). The commits
after it add the release record and documents and name the release in the README. It changes one behaviour of the
function and nothing of the die, pins, pin order, M7 bands or macro places:

- The core half of the capture handshake (``u_ue_list.u_cap_req_sync`` and ``cap_ack``) takes no core reset and
  follows the ring's request alone (``eco/capture.patch``, specification, Resets). Before, a core reset inside a
  capture cleared it while the ring half stayed open, so ``sr[63:0]`` could be loaded after the 8 ring edges that the
  controller waits, in the middle of its next shift, and the core could rewrite ``status_hold`` while the ring was
  loading it (review case 87).
- Every part takes the change in metal only on its finished layout, release 1.4's for the part at 1.0625 GHz and the
  spare stage's for the others, through three spares of one group, with seven nets routed again on M2 to M5 and the
  masks M1 to M5 and V1 to V4 changed (specification, Release 1.8's change, run r55). The patch line ``open`` leaves
  a gate's inputs on their nets. The parts at 1.2 GHz, compact and with 128-word memories are laid out from release
  1.4's RTL in a base copy, so their layouts before the change are release 1.7.1's.
- ``capture_reset_tb`` runs in every part's sign-off and in CI, with ``capture_hold_check`` in the project's own RTL
  run, and fails release 1.4's RTL. Each part's sign-off plants an acknowledge still cleared by the core reset.
- The wrapper bench of the part with 128-word memories skips its idle scan comparisons in a two-state simulator, where
  sign-off's coverage and mutants stopped on it in every run but a release (run r55).
- The documents state the sounding ingest's pace, when a ring request is open, the uncounted words of an abandoned
  symbol, the report FIFO's count, the first shift after a ring reset, ``ring_so`` at a ring reset and the end of the
  capture window.

Every sign-off figure of the four parts equals its release 1.7.1 record but the excepted endpoints, 4 fewer in each
part (run r55). The four parts are:

- the part at 1.0625 GHz, release 1.4's layout with release 1.8's change (``signoff/pucch_rx.toml``,
  ``build/pucch_rx``);
- the part at 1.2 GHz (``signoff/pucch_rx_1200.toml``, ``make GRADE=1200``, ``build/pucch_rx_1200``), release 1.5's,
  in the same footprint;
- the compact part (``signoff/pucch_rx_compact.toml``, ``make GRADE=compact``, ``build/pucch_rx_compact``), release
  1.6's in its own outline, with its M5 mesh moved (release 1.7) and its placement capped beside B4 (release 1.7.1);
- the part with 128-word memories (``signoff/pucch_rx_ram128.toml``, ``make GRADE=ram128``,
  ``build/pucch_rx_ram128``), release 1.7's, for an SoC built with the kit's newer single-port macros, which have no
  256x64 macro.

The part with 128-word memories takes release 1.4's function from the patched copy with one file replaced. Its memory
wrapper (``rtl/ram128/sram_256x64.sv``) splits each memory at address bit 7 into two ``fakeram7_128x64`` halves, each
with its own clock gate whose enable is also the half's ``ce_in``, and selects the read data by a register of the last
access's half on the common clock. The ports and every cycle at them are release 1.4's, and the locked bench runs
unchanged. The project's model of the macro is ``tb/fakeram7_128x64.sv``, since the kit ships only a port stub. Its
die, core, pins, pin order and M7 bands are release 1.4's, held by sign-off's frozen check (specification, The part
with 128-word memories).

Sign-off counts the macro's cell name and count per part. Synthesis, the proof, the simulation checks, the hand-off
check, the power split (each memory the sum of its macros), the SRAM derate of the constraints and the GDS merge take
them from each part's settings.

Earlier releases
================

Release 1.7.1 is commit ``5b925dc`` (run r54, 112.0 minutes). It caps the compact part's global placement beside B4,
which clears its router's marked edge (runs r52, r53), keeps the 128-word part's layout after a third attempt at its
edge (run r51), checks every part's supply pins in its grid stage with two planted supply faults in CI, and runs the
wrapper bench in scan with two more planted faults.

Release 1.7 is commit ``57e465d`` (run r48). It adds the part with 128-word memories in release 1.4's footprint
(runs r42 to r46), moves the compact part's M5 mesh to cure its static drop (runs r43, r47), and makes the macro's
cell name and count a setting of each part. Its router's final global-route report has one gcell edge on M6 over its
adjusted capacity, by one track, in the part with 128-word memories and in the compact part.

Release 1.6 is commit ``bf9ec03`` (run r40). It signs off the part at 1.0625 GHz, the part at 1.2 GHz and the compact
part, release 1.4's function at 941 ps in a 1.6:1 die of 184.464 x 115.290 um at 56% starting utilization, with gaps
from a track budget of release 1.4's layout (run r37) and release 1.0's pins in their order along each edge. From
it on every GDS is streamed without dates (run r41). A checkout of release 1.6 or an earlier one lacks the locked
limits of the part with 128-word memories, so its lock item fails against the lock as it now stands.

Release 1.5 is commit ``34d4bf1`` (run r36). It signs off the part at 1.0625 GHz and the part at 1.2 GHz, release
1.4's function implemented again from synthesis with the core clock at 833 ps in the same die, with the same pins,
pin order, M7 bands, layers and power grid. A checkout of release 1.5 or an earlier one lacks the compact part's
locked limits, so its lock item fails against the lock as it now stands.

Release 1.4 is commit ``cfaa66c`` (run r32). It is release 1.3's finished layout with one functional change made in
metal only. Report word 0 bit 7 (``n_floor``) is 1 when the detector's noise is its floor (interface description,
Report words). The change is four patches in ``eco/`` applied to a copy of the frozen sources, and a netlist patch
that re-implements one gate with three spares of group 24. Ten nets were routed again on M1 to M5, with every cell in
place and M6 to M9 unchanged (run r31). Release 1.5 keeps this layout as its part at 1.0625 GHz.

Release 1.3 is commit ``00f5524`` (run r28). It is release 1.2's layout with 48 groups of spare cells in its base
layers (768 cells, every logic cell within 18.6 um of a group), with no cell of release 1.2 moved (run r26). Release
1.2 is commit ``48d073f`` (run r22). It is release 1.1's routed layout with a timing-margin ECO, which raised
setup at SS from +20.1 to +46.9 ps and hold at FF from +9.5 to +17.2 ps (run r21). Release 1.1 is commit ``fe97e22``
(run r19). It gates each SRAM clock by the macro's registered enable, which took the block from 36.3 mW to 18.8 mW at
TT in the workload, with setup +20.1 ps at SS and hold +9.5 ps at FF (run r18). Release 1.0 is commit ``6ab62c8``
(run r12), with the SRAM clocks ungated and 36.3 mW (run r10).

Rebuilding a release
====================

Each release rebuilds from its own commit with the same command::

    git clone REPOSITORY pucch_rx-1.8 && cd pucch_rx-1.8 && git checkout f419b89 && make release
    git clone REPOSITORY pucch_rx-1.7.1 && cd pucch_rx-1.7.1 && git checkout 5b925dc && make release
    git clone REPOSITORY pucch_rx-1.7 && cd pucch_rx-1.7 && git checkout 57e465d && make release
    git clone REPOSITORY pucch_rx-1.6 && cd pucch_rx-1.6 && git checkout bf9ec03 && make release
    git clone REPOSITORY pucch_rx-1.5 && cd pucch_rx-1.5 && git checkout 34d4bf1 && make release
    git clone REPOSITORY pucch_rx-1.4 && cd pucch_rx-1.4 && git checkout cfaa66c && make release
    git clone REPOSITORY pucch_rx-1.3 && cd pucch_rx-1.3 && git checkout 00f5524 && make release
    git clone REPOSITORY pucch_rx-1.2 && cd pucch_rx-1.2 && git checkout 48d073f && make release
    git clone REPOSITORY pucch_rx-1.1 && cd pucch_rx-1.1 && git checkout fe97e22 && make release
    git clone REPOSITORY pucch_rx-1.0 && cd pucch_rx-1.0 && git checkout 6ab62c8 && make release

In this commit, ``make eco_n_floor_finish`` rebuilds release 1.4's finished layout alone, ``make eco_spare_finish``
release 1.3's, ``make eco_finish`` release 1.2's and ``make finish`` release 1.1's, each equal to the same stage of
release 1.4's release run (run r35), and ``make GRADE=NAME eco_spare_finish`` rebuilds another part's layout before
release 1.8's change.

Open items
==========

The part with 128-word memories misses one goal, so its items come first. The items of a single part follow, then
those that every part shares.

The part with 128-word memories
-------------------------------

Missed goals
~~~~~~~~~~~~

- The router's final global-route report of the part with 128-word memories has one gcell edge over its adjusted
  capacity, by one track on M6, over B3's outer half (runs r45, r46, r48), against the target of no overflow. The
  replay (run r49) puts six wires of the sounding ingest's write bus and own nets in a gcell whose 9 tracks the
  adjustment and a strap's edge count as 5. The repair's incremental route leaves no gcell over capacity, and detailed
  routing finishes with no violation. Three attempts were made (r44, r45, r51), the last of which marked five edges,
  so this is the best figure. Moving the sounding ingest as a whole beside the sounding bank, which would shorten the
  bundle, was not tried.

Unchecked or estimated
~~~~~~~~~~~~~~~~~~~~~~

- The estimate bank draws 0.596 mW in the workload, 0.096 mW over its 0.5 mW share of the IR condition, and B0 1.194
  mW against 1.2 mW (run r46). The IR run at the condition charges every half 1.2 mW more and covers both. The kit's
  model charges a half the energy per access of a 256x64 macro, so its power figures are estimates.
- The part's scan clocking is checked by the SRAM clock bench only with ``scan_en`` raised in the first cycle, so a
  ``test_en`` tied off at the top would be caught by no check, while the wrapper bench catches a half's gate that
  ignores it. The wrapper's read data after an idle scan edge is unknown in the project's macro model, and the kit
  ships no model of its own.
- Sign-off counts only the main bench for mutants at a release, so a release run lists the part's mutant 14 (bank 1's
  outer half with ``wd_in`` bit 34 stuck at 0), which only ``sram_pins_tb`` catches, as a survivor (28 of 30 with
  mutant 22, run r56).
- ``u_snd_bank.u_ram0`` is accessed only in the ``directed`` run.
- The wrapper bench compares the read data after idle scan edges only in a four-state simulator. Sign-off's Verilator
  runs of it skip those comparisons, so a half gate that ignores ``test_en`` is caught by ``make check-wrapper`` and
  the part's planted fault, not by sign-off's coverage or mutant runs.

Known limitations
~~~~~~~~~~~~~~~~~

- The frozen check of the part with 128-word memories starts from release 1.4's finished layout without its eight
  ``fakeram_256x64`` instances and their net pins (``make footprint``), because sign-off reads the start with this
  part's macro views. The pins, pin order and outline it compares are release 1.4's as they stand.
- The part's scan chains 0 to 13 have 641 flops and odd inversion counts, so they pass their data to ``scan_out``
  inverted (integration notes, The part with 128-word memories). The project's scan shift check takes the counts from
  the netlist.
- The part's hold at FF is +17.5 ps (run r46), 2.5 ps over the target, and its setup at SS +42.6 ps, 2.6 ps over.

The compact part
----------------

Missed goals
~~~~~~~~~~~~

The part misses no goal (run r53).

Unchecked or estimated
~~~~~~~~~~~~~~~~~~~~~~

- The part's power window is that of the part at 1.0625 GHz (run r29).

Known limitations
~~~~~~~~~~~~~~~~~

- The compact part's static drop peaks at the clock leaf buffer at the row end east of B0's halo (1.10% on ``VSS`` in
  the workload and 1.36% at the condition, run r53). Its hold at FF is +17.8 ps, 2.8 ps over the target. Its power
  rose 0.131 mW with the caps' new layout, 0.729 mW under its goal. The caps are boxes of the part's own outline
  (``place_blockages`` in ``flow/settings_compact.tcl``), and its routed setup in the flow's own timing fell from
  +47.6 to +21.2 ps, which the ECO's setup stage brought to +65.6 ps at sign-off with 11 swaps (runs r52, r53).
- The compact part's spare planner searches 14 um for a free window, against 10 um in the other parts, with the rules
  and the spare check unchanged. Its spare clocks' floor list comes from its own layout before fill timed by the
  stage's timer (run r53), as those of the parts at 1.2 GHz and with 128-word memories do.
- The compact part's pins keep release 1.0's edges, layers and order, but not its positions, so the top level's routes
  to it differ from those to the other three parts.

The part at 1.2 GHz
-------------------

Missed goals
~~~~~~~~~~~~

The part misses no goal (run r34).

Unchecked or estimated
~~~~~~~~~~~~~~~~~~~~~~

- The part's estimate bank draws 0.502 mW in the workload, over its 0.5 mW share of the IR condition. The IR run at
  the condition charges it 1.2 mW more and covers it (1.05% at most, run r34).
- The part's flow holds ``scan_mode`` at 0. Its reset bypass is timed by sign-off in shift mode at 10 ns only, as in
  release 1.4, and got no repair of its own in the flow.
- The power window of the part at 1.2 GHz ends where the locked workload run ends at 833 ps (17,697.1 ns), and in its
  last 333.9 ns the copy shifts the appended case's list into the ring where the locked run waits (r33).

Known limitations
~~~~~~~~~~~~~~~~~

- The part at 1.2 GHz holds +26.9 ps of setup at SS and +17.3 ps of hold at FF (run r34). Its ECO aims at +22 ps in
  its own timing, which read 6.8 ps below sign-off on the finished layout, and its hold margin over the +15 ps target
  is the same 2 ps as release 1.4's.
- The part's spare clocks' floor list (``eco/spare_hold_1200.tsv``) comes from its own layout before fill timed by the
  stage's timer, since no sign-off run times that layout. Release 1.3's came from a sign-off run (r23).

The part at 1.0625 GHz
----------------------

Missed goals
~~~~~~~~~~~~

The part misses no goal (run r31).

Unchecked or estimated
~~~~~~~~~~~~~~~~~~~~~~

- The metal-only stage has run on one gate (the rehearsal, run r27), on release 1.4's three spares and on release 1.8's
  three spares of each part (run r55). It has not been run on a flop, on a change that needs an antenna repair, or with
  the router moving a cell, each of which its own checks stop on. It routes each changed net's kept wiring below M6
  again, so those nets differ from release 1.3 on M1 to M5 beyond the removed branches. The removed branches alone
  already reach M5, so the set of masks is the same. In the scratch layout the held clock nets keep their shapes but not
  their non-default spacing rule, so the new wires keep the kit's spacing to them only, which has not been checked apart
  from sign-off's DRC.
- The copy's workload run appends a floor case after the locked part, so sign-off's power window ends where the locked
  run ended (19,520.1 ns). In its last 377 ns the copy shifts the appended list into the ring where release 1.3's run
  waited, which the 0.002 mW between the two releases bounds (run r29). The compact part and the part with 128-word
  memories have the same window.
- On every landing the four-state reset check runs the copy's RTL with the netlist that the landing flow synthesized
  from the frozen RTL, since CI does not synthesize the copy. ``make signoff`` runs it with the copy's own synthesis.
- ``make eco-match`` evaluates the netlists on 1,024 random samples and leaves out the SRAMs' inputs, which are buses.
  The proof is sign-off's equivalence check.

Known limitations
~~~~~~~~~~~~~~~~~

- The ECO times its steps with the router's own timer, which on release 1.1's layout read setup 4.5 to 19 ps lower
  than sign-off near the target and hold up to 3.5 ps higher (run r20). Its aims cover that difference, and the
  README's figures are sign-off's. On the ECO's layout it read setup 3.9 to 19.2 ps lower and hold up to 2.0 ps higher
  (run r21).
- The spare stage takes each spare flop's clock from the nearest ``clk_core`` leaf whose sinks hold at least 25 ps at
  FF in release 1.2's sign-off, and where none lies within 15 um, from one at 22 or 20 ps (review case 47). 12 of the
  96 flops met 25 ps. The leaves' sinks lost no sign-off hold below +17.2 ps, but ten endpoints that the leaves' new
  wiring took under the hold aim in the stage's own timing got delay cells (``eco_spare_hold_N``), which are not
  spares.
- Hold at FF is +17.2 ps inside the block (run r31). Flat timing at the top level can read a few picoseconds less than
  the block alone, which this margin now covers.
- Most delay cells hang on a flop's ``QN`` net, which also drives the flop's functional loads, so it switches with
  that flop in functional operation. The 729 cells, the 250 swaps and the rerouted nets together raised the workload
  power from 18.77 to 18.80 mW.
- The ECO and the spare stage give no delay cell to an endpoint whose setup slack at SS is under 200 ps. Two inputs of
  the sounding ingest (``buffer_prb[8]`` and ``[9]``) stay under the hold aim of +19 ps in the stage's session (+16.9
  and +18.4 ps at FF), above the +15 ps target. The ECO's own timing of the finished layout reads +18.4 ps for the
  first (+18.0 ps on release 1.2), and sign-off +27.4 ps.
- The static drop inside the block at the specification's condition is 1.00% of the 3% on each rail (run r31), so the
  top level's grid must hold its own drop to the block's M9 pins within 2.00%.

Every part
----------

Missed goals
~~~~~~~~~~~~

No goal that every part shares is missed.

Unchecked or estimated
~~~~~~~~~~~~~~~~~~~~~~

- CI's grid stage checks the supply pins of every instance and the grid's connection to the placed instances only,
  because at that stage most cells are unplaced, so their rails are judged by sign-off's grid check on the finished
  layout. The grid fault cuts one macro, whose vias are removed only where they lie wholly inside the macro's outline.
- Sign-off counts only the main bench for mutants at a release. Every part's release run leaves control mutants 91 and
  104 (lane stuck-ats) uncaught by the main bench, within the 70% bar (18 of 20, run r56).
- The SRAMs have typical views only. Their timing is derated by 10% at SS and FF, their power comes from the typical
  Liberty, and the GDS and LVS carry them as black boxes of their LEF.
- Sign-off's comparison of the final netlist with the RTL (its ``rtl`` check) proves all but 1,084 of its 31,041
  compare points on the part at 1.0625 GHz and leaves those, the lanes' ``product`` registers, on 20,000 random
  cycles. The same check runs on every part. The project's own proof (``make equivalence``, on every landing) proves
  each part's placed netlist equal to the RTL at every compare point, lane products included, with ``scan_en`` held at
  0 and from a reset of both domains. It does not cover the clock trees, hold buffers and routing that follow, where
  sign-off's ``equiv`` check proves the final netlist equal to the synthesized one.
- ``lane_clock_tb`` and ``sram_clock_tb`` catch clock-gate mutants that the main bench cannot see (a gate held open
  costs only power), but sign-off counts them in every run except a release, so a release run lists such mutants as
  survivors. ``lane_clock_tb`` cannot see which interlace a UE-symbol is on, nor the start pulse. ``sram_clock_tb``
  judges the scan rule on one edge a run, does not check scan capture, and shows that each SRAM edge comes with its
  enable, not that the access is the right one.
- The detector mutant ``capture[2]`` stuck at 1 (mutant 22) changes no output (specification, Verification).
  Sign-off's verdict on it varies from run to run: proved equivalent (r56's parts at 1.0625 GHz, 1.2 GHz and compact),
  set aside by rule without proof (r53, and r55's parts at 1.0625 GHz and with 128-word memories) or a survivor (r31,
  r46, and r56's part with 128-word memories), so a part's mutant count can differ by one between its runs (run r56's
  record, Figures).
- A torn status word needs wire delays to appear at the ports. ``capture_reset_tb`` runs with zero delays, so it shows
  that fault only through ``capture_hold_check``, which the project's own check binds into the RTL, and no timed gate
  simulation was made. The bench looks for a late capture load up to about the 540th ring edge after the capture edge,
  and a load in the first few edges after E9 moves only the list bits shifted in by then, which its two ``sr`` checks
  still see.
- In Verilator with a random start (``+verilator+rand+reset+2``) the RTL's assertion ``a_lane_in_latency`` in
  ``rtl/lane.sv`` fails at time 0 whatever the bench, which was seen while the capture bench was written. Sign-off's
  RTL runs and its gate-level runs from random starts pass.
- Mirrored placement of the block has not been checked.
- Sign-off's DRC deck runs on the windows it draws, 52 of the die's 260 a run. Its draws are clean on release 1.1
  (three, run r19), on release 1.2 (runs r21, r22 and r23), on release 1.3 (runs r25 and r26) and on release 1.4 (runs
  r30 and r31), and the router reports no violation over the whole die. DRC has been run on draws of 52 windows each,
  not on the whole die at once.

Known limitations
~~~~~~~~~~~~~~~~~

- The layer adjustment of 0.25 counts 5 or 6 tracks where detailed routing can use 7 to 9 over a macro (runs r49,
  r50). It is one setting for every part and was not changed.
- Release 1.8's three opened gates in each part keep their inputs on their nets, so they still switch with the reset
  and ``cap_req``. The power figures did not move in their reported digits (run r55).
- ``capture_hold_check`` names ``u_ue_list.cap_ack``, ``u_ue_list.status_hold``, ``u_ring.cap_req``,
  ``u_ring.cap_ack_sync`` and ``u_ring.rst``, so a renamed signal stops its elaboration and fails the check.
- From release 1.6 every GDS is streamed without dates. Its records otherwise equal a dated stream of the same layout,
  which ``make gds-compare GDS_OTHER=FILE`` shows record by record.
- ``signoff/pucch_rx_design.toml`` is a shared part, not a configuration. ``signoff validate`` fails on it alone (no
  kind), and passes on each of the twelve configurations that include it.
- A checkout of release 1.6 or earlier lacks the locked limits of the part with 128-word memories, so its lock item
  fails against the lock as it now stands.
- Every part's functional hand-off constraints set ``CORE_PERIOD_PS`` (the views of run r56). The constraints of the
  repository read it from the environment too, so a session that exports it times the part at 1.0625 GHz at that
  period.
- The spare check measures the spread from each logic cell's centre to a group's centre, and the spare flops toggle
  with their leaves (part of the 0.09 mW that release 1.3 adds). A later fix may find no spare of a type free near its
  cone, since each group holds one of each logic cell, two inverters and two flops.
- Release 1.4's bench reads its cases from ``build/pucch_rx/eco_copy``, a path from the project's root, so the copy
  stands in the default build folder whatever ``BUILD`` is.
- The sounding ingest, the UE list and the sequencer hold their values for most of the workload on the free clock,
  about 1.5 mW with their share of the tree. They are not gated in this release (run r15's record says why).
- OpenSTA passes no rising edge through a clock gate whose test pin is held at 1, so the hand-off sessions of shift
  mode hold the chained scan flops' ``SE`` pins in place of ``scan_en``, leaving the spare flops' tied enables
  (integration notes, Constraints).
- One extraction serves every corner, so the hand-off has one SPEF.
- ``rtl/ingest.sv`` and ``rtl/snd_ingest.sv`` repeat the same two-word input buffer. It was left as it is when the RTL
  was frozen.

Make targets
============

``GRADE`` selects the part, empty for the part at 1.0625 GHz or one of ``1200``, ``compact`` and ``ram128``, and
``BUILD`` below stands for that part's build folder (``build/pucch_rx``, ``build/pucch_rx_1200``,
``build/pucch_rx_compact`` or ``build/pucch_rx_ram128``). A stage target builds the stages before it first. A check
that names planted faults must fail on each of them, and its fault target fails when it does not.

Stages and views
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - target
     - what it builds
     - folder it writes
   * - ``synth``
     - the part's synthesis, from the frozen RTL for the part at 1.0625 GHz and from the base copy (release 1.4's
       RTL) for the others
     - ``BUILD/synth``
   * - ``floorplan``, ``scan_swap``, ``slice_place``, ``pdn``, ``global_place``, ``scan_stitch``, ``detail_place``
       (``place``), ``cts``, ``route``, ``finish``
     - the layout stages of release 1.1, each from the database of the one before. ``route`` also writes the global
       router's final report (``overflow.rpt``).
     - ``BUILD/STAGE``
   * - ``eco_setup``, ``eco_hold``, ``eco_finish`` (``eco``)
     - release 1.2's timing-margin ECO on the routed layout
     - ``BUILD/STAGE``
   * - ``eco_spare``, ``eco_spare_finish`` (``spare``)
     - release 1.3's spare groups on release 1.2's layout before fill, and its finish, the base of release 1.8's
       change in the parts at 1.2 GHz, compact and with 128-word memories
     - ``BUILD/STAGE``
   * - ``eco_n_floor``, ``eco_n_floor_finish``
     - release 1.4's metal-only change (``eco/patches/n_floor.eco``) and its finish, the base of release 1.8's change
       in the part at 1.0625 GHz
     - ``BUILD/STAGE``
   * - ``eco_capture``, ``eco_capture_finish``
     - release 1.8's metal-only change (``eco/patches/capture.eco``, or ``capture_GRADE.eco``) and its finish, the
       final stage of every part
     - ``BUILD/STAGE``
   * - ``eco_rehearsal``, ``eco_rehearsal_finish``, ``rehearsal``
     - ``eco/patches/rehearsal.eco`` as a metal-only change on a copy of the finished layout, its GDS, and sign-off's
       frozen, equivalence and timing checks on it
     - ``BUILD/eco_rehearsal``, ``BUILD/eco_rehearsal_finish``, ``BUILD/signoff_rehearsal``
   * - ``gds``
     - the stream of the final stage (``FINAL_STAGE``) with the cells' layouts, without dates
     - ``BUILD/FINAL_STAGE``
   * - ``views``, ``views-all``
     - the hand-off views of the final layout (abstract, Liberty at SS, TT and FF, netlist, SPEF, GDS, spare list
       and each mode's constraints), each read back before it is handed over (integration notes, Deliverables).
       ``views-all`` does it for every part.
     - ``BUILD/views``, ``BUILD/views_work``
   * - ``eco-copy``
     - release 1.8's sources, the frozen RTL, model, cases and bench with the patches of ``eco/``, and the copy's
       cases from its model
     - ``build/pucch_rx/eco_copy``
   * - ``base-copy``
     - release 1.4's RTL, the frozen RTL with ``eco/rtl.patch``, which the parts at 1.2 GHz, compact and with
       128-word memories synthesize
     - ``build/pucch_rx/base_copy``
   * - ``eco-synth``
     - the copy synthesized by the same script with the same settings
     - ``BUILD/eco_synth``
   * - ``base-layout``
     - release 1.4's finished layout, which the other parts' frozen checks compare with
     - ``build/pucch_rx``
   * - ``footprint``
     - release 1.4's finished layout without its eight macros, the start of the frozen check of the part with
       128-word memories, and the script's failure on a layout that has none
     - ``BUILD/footprint``

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 40 24 14

   * - target
     - what it checks
     - planted faults
     - folder it writes
   * - ``test``
     - the checks of every landing (``scripts/ci.sh``), a line as each check starts and one with its result, then
       the totals. Besides each part's flow and early sign-off, it runs the model's tests on the frozen model and
       on the copy, the bench of the part at 1.2 GHz at 833 ps and that of the part with 128-word memories
       (``--only design,bench``), and that part's wrapper bench with its faults and the SRAM clock bench's faults. The layout runs on 8 threads beside the sign-off command on 4.
     - those of the targets it runs
     - ``BUILD`` of every part
   * - ``ci``
     - ``check-floorplan``, ``check-floorplan-fault``, ``slice-moved`` and ``equivalence`` on detailed placement
     - those of the targets it runs
     - ``BUILD``
   * - ``check-floorplan``, ``check-floorplan-fault``
     - the placed design and the flow's settings against the floorplan and scan targets (``CHECK_STAGE``, detailed
       placement by default)
     - a mirrored bank, the die of the outline first frozen, a pin moved from release 1.0's place (two pins swapped
       along their edge on the compact part), a chain that bypasses a flop
     - none
   * - ``slice-moved``, ``slice-moved-fault``
     - the 600 slice registers against slice placement
     - a crossbar output register moved to the bottom row
     - ``BUILD/CHECK_STAGE``
   * - ``check-vt-share``
     - the SLVT share of the cells
     - none
     - none
   * - ``clock-report``, ``clock-report-fault``
     - insertion delay, skew and SRAM clock leads of a stage with trees (``CLOCK_STAGE``)
     - a stage without trees, an SRAM clock pin that bypasses its gate, a hold buffer at an SRAM input
     - ``BUILD/CLOCK_STAGE``
   * - ``equivalence``, ``netlist``
     - the proof of a stage's netlist (``EQ_STAGE``, detailed placement by default) against the RTL
     - none
     - the proof's folder in ``BUILD`` (``tools/README.rst``)
   * - ``check-views-fault``
     - the read-back of the views and of the hand-off constraints, and the spare list against the final layout
     - the abstract with M7 blocked over the bands, an abstract and a model without one pin, a fast model with the
       slow times, a slow minimum period alone, a spare list with a line removed, a spare moved or its state
       changed, and hand-off constraints with a misspelt port, a sourced file or a fixed core period
     - ``BUILD/views_work``
   * - ``check-grid-fault``
     - the grid stage run again with a supply fault on one macro, which must stop it naming the macro
     - that macro's M4-M5 vias cut, its ``VDD`` pin off the net
     - ``BUILD/grid_fault``
   * - ``check-scan``, ``check-scan-fault``
     - every chain of the stitched netlist shifting its pattern through, in the simulator
     - a chain that bypasses a flop
     - ``BUILD/checks/scan``
   * - ``check-reset-x``
     - no control output unknown after each reset, four-state, on the RTL and the synthesized netlist
     - none
     - ``BUILD/checks/reset_x``
   * - ``check-bench-sim``
     - every run of the top-level testbench in the simulator
     - none
     - ``BUILD/checks/bench``
   * - ``check-sram-clock``, ``check-sram-clock-rtl``, ``check-sram-clock-fault``
     - each SRAM clock edge with its enable, on the RTL and the final netlist
     - a gate held open, an early gate, the estimate bank's gate bypassed, and on the part with 128-word memories
       one half's gate held open in every memory, an early gate and one half of B4 held open (``tests/faults/``)
     - ``BUILD/checks/sram_clock``
   * - ``check-capture``, ``check-capture-fault``
     - the capture bench with the status hold checker bound in, on the copy's RTL at the part's period
     - release 1.4's RTL, which it must fail, in each run by the failure it names
     - ``BUILD/checks/capture``
   * - ``check-wrapper``, ``check-wrapper-fault``
     - the memory wrapper of the part with 128-word memories beside today's, on four seeds, in scan too
     - the read select a cycle late, a half's gate that ignores ``test_en``
     - ``BUILD/checks/wrapper``
   * - ``check-spares``, ``check-spares-fault``
     - release 1.3's spare groups against the stage's plan and release 1.2's layout
     - a group removed
     - ``BUILD/checks/spares``
   * - ``check-cases``, ``check-cases-fault``
     - the copy's cases against the locked ones
     - a copied word with another bit changed, a run whose bit 7 is always 0
     - ``BUILD/checks/cases``
   * - ``eco-match``
     - the part's finished netlist before release 1.8's change, with its netlist patch, against the copy's
       synthesis
     - the same netlist without the patch
     - ``BUILD/eco_synth``
   * - ``metal-diff-fault``
     - the metal stage's comparison with its base
     - a held net's segment moved
     - ``BUILD/checks/metal``
   * - ``gds-compare``, ``gds-compare-fault``
     - the final stream against another (``GDS_OTHER``), record by record, with date fields told from content
     - a coordinate moved
     - ``BUILD/checks``
   * - ``late-cones``, ``late-cones-fault``
     - setup endpoints at SS under a margin in a sign-off run's timing, and the cells of their cones
     - an endpoint missing from the netlist
     - ``BUILD/checks``

Sign-off, analysis and generated files
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - target
     - what it runs or writes
     - folder or file it writes
   * - ``signoff``, ``part-signoff``
     - each part's layout to the GDS, ECOs included, the project's checks on its finished layout and the whole
       sign-off run. The checks are the floorplan and scan targets, slice registers, SLVT share, clock report,
       four-state reset check, scan shift, SRAM clocks on the final netlist, the capture bench with its fault, the
       spare check, the spare, scan and stream checks failing on their faults, the netlist patch's match, the case
       comparison with its faults and the metal comparison's fault, and on the part with 128-word memories the
       wrapper bench with its faults. The parts at 1.2 GHz, compact and with 128-word memories add sign-off's frozen
       check of release 1.8's change against their layouts before it (``signoff/*_metal.toml``). ``signoff`` runs
       every part, release 1.4's layout first, and ``part-signoff`` the one that ``GRADE`` names.
     - ``BUILD/signoff``, ``BUILD/signoff_metal``
   * - ``ir-condition``, ``part-ir``
     - sign-off's power and IR checks with every SRAM charged 1.2 mW more, from ``signoff/*_ir.toml``
     - ``BUILD/signoff_ir``
   * - ``release``, ``part-release``
     - sign-off under the release bars, the IR run at the condition, the views and the power split
     - ``BUILD/signoff``, ``BUILD/signoff_ir``, ``BUILD/views``
   * - ``power-groups``
     - the power check's figures by group, by SRAM with its access duty and by unit, from a sign-off run
     - none (printed)
   * - ``eco-timing``, ``eco-compare``
     - a stage's own timing (``TIMING_STAGE``, the final stage by default) in each mode at SS and FF, as the ECO times
       it, and that timing beside a sign-off run's (``SIGNOFF_TIMING``, such as ``build/pucch_rx/signoff/timing``),
       endpoint by endpoint
     - ``BUILD/TIMING_STAGE/timing``
   * - ``path-classes``
     - a stage's worst paths by class (into and out of each SRAM, and by unit)
     - ``BUILD/PATH_STAGE``
   * - ``gcell-cuts``
     - the global router's usage gcell by gcell at the track budget's cuts
     - ``BUILD/route/gcell_cuts.txt``
   * - ``route-trace``
     - the route stage's global route replayed from the tree stage, each edge over capacity measured by layer with
       what takes the layer and the nets that cross it, and the repair and incremental route again
     - ``BUILD/route_trace``
   * - ``spare-hold-list``
     - the spare clocks' floor list, from a sign-off run's timing on the part at 1.0625 GHz and from the part's own
       layout before fill on the others
     - ``eco/spare_hold*.tsv``
   * - ``frozen-pins``
     - release 1.0's pins as pin commands, from a DEF of release 1.0's layout (``PINS_DEF``)
     - ``flow/pins_1.0.tcl``
   * - ``pin-table``
     - the pin table of the integration notes, from the abstract of the views (``RUN`` names the run)
     - ``doc/pins*.rst``
   * - ``picture``
     - a picture of a stage's layout (``PICTURE_STAGE``, ``PICTURE_FILE``, ``PICTURE_RESOLUTION``)
     - ``PICTURE_FILE``
   * - ``congestion``
     - the congestion map of the tree stage by OpenROAD's own global router
     - ``BUILD/cts/congestion.png``
   * - ``spare-picture``
     - the spare groups over release 1.3's finished layout
     - ``BUILD/eco_spare_finish/spares.png``
   * - ``change-picture``
     - a metal change's rerouted nets, used spares and tied or opened gates over the cells around them
       (``flow/change_picture.tcl`` with ``scripts/change_shapes.py``), release 1.8's, or release 1.4's with
       ``CHANGE_STAGE=eco_n_floor``
     - ``BUILD/CHANGE_STAGE_finish/change.png``

Generated and per-part files
============================

========================  ==============================================================================
file                      contents
========================  ==============================================================================
tests/cases/              the testbench's cases, generated by ``model/gen_cases.py``
tests/faults/             faults planted in copies of the RTL by ``make check-sram-clock-fault``,
                          ``make check-wrapper-fault`` and sign-off's faults check, one in release 1.4's
                          RTL patch and one in release 1.8's
flow/pins_1.0.tcl         release 1.0's pins, which the floorplan keeps, generated by
                          ``make frozen-pins`` (``scripts/frozen_pins.py``)
eco/                      the timing-margin ECO's stages on release 1.1's routed layout and its own timing,
                          the spare stages of release 1.3, the metal-only stage and its netlist patches
                          (``eco/patches``), and the patches of releases 1.4 and 1.8 of the RTL, model,
                          cases and testbench (specification, Timing closure, Metal-only changes and
                          Verification)
eco/spare_hold.tsv        registers under the spare clocks' hold floor in release 1.2's sign-off, generated
                          by ``make spare-hold-list`` (``scripts/spare_hold_list.py``) from run r23
eco/spare_hold_1200.tsv   the same for the part at 1.2 GHz, from its own layout before fill, generated by
                          ``make GRADE=1200 spare-hold-list RUN=r33``
flow/settings_1200.tcl    the part at 1.2 GHz's flow settings, read after ``flow/settings.tcl``
eco/settings_1200.tcl     the part at 1.2 GHz's ECO aims, read after ``eco/settings.tcl``
flow/settings_compact.*   the compact part's complete floorplan, pin, grid and placement settings
                          (``.tcl``), read after ``flow/settings.tcl`` and alone by the floorplan check
eco/settings_compact.tcl  the compact part's ECO aims
eco/spare_hold_compact.   the compact part's spare clocks' floor list, from its own layout before fill,
tsv                       generated by ``make GRADE=compact spare-hold-list RUN=r53``
flow/settings_ram128.tcl  the complete settings of the part with 128-word memories, read after
                          ``flow/settings.tcl`` and alone by the floorplan check
eco/settings_ram128.tcl   that part's ECO aims
eco/spare_hold_ram128.    that part's spare clocks' floor list, from its own layout before fill, generated
tsv                       by ``make GRADE=ram128 spare-hold-list RUN=r45``
rtl/ram128/               that part's memory wrapper, which its file list takes in place of
                          ``rtl/sram_256x64.sv``
tb/fakeram7_128x64.sv     the project's model of ``fakeram7_128x64``, whose kit Verilog is a port stub
doc/pins.rst              every pin of the abstract with its edge, layer and position, generated by
                          ``make pin-table RUN=NAME`` from the views (built first if missing)
doc/pins_compact.rst      the compact part's pins, generated by ``make GRADE=compact pin-table RUN=NAME``
doc/pins_ram128.rst       the pins of the part with 128-word memories (release 1.4's positions), generated by
                          ``make GRADE=ram128 pin-table RUN=NAME``
doc/spares.tsv            the spare list of the views, generated by ``make views RUN=NAME``
                          (``scripts/spare_list.py``) from release 1.4's final layout
doc/pictures/             the layout pictures, each shown with the command that draws it and its run by the
                          document it belongs to: ``routed.png`` by the README, the others by the
                          specification
runs/r37/                 the track budget's output, generated by ``scripts/track_budget.py`` (run r37)
runs/r42/, r43/, r44/,    the outputs of the track budget (``scripts/stack_budget.py``), the grid trace
r45/                      (``runs/r43/grid_geometry.py``, ``stage_compare.py``) and the gcell cuts
                          (``make gcell-cuts``) of those runs
runs/r49/ to r53/         the route traces (``make route-trace``) and gcell cuts of runs r49, r50 and r52,
                          the SRAM clock taps' rails of run r53 (``runs/r53/tap_rails.sh``)
========================  ==============================================================================

Sign-off's lock check compares the limits, the six testbench files of release 1.0 in ``tb/`` and the cases in
``tests/cases`` with their locked copies, so new checks stand in files of their own.
