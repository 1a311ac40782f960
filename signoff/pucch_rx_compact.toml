include = ["signoff/pucch_rx_compact.limits.toml", "signoff/pucch_rx_design.toml"]

# the compact part: release 1.4's RTL at 941 ps implemented from synthesis in an outline of its own, 1.6:1 at 56%
# starting utilization, and release 1.8's change of the capture handshake made in metal only. The design is the
# patched copy that make eco-copy writes, and the netlist of the equivalence proof is the copy synthesized for this
# part.
design = "build/pucch_rx/eco_copy/design.json"

[[macro]]
name = "fakeram_256x64"

# this part's build folder, and the build folder of the part at 1.0625 GHz, whose pins keep release 1.0's
[vars]
build = "build/pucch_rx_compact"
base_build = "build/pucch_rx"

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

# the pins stand on release 1.0's edges in its order along each edge, spaced for the smaller die
[frozen]
start = "$base_build/eco_n_floor_finish/pucch_rx.def"
keep = ["pin_order"]
reason = "the top level wires the compact part as it wires the other two, so every pin keeps its edge, layer and place in the order along its edge; the die, the core and the pins' positions are the compact outline's own"

# the power window of release 1.4: the locked workload run ends at 19,520.104 ns, and the copy's appended floor case
# starts its list shift in the window's last 377 ns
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
command = "make GRADE=compact check-capture"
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

# this part's targets, those of the part that it replaces (Timing and Power sections of the specification)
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
