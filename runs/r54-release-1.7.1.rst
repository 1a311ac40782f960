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

The setup, hold, power and IR figures of every part equal the part's record (r31 with the rows it wrote to
``runs/signoff.csv``, r34, r53 and r46), and so do the planted-fault counts of the parts at 1.0625 GHz, at 1.2 GHz
and compact. Two kinds of figure differ from the records.

The mutant counts differ for two reasons. Under the release bars the mutants check counts the main bench alone,
while the records' runs counted the lane clock and SRAM clock benches too (r46 the wrapper benches as well). And
sign-off's verdict on the detector's mutant 22 (``capture[2]`` stuck at 1, which changes no output) is not the same
from run to run. Each part's mutants lines in this run's sign-off report against its record:

=================  ======================  ===================  ==================================================
part               record                  r54                  why they differ
=================  ======================  ===================  ==================================================
at 1.0625 GHz      29/30, 20/20 (r31)      30/30, 18/20         mutant 22 survived in r31 and is proved equivalent
                                                                here; 91 and 104 survive
at 1.2 GHz         30/30, 20/20 (r34)      30/30, 18/20         91 and 104 survive
compact            30/30, 20/20 (r53)      30/30, 18/20         91 and 104 survive; mutant 22 was set aside in r53
                                                                and is proved equivalent here
128-word           28/30, 20/20 (r46)      29/30, 18/20         mutant 22 survived in r46 and is set aside by rule
                                                                here; 14, 91 and 104 survive
=================  ======================  ===================  ==================================================

The 128-word part's survivor is mutant 14 (bank 1's outer half with ``wd_in`` bit 34 stuck at 0), which
``sram_pins_tb`` catches; its mutant 22 of r48 was set aside by rule and redrawn in this run. The control survivors
of every part are the same two lane stuck-ats (mutants 91 and 104), which the main bench's runs do not show and
``lane_clock_tb`` caught in the runs of r46 and r53. The report's notes, with file paths cut to the patched copy's folder::

    pucch_rx          all 30 of 30 caught (2 others proved equivalent); control 18 of 20
      note: survivor 91 (control): eco_copy/rtl/lane.sv:151: g_lane[4].u_lane.end_pipe[4] stuck at 1 in
        'lane_y_end <= 1'b0;', in the logic of g_lane[4].u_lane.lane_y_end
      note: survivor 104 (control): eco_copy/rtl/lane.sv:158: g_lane[5].u_lane.lane_y_end stuck at 1 in 'us_start ||
        |start_delay || run || |first_pipe || |end_pipe || lane_y_end', in the logic of g_lane[5].u_lane.busy
    pucch_rx_1200     all 30 of 30 caught (1 others proved equivalent, 1 set aside); control 18 of 20
      note: all: set aside by rule, without proof, and redrawn: 22. ...
      note: survivor 91 (control), survivor 104 (control), as above
    pucch_rx_compact  all 30 of 30 caught (2 others proved equivalent); control 18 of 20
      note: survivor 91 (control), survivor 104 (control), as above
    pucch_rx_ram128   all 29 of 30 caught (1 others proved equivalent, 1 set aside); control 18 of 20
      note: all: set aside by rule, without proof, and redrawn: 22. ...
      note: survivor 14 (all): eco_copy/rtl/ram128/sram_256x64.sv:47: u_bank[1].u_sram.wdata[34] stuck at 0 at pin
        wd_in of u_bank[1].u_sram.u_ram1
      note: survivor 91 (control), survivor 104 (control), as above

The planted faults of the 128-word part differ too: r46 planted four (``ram128_gate_open``, ``ram128_gate_early``,
``n_floor_equal`` and ``ram128_select_late``), and commit ``b5484a0``, after r46, added ``ram128_gate_scan`` (a
lower half's gate that ignores ``test_en``, for the wrapper bench in scan) and ``ram128_half_open`` (the lower half of
grid bank 4 alone held open, for the SRAM clock bench), so this run planted and caught six.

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
