=================================
r06: sign-off of the routed block
=================================

The whole sign-off run (``signoff run signoff/pucch_rx.toml``, both modes, SS, TT and FF, 8 cores) was made twice on
the current RTL, once on each layout of r05. The configuration now takes its files from the build folder named by
``-D build=FOLDER``, with ``build/pucch_rx`` and the stage folder ``finish`` as its defaults.

First run
=========

The first run, on build ``flow2``, took 12.5 minutes and failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 156 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between: ring_capture, ring_shift,
           ring_si, ring_update, rst_core_n and 7 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pucch_rx: run once with --record, and commit it

The port buffers belong to the flow, and detailed placement now adds them (r05). The record check asks for the
figures of a first recorded run, so the second run was made with ``--record``. Every other check passed, among them
slack at every corner, the clock checks, DRC, LVS, routing, IR drop, power, equivalence and the RTL comparison. The
floorplan check of r05 found the signal wires in the reserved bands on this layout, which sign-off's own routing
check does not look for, since M7 is the block's top signal layer.

Second run
==========

The second run, on build ``flow2/r2``, came from ``make signoff``, which first ran the project's checks on the
finished layout (the floorplan check with the chains, the slice registers, the SLVT share, the clock report, the
four-state reset check and the scan shift). Every one of them passed, and so did every sign-off check.

.. code-block:: text

   SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ===================  ===================
figure                            ``flow2``            ``flow2/r2``
================================  ===================  ===================
setup slack, func SS              +12.8 ps             +49.5 ps
hold slack, func FF               +9.7 ps              +10.1 ps
worst hold at an SRAM input, FF   +18.6 ps (B5)        +22.5 ps (B5)
clock latency and skew, SS        237 ps, 13 ps        239 ps, 14 ps
port register skew, SS            3.3 ps of 47 ps      4.6 ps of 47 ps
clock pin slew, TT                28.5 ps of 60 ps     27.9 ps of 60 ps
placed cells, cell area           54,710, 8,435 um2    54,875, 8,473 um2
wire length                       336,531 um           331,000 um
power, TT, workload               35.9 mW              36.0 mW
IR drop, worse rail               1.17% of 3% (VSS)    1.16% of 3% (VDD)
DRC markers, router violations    0, 0                 0, 0
================================  ===================  ===================

In both runs the worst hold slack at FF is on a scan path (in the second from ``g_lane[3].u_lane.u_phasor.ws[6]``
to the SI pin of ``g_lane[3].u_lane.product[65]``), at the 10 ps margin of the repair, and the worst setup at SS in
the estimator's multiplier (``u_estimator.s2_h`` to ``u_estimator.s3_product``). The SRAM inputs keep at least
22.5 ps of hold at FF with no hold buffer in front of them, which confirms the lead of r04 on extracted wires. The
figures of the second run are recorded in ``runs/signoff.csv``.

Not checked here: no ECO was needed, since nothing failed on the routed layout. Power is the workload at TT, as the
specification asks, and the GDS holds the SRAMs as black boxes, since the kit ships no layout for them.
