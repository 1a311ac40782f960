include = ["signoff/pucch_rx_ram128.limits.toml", "signoff/pucch_rx_design.toml"]

# the part with 128-word memories: release 1.4's RTL at 941 ps, with each 256x64 memory built from two fakeram7_128x64
# halves by the wrapper of rtl/ram128, implemented from synthesis in release 1.4's footprint, and release 1.8's change
# of the capture handshake made in metal only. The design is the patched copy that make eco-copy writes, and the
# netlist of the equivalence proof is the copy synthesized for this part.
design = "build/pucch_rx/eco_copy/design_ram128.json"

# the kit ships only a port stub of this macro, so the project's model stands in for it everywhere
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# this part's build folder, and the build folder of the part at 1.0625 GHz, whose layout gives the footprint
[vars]
build = "build/pucch_rx_ram128"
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

# the same footprint as the part at 1.0625 GHz: die and core, the pins' shapes and their order along each edge. The
# check reads its start with this part's macro views, which cannot read release 1.4's macro, so it starts from
# release 1.4's layout without its eight fakeram_256x64 instances, which make footprint writes beside this part's build
[frozen]
start = "$build/footprint/pucch_rx.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top level places and wires this part as it does the part at 1.0625 GHz, so it keeps the die, the core and every pin of release 1.4's layout, which keeps release 1.0's; its macros, cells, wiring and trees are its own"

# the power window of release 1.4: the locked workload run ends at 19,520.104 ns, and the copy's appended floor case
# starts its list shift in the window's last 377 ns
[power]
to_ns = 19520.104

# watches the lane clock gates, which no port shows, through their gate cells
[[extra_bench]]
top = "lane_clock_tb"
files = ["build/pucch_rx/eco_copy/tb/pucch_rx_port_check.sv", "build/pucch_rx/eco_copy/tb/pucch_rx_tb.sv", "build/pucch_rx/eco_copy/tb/lane_clock_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=decisions", "+test=shared_shift", "+test=reset_core", "+test=workload"]

# watches the SRAM clock gates of all 16 halves edge by edge, each against its own enable
[[extra_bench]]
top = "sram_clock_tb"
files = ["build/pucch_rx/eco_copy/tb/pucch_rx_port_check.sv", "build/pucch_rx/eco_copy/tb/pucch_rx_tb.sv", "build/pucch_rx/eco_copy/tb/sram_clock_fakeram7_128x64.sv", "build/pucch_rx/eco_copy/tb/sram_clock_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=reset_core", "+test=reset_both", "+test=workload"]

# the new memory wrapper beside today's, which make renames in the build folder, on random accesses to both halves
[[extra_bench]]
top = "sram_wrapper_tb"
files = ["build/pucch_rx/eco_copy/tb/fakeram_256x64.sv", "$build/ref/sram_256x64_ref.sv", "build/pucch_rx/eco_copy/tb/sram_wrapper_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

# checks in every write that the half not written sees the same write pins with ce_in at 0, which shows a pin of
# either half cut off from the wrapper's ports where no output changes
[[extra_bench]]
top = "sram_pins_tb"
files = ["build/pucch_rx/eco_copy/tb/pucch_rx_port_check.sv", "build/pucch_rx/eco_copy/tb/pucch_rx_tb.sv", "build/pucch_rx/eco_copy/tb/sram_pins_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=workload", "+test=decisions"]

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
command = "make GRADE=ram128 check-capture"
says = "FAIL in_reset: scenario"

# the read data select taken one cycle late returns the other half's word after every change of half
[[fault]]
patch = "tests/faults/ram128_select_late.patch"
build = "make eco-copy"
fails = "bench"

# the upper half of grid bank 3 gated a cycle early loses the last access of each run of accesses to it
[[fault]]
patch = "tests/faults/ram128_gate_early.patch"
build = "make eco-copy"
fails = "bench"

# the upper half's gate held open clocks it in every cycle, which no port shows and only the SRAM clock bench reports
[[fault]]
name = "ram128_gate_open"
patch = "tests/faults/ram128_gate_open.patch"
build = "make eco-copy"
command = "make GRADE=ram128 SRAM_CLOCK_RUNS=directed check-sram-clock-rtl"
says = "u_ram1 clock rose 1 times with ce_in 0"

# the lower half's gate ignoring test_en keeps that half's read data through an idle scan edge, where both wrappers'
# macros go unknown, which only the wrapper bench in scan shows
[[fault]]
name = "ram128_gate_scan"
patch = "tests/faults/ram128_gate_scan.patch"
build = "make eco-copy"
command = "make GRADE=ram128 check-wrapper"
says = "after an idle scan edge"

# the lower half of grid bank 4 alone held open, which the SRAM clock bench must name
[[fault]]
name = "ram128_half_open"
patch = "tests/faults/ram128_half_open.patch"
build = "make eco-copy"
command = "make GRADE=ram128 SRAM_CLOCK_RUNS=directed check-sram-clock-rtl"
says = "u_bank[4].u_sram.u_ram0 clock rose 1 times with ce_in 0"

# the floor compare taken at equality as well sets bit 7 where Nocc equals the floor, which only the floor-edge cases
# of the decisions run hold
[[fault]]
patch = "tests/faults/n_floor_equal.patch"
build = "make eco-copy"
fails = "bench"

# this part's targets (Timing and Power sections of the specification): release 1.6's power with the leakage of the
# eight added macros, 19.3 + 8 x 0.1289 mW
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
max = 20.3
