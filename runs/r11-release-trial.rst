=======================================
r11: release bars on a clean checkout
=======================================

Commit ``b7a8b4e`` was cloned into an empty folder with the locked limits beside it, and ``make release`` ran the
whole flow, the project's checks on the finished layout, the whole sign-off run with ``--release`` and then the
views with their read-back. It took 16 minutes to the verdict. Every project check passed, and so did sign-off under
the release bars, with the record check comparing every figure with r10's ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 718 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           survivor 22 (all): rtl/detector.sv:526: u_detector.capture[2] stuck at 1 ...
           survivor 91 (control): rtl/lane.sv:151: g_lane[4].u_lane.end_pipe[4] stuck at 1 ...
           survivor 104 (control): rtl/lane.sv:158: g_lane[5].u_lane.lane_y_end stuck at 1 ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the main testbench alone counts for coverage and mutants, so the two lane clock-gate mutants
that ``lane_clock_tb`` catches in r10 are listed as survivors here, as the specification says. Coverage is 100% of
lines and 98.7% of branches by that bench alone. Every other figure equals r10's to the digits that sign-off prints, and
the views read back as in r10 (hand-off setup and hold slack 50.8 and 25.7 ps at SS, 270.2 and 9.5 ps at FF in the
func mode).

After this run, a make rule for the placed netlist (so that the scan check runs alone on a fresh build), the pin
table's split of ``scan_in`` and several documents changed, so release 1.0 was made again on the final commit (r12).
Not checked: DRC outside the 52 windows that the deck drew.
