=====================================================
r29: trials for release 1.4's change of report bit 7
=====================================================

These runs decided how release 1.4 is built. They ran in the working build on release 1.3's finished layout
(``eco_spare_finish``, equal to r26's) with the sources of this commit's parents, and none is a release.

Resynthesis and the proof
=========================

The copy's RTL (``eco/rtl.patch`` on the frozen RTL) was synthesized by ``tools/synth.tcl`` with the frozen settings,
as ``make eco-synth`` does. Its netlist differs from the frozen synthesis all over (50,458 cells against 50,446, the
unit counts moving by up to 84 cells), because the timing-driven choices of the whole run shift. Sign-off's
equivalence check then compared release 1.3's final netlist with it, before any patch, as a scratch configuration
with only ``files.synth`` changed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 66 s
           fail registers: 1 of 10132 registers' next states differ from the synthesised netlist: u_detector.det_push_data[7]

``points.txt`` held that one register and no undecided point, so the lanes' products were proved between the two
syntheses and the resynthesized netlist needed no bringing closer to the frozen one (plan, section on release 1.4).

The cone
========

``scripts/netlist_cone.py`` printed the cone of ``u_detector.det_push_data[7]`` in both netlists. In release 1.3 the
``D`` input comes from one ``AO32x1`` (``u_detector._13356_``): the hold term and word 1's ``z_re[7]`` when pushing.
The resynthesized netlist has an ``AO332x1`` with a third term, the ROOM state decode and the floor compare.
``scripts/netlist_match.py`` evaluates both netlists on the same 1,024 random register values, with ``Nocc``'s upper
24 bits held at 0 in half of them, and found the two signals in release 1.3's netlist:

.. code-block:: text

   u_detector._08270_: 1 in 236 of 1024 samples
     equal u_detector._08075_ (driven by u_detector._14348_, 4 readers)
     inverse u_detector._08076_ (driven by u_detector._14349_, 8 readers)
   u_detector._04852_: 1 in 54 of 1024 samples
     equal u_detector._05052_ (driven by u_detector._11403_, 35 readers)

The patch (``eco/patches/n_floor.eco``) disconnects the ``AO32`` and builds the new ``D`` from three spares. The
first draft ended on a second ``NAND2``, which the stage took from group 18, 28 to 35 um from the other two in group
24, because group 24 holds one ``NAND2``. The final line uses group 24's ``OAI22`` with its pairs joined, so that all
three spares stand in one group. With the patch applied, the random evaluation matches the resynthesized netlist at
all 10,168 register inputs, and without it fails on ``det_push_data[7]/D`` (``make eco-match``).

A trial layout
==============

The patch was applied by release 1.3's ``eco/metal.tcl`` (incremental global and detailed routing of the touched
nets) in a scratch stage, before the stage that holds the other nets' wiring existed. It routed 10 nets with no
violation and every instance in its place. Sign-off's equivalence check proved that layout's netlist equal to the
copy's synthesis (6 of 6 items, 28 s). The stage's own timing read setup +41.17 ps at SS and hold +18.40 ps at FF in
both modes, the same as on release 1.3, and ``det_push_data[7]/D`` went from +296.5 ps (sign-off, r28) to +169.9 ps
of setup at SS (stage timing) and held +63.1 ps at FF.

The power window
================

The copy's cases append a floor case to each run that had none, the workload run among them, after its last
capture. Sign-off's power check on the trial layout, with the copy's bench, read:

=================================================  =========
window of the workload run                         power
=================================================  =========
release 1.3's layout and cases, whole run          18.888 mW
copy, 0 to 19,143.2 ns (end of the locked part)    19.125 mW
copy, 0 to 19,520.1 ns (end of the locked run)     18.890 mW
copy, whole run (24,854.6 ns)                      17.039 mW
=================================================  =========

The locked run idles for its last 377 ns, and the appended muted symbols toggle little, so both ends move the
average. Release 1.4's configuration ends the window at 19,520.1 ns, the length of the workload run of releases 1.0
to 1.3, so that its figure stays comparable. In the window's last 377 ns the copy shifts the appended list into the
ring where the locked run waits, which the 0.002 mW between the first and third rows bounds.

Holding M6 to M9
================

Sign-off's frozen check with ``layers`` set to M6 to M9 and V5 to V9 was run on the rehearsal's layout of r27, made
by the earlier stage that routed the touched nets whole on the full database: it failed, with 2 changes on M6, 1 on
M7, 2 on V5 and 1 on V6, because ``net1312`` had wiring on M6 and M7 in release 1.3 and the router took it away. A
trial with ``layers = ["M5"]`` on the new stage's rehearsal, which does change M5, failed with "layer/M5: 3
changes", so the entry names the layers that must stay unchanged. The new stage (``eco/metal.tcl``: the patch in a
session of its own, every other net special in a scratch layout, the changed nets split where held wiring joins
them and routed on M2 to M5, their wiring spliced back) then ran the rehearsal in 26 s, and
``signoff/pucch_rx_rehearsal.toml --only frozen,equiv,timing`` passed its 10 checks: frozen 13 of 13 with 0 cells
changed, 5 nets rerouted and every held layer with 0 changes, all 10,132 registers proved, setup +46.9 ps at SS and
hold +17.2 ps at FF. A scratch patch of 7 gates (23 nets, 4 of them with M6 and M7 wiring) passed the stage in 20 s
with the held layers unchanged. ``make metal-diff-fault`` shows the stage's own comparison failing on a held net's
segment moved, and scratch copies of the stage stopped on a planted short, a deleted wire, a removed via, a moved
fill cell and a changed net missing from the touched list.
