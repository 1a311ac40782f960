==================
r48: release 1.7
==================

``make release`` on a clean clone of commit ``57e465d``, with the lock beside it and an empty build folder, signed
off all four parts under the release bars, each in its own build folder, with its IR run at the condition, its views
read back and its power split. It took 119.4 minutes on 8 threads (CI ran beside it for 18 of them). The
verdict lines::

    SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_ram128: 31 passed; not applicable: antenna, rebuilt, levels

Each part's IR run at the condition passed its power and ir items, and each part's views passed their read-back
(abstract, timing models and the hand-off constraints of both modes at SS and FF) and its spare list check. The new
part's frozen check, started from release 1.4's layout without its macros (``make footprint``), found 0 changes to
the pins, pin order and outline. Its hand-off read-back gave setup +43.4 ps at SS and hold +18.9 ps at FF.

Figures
=======

=====================================  ==============  ==============  ==============  ==============
figure                                 pucch_rx        pucch_rx_1200   compact         ram128
=====================================  ==============  ==============  ==============  ==============
setup at SS, func mode                 +46.9 ps        +26.9 ps        +58.0 ps        +42.6 ps
hold at SS, both modes                 +40.4 ps        +41.7 ps        +42.7 ps        +40.8 ps
hold at FF, both modes                 +17.2 ps        +17.3 ps        +17.1 ps        +17.5 ps
setup at SS, shift mode                +5.52 ns        +5.37 ns        +5.40 ns        +5.27 ns
workload power at TT                   18.890 mW       20.733 mW       18.440 mW       20.201 mW
IR drop, workload (VDD / VSS)          0.81 / 0.76%    0.95 / 0.97%    0.99 / 1.07%    0.87 / 0.76%
IR drop at the condition (VDD / VSS)   1.00 / 0.93%    1.03 / 1.05%    1.23 / 1.32%    1.30 / 1.28%
placed cells                           56,470          57,128          56,135          57,460
mutants, control mutants (main bench)  29/30, 18/20    30/30, 18/20    30/30, 18/20    28/30, 18/20
=====================================  ==============  ==============  ==============  ==============

Against earlier runs
====================

The stage DEFs of the part at 1.0625 GHz equal run r40's, 15 of 15 (floorplan to ``eco_n_floor_finish``), and those
of the part at 1.2 GHz 13 of 13 (floorplan to ``eco_spare_finish``). Of the compact part's 13, the floorplan, scan
swap and slice stages equal r40's and every one equals the clean build of run r47, as the moved mesh changes the
layout from the grid on. The part with 128-word memories' 14 equal the working build that run r46 signed off. At a
release the mutants check counts the main bench alone, so the survivors it lists include the clock-gate mutants that
only the lane clock and SRAM clock benches see, and for the new part mutant 14, which only ``sram_pins_tb`` sees.
