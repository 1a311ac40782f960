include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx_design.toml"]

# releases 1.4 and 1.8: report word 0 bit 7 and the capture handshake without the core reset, each set in metal only,
# on release 1.3's layout and then on release 1.4's. The design is the patched copy that make eco-copy writes, whose
# bench reads the copy's cases, and the netlist of the equivalence proof is the copy synthesized as the frozen design
# is.
design = "build/pucch_rx/eco_copy/design.json"

[[macro]]
name = "fakeram_256x64"

# the build folder of make's BUILD, set with -D build=FOLDER for another one
[vars]
build = "build/pucch_rx"

# the core clock at 941 ps, set here so that no environment can change it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/eco_synth/pucch_rx.v"
def = "$build/eco_capture_finish/pucch_rx.def"
gds = "$build/eco_capture_finish/pucch_rx.gds"

[frozen]
start = "$build/eco_spare_finish/pucch_rx.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "two metal-only changes: the new gates are spare cells of release 1.3 and the gates that no longer serve stay in place, disconnected and tied, so every cell, fill included, keeps its place; only the changed nets are routed again, below M6, and M6 to M9 with every via above M5 keep release 1.3's shapes"

# the power window ends where the locked workload run ended (19,520.1 ns), so that the figure covers the workload
# of the earlier releases: the copy's workload run appends a floor case after the locked run's last capture
# (19,143.2 ns), and in the window's last 377 ns it shifts that case's list into the ring where the locked run waits
[power]
to_ns = 19520.104

# watches the lane clock gates, which no port shows, through their gate cells
[[extra_bench]]
top = "lane_clock_tb"
files = ["build/pucch_rx/eco_copy/tb/pucch_rx_port_check.sv", "build/pucch_rx/eco_copy/tb/pucch_rx_tb.sv", "build/pucch_rx/eco_copy/tb/lane_clock_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=decisions", "+test=shared_shift", "+test=reset_core", "+test=workload"]

# watches the SRAM clock gates edge by edge against each macro's enable
[[extra_bench]]
top = "sram_clock_tb"
files = ["build/pucch_rx/eco_copy/tb/pucch_rx_port_check.sv", "build/pucch_rx/eco_copy/tb/pucch_rx_tb.sv", "build/pucch_rx/eco_copy/tb/sram_clock_fakeram_256x64.sv", "build/pucch_rx/eco_copy/tb/sram_clock_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=reset_core", "+test=reset_both", "+test=workload"]

# captures made during a core reset and just before it, at the minimum reset length and longer, each followed by a
# list shifted in and read back, at the ports alone
[[extra_bench]]
top = "capture_reset_tb"
files = ["build/pucch_rx/eco_copy/tb/capture_reset_tb.sv"]
plusargs = ["+test=in_reset", "+test=before_ack", "+test=after_ack"]

# the acknowledge still cleared by the core reset: a capture made during the reset is loaded only after it ends, in the
# middle of the next shift, which the capture bench must see
[[fault]]
name = "capture_ack_reset"
patch = "tests/faults/capture_ack_reset.patch"
build = "make eco-copy"
command = "make check-capture"
says = "FAIL in_reset: scenario"

# a grid bank's gate enabled one cycle early loses the last access of each run, which the main bench must see. The
# fault patches the frozen RTL, from which make eco-copy remakes the copy that the bench runs.
[[fault]]
patch = "tests/faults/sram_gate_early.patch"
build = "make eco-copy"
fails = "bench"

# the floor compare taken at equality as well sets bit 7 where Nocc equals the floor, which only the floor-edge cases
# of the decisions run hold
[[fault]]
patch = "tests/faults/n_floor_equal.patch"
build = "make eco-copy"
fails = "bench"

# the ECO's own targets (Timing and Power sections of the specification)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.015

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 19.3
