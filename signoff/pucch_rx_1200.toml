include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx_design.toml"]

# the part at 1.2 GHz: release 1.4's RTL implemented from synthesis with the core clock at 833 ps in the same
# footprint, and release 1.8's change of the capture handshake made in metal only. The design is the patched copy that
# make eco-copy writes, whose design file for this part gives clk_core 0.833 ns, so that every run of the bench, the
# extra benches, gate simulation and the power run take +period_ns=0.833. The netlist of the equivalence proof is the
# copy synthesized for this part.
design = "build/pucch_rx/eco_copy/design_1200.json"

[[macro]]
name = "fakeram_256x64"

# this part's build folder, and the build folder of the part at 1.0625 GHz, whose layout gives the footprint
[vars]
build = "build/pucch_rx_1200"
base_build = "build/pucch_rx"

# the core clock at 833 ps through the constraints' variable; shift mode runs both clocks at 10 ns as in every part
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/eco_synth/pucch_rx.v"
def = "$build/eco_capture_finish/pucch_rx.def"
gds = "$build/eco_capture_finish/pucch_rx.gds"

# the same footprint as the part at 1.0625 GHz: die and core, the pins' shapes and their order along each edge
[frozen]
start = "$base_build/eco_n_floor_finish/pucch_rx.def"
keep = ["pins", "pin_order", "outline"]
reason = "either part drops into the same slot of the top level, so this part keeps the die, the core and every pin of release 1.4's layout, which keeps release 1.0's; its cells, wiring and trees are its own"

# the power window is the locked workload run as this part runs it: at 833 ps the locked run ends at 17,697.085 ns
# (19,520.104 ns at 941 ps), and the copy's appended floor case comes after, all but the start of its list shift
[power]
to_ns = 17697.085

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
command = "make GRADE=1200 check-capture"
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

# this part's targets (Timing and Power sections of the specification, the part at 1.2 GHz)
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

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

# release 1.4's energy for the locked workload: 19.3 mW over 19,520.104 ns, spent in 17,697.085 ns
[[goal]]
figure = "power_mw"
max = 21.288
