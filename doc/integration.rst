=================
Integration notes
=================

pucch_rx is delivered as a hard block for the chip's top level, which instantiates it four times, once for each
20 MHz subband. Each instance is the same layout. This document gives what the top level needs to place, connect,
power and time it. The behaviour at the ports is given in the interface description, and the processing in the
specification.

Deliverables
============

``make views`` writes every view into ``build/pucch_rx/views`` from the signed-off layout, and ``make signoff``
rebuilds that layout from the repository and signs it off.

================================  ============================================================================
view                              contents
================================  ============================================================================
``pucch_rx.gds``                  the layout, with the SRAMs as black boxes of their LEF
``pucch_rx.lef``                  the block's abstract: outline, pins, M9 supply pins, obstructions
``pucch_rx_SS.lib`` and TT, FF    timing models, each written in a session with that corner alone
``pucch_rx.v``                    the final netlist, scan chains stitched
``pucch_rx.spef``                 parasitics of the final layout
``func.sdc``, ``shift.sdc``       the constraints the block was signed off with (``pucch_rx.sdc`` is shared by
                                  both and sources sign-off's sdc.tcl for the port budgets)
``flow/slice_place.tcl``          the slice-placement script of the crossbar output and lane input registers
================================  ============================================================================

Outline, pins and layers
========================

The die is 193.158 x 122.580 um, with the core inset by 2.16 um on every side. Signal pins lie on M4 on the west and
east edges and on M5 on the south edge.

==========  ======================================================================================
edge        ports
==========  ======================================================================================
west        ``smp_*`` and ``srs_*``, the FFT and the SRS receiver sitting beside the block
east        ``rpt_*``, towards the UCI decoder
south       ``clk_core`` (at x = 92.892 um, near the middle), ``clk_ring``, both resets, ``ring_*`` and
            ``scan_*``
==========  ======================================================================================

The block routes signals on M2 to M7. Three vertical bands of M7 are left free for the top level, over the grid-bank
columns and widened into the gaps beside them, at die x 18.384 to 38.620, 53.123 to 76.876 and 91.380 to 111.616 um,
64.23 um in all, which is a third of the core width plus 16 tracks. Nothing of the block, power vias included, is
drawn on M7 in those bands over the die's full height. M8 and M9 carry the block's power straps.

Power
=====

``VDD`` and ``VSS`` are the block's M9 straps, nine of each, 1.6 um wide at a 21.6 um pitch, running the die's full
height. The top level connects its grid to them from above. In the workload at TT the block draws 36.0 mW, of which
the eight SRAMs take about 24 mW, since their clocks are not gated. The static drop inside the block, fed at its M9
pins, is 1.16% of the supply (run r06). The 3% limit is shared between the levels, so the top level's own drop to the
block's M9 pins must stay within 1.84%.

Clocks and resets
=================

================  =========  ==========================================================================
clock             period     insertion delay from the pin, mean (run r06)
================  =========  ==========================================================================
``clk_core``      941 ps     239 ps at SS, 177 ps at TT and 142 ps at FF, skew 14 ps at SS
``clk_ring``      10 ns      152 ps at SS, 111 ps at TT and 89 ps at FF, asynchronous to ``clk_core``
================  =========  ==========================================================================

The top level balances its own registers that talk to the block against these figures. Port budgets count from the
mean clock arrival at the block's port registers: ``smp_*`` and ``srs_*`` inputs 375 ps, ``smp_ready`` and
``srs_ready`` outputs 375 ps, ``rpt_*`` outputs and ``rpt_ready`` 470 ps, ``ring_*`` 4 ns against ``clk_ring``. Both
resets are asynchronous active-low inputs. Either can be asserted at any time and must stay low for at least four
cycles of its own clock with that clock running. Their order is free.

Test
====

The block has 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``: chains 0 to 14 on ``clk_core`` (640 or 638 flops
each) and chain 15 on ``clk_ring`` (522 flops). Every flop but those of the two reset synchronizers is on a chain.
Each stage inverts, since the scan flop has only an inverting output. ``scan_en`` = 1 shifts and opens every clock
gate. ``scan_mode`` = 1 bypasses both reset synchronizers so that the reset ports drive the resets. The top level
must hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.

Timing models
=============

The SRAMs have a typical timing view only, so the block's figures that rest on them are estimates, derated by 10% in
sign-off. The timing models are written from constraints without the ports' driving cells, so that the top level's
own drivers are not counted twice.
