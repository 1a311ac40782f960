======================
r54: release 1.7.1
======================

``make release`` on a clean clone of commit ``5b925dc``, with the lock beside it and an empty build folder, signed
off all four parts under the release bars, each in its own build folder, with its IR run at the condition, its views
read back and its power split, in 112.0 minutes on 8 threads::

    SIGNOFF PASS pucch_rx: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pucch_rx_ram128: 31 passed; not applicable: antenna, rebuilt, levels
    release rc 0

Stage DEFs
==========

===================  ==================================================  ==========
part                 compared with                                       equal
===================  ==================================================  ==========
at 1.0625 GHz        release 1.7's release run r48                       15 of 15
at 1.2 GHz           r48                                                 13 of 13
128-word memories    r48                                                 14 of 14
compact              its sign-off r53, made in a working tree             13 of 13
===================  ==================================================  ==========

The grid stage's supply check and the empty placement caps leave the three unchanged parts' layouts byte-equal, and
the clean build repeats the compact part's new layout exactly.

Figures
=======

=================================  ===============  ===============  ===============  ===============
figure                             1.0625 GHz       1.2 GHz          compact          128-word
=================================  ===============  ===============  ===============  ===============
setup at SS, func                  +46.9 ps         +26.9 ps         +65.6 ps         +42.6 ps
hold at FF                         +17.2 ps         +17.3 ps         +17.8 ps         +17.5 ps
power at TT, workload window       18.890 mW        20.733 mW        18.571 mW        20.201 mW
IR at the condition, worst rail    1.00% ``VDD``    1.05% ``VSS``    1.36% ``VSS``    1.30% ``VDD``
mutants, control, main bench       30/30, 18/20     30/30, 18/20     30/30, 18/20     29/30, 18/20
planted faults                     2 of 2           2 of 2           2 of 2           6 of 6
=================================  ===============  ===============  ===============  ===============

Every figure equals the part's record (r31, r34, r53, r46). Under the release bars the mutants check counts the main
bench alone. The 128-word part's survivor is mutant 14 (bank 1's outer half with ``wd_in`` bit 34 stuck at 0), which
``sram_pins_tb`` catches; its mutant 22 of r48 was set aside by rule and redrawn in this run. The control survivors
of every part are the same two lane stuck-ats (mutants 91 and 104), which the main bench's runs do not show.

The views of every part were written and read back: the abstract with its pins and M7 obstructions clear of the
bands, the timing models at SS, TT and FF, the spare list, and the hand-off constraints, which for the compact part
read +58.5 ps of setup and +18.9 ps of hold at FF in the functional mode.

CI
==

CI on a separate clean clone of ``5b925dc``, with an empty home folder through ``.ci/run``, passed 21 of 21 checks in
14.8 minutes beside this run. Each part's flow caught both planted supply faults, naming the macro::

    caught the macro_cut fault: supply grid: u_bank[0].u_sram.u_ram1 is cut off from VDD, u_bank[0].u_sram.u_ram1 is cut off from VSS, ...
    caught the pin_off fault: supply pins: pin VDD of u_bank[0].u_sram.u_ram1 is not on VDD but on no net

and the wrapper bench passed its four seeds in scan and caught both of its faults on every seed.

Not checked
===========

``signoff lock`` passed on the working tree after the run. The pictures were not drawn again in this run; the
compact part's finished layout picture is r53's, whose DEF this run repeated.
