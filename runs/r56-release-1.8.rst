================
r56: release 1.8
================

``make release`` on a clean clone of commit ``f419b89``, with the lock beside it and an empty build folder, signed
off all four parts under the release bars, each in its own build folder, with its IR run at the condition, its views
read back and its power split, in 123 minutes on 8 threads. CI ran on another clean clone beside it::

    SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_ram128: 31 passed; not applicable: antenna, rebuilt, levels
    release rc 0 minutes 123
    checks: 22 passed, 0 failed                      (.ci/run, empty HOME, 708 s)

The three parts built from synthesis passed the frozen check of release 1.8's change against their own layouts before
it (``SIGNOFF PARTIAL pucch_rx_1200_metal (not signed off): 1 passed``, and the same for the compact and 128-word
parts), beside their footprint check against release 1.4 in the whole run.

Stage DEFs
==========

Every stage DEF that the release run wrote for release 1.8 and the stage before it equals the working build's of run
r55: ``eco_spare_finish``, ``eco_capture`` and ``eco_capture_finish`` of all four parts, and ``eco_n_floor_finish`` of
the part at 1.0625 GHz.

Figures
=======

=================================  ===============  ===============  ===============  ===============
figure                             1.0625 GHz       1.2 GHz          compact          128-word
=================================  ===============  ===============  ===============  ===============
setup at SS, func                  +46.9 ps         +26.9 ps         +65.6 ps         +42.6 ps
hold at SS / FF                    +40.4 / +17.2    +41.7 / +17.3    +39.8 / +17.8    +40.8 / +17.5
setup at SS, shift                 +5.52 ns         +5.37 ns         +5.50 ns         +5.27 ns
power at TT, workload window       18.890 mW        20.733 mW        18.571 mW        20.201 mW
IR at the condition, worst rail    1.00% ``VDD``    1.05% ``VSS``    1.36% ``VSS``    1.30% ``VDD``
placed cells                       56,470           57,128           56,363           57,460
mutants, control, main bench       30/30, 18/20     30/30, 18/20     30/30, 18/20     28/30, 18/20
planted faults                     3 of 3           3 of 3           3 of 3           7 of 7
spares used (spare list)           6 of 768         3 of 784         3 of 752         3 of 768
=================================  ===============  ===============  ===============  ===============

The setup, hold, power and IR figures of every part equal release 1.7.1's (run r54) and the part's records. The
planted faults add the capture fault (``capture_ack_reset``) to each part, which ``make check-capture`` caught in every
part. Under the release bars the mutants check counts the main bench alone, so the lane stuck-ats 91 and 104 survive in
every part and mutant 14 in the 128-word part, as in r54. Mutant 22 (``capture[2]`` stuck at 1, no output changed) is
proved equivalent in the first three parts and survives in the 128-word part, where r54 had set it aside, so that
part counts 28 of 30.

Not checked
===========

The pictures were drawn on r55's build, whose stage DEFs equal this run's. The release bars count no extra bench, so
the capture bench's share of coverage and mutants was judged in r55 and CI, not here.
