include = "signoff/pucch_rx_design.toml"

# release 1.3: release 1.2's layout with spare cells in its base layers
[files]
synth = "$build/synth/pucch_rx.v"
def = "$build/eco_spare_finish/pucch_rx.def"
gds = "$build/eco_spare_finish/pucch_rx.gds"

[frozen]
start = "$build/eco_hold/pucch_rx.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare*"]
reason = "the spare groups stand on free sites of release 1.2's layout before fill, their inputs tied low and the spare flops clocked from clk_core leaves, for later metal-only changes; release 1.2's pins, outline, placed cells, clock trees and logic stay"

# watches the lane clock gates, which no port shows, through their gate cells
[[extra_bench]]
top = "lane_clock_tb"
files = ["tb/pucch_rx_port_check.sv", "tb/pucch_rx_tb.sv", "tb/lane_clock_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=decisions", "+test=shared_shift", "+test=reset_core", "+test=workload"]

# watches the SRAM clock gates edge by edge against each macro's enable
[[extra_bench]]
top = "sram_clock_tb"
files = ["tb/pucch_rx_port_check.sv", "tb/pucch_rx_tb.sv", "tb/sram_clock_tb.sv"]
plusargs = ["+test=directed", "+test=full_list", "+test=reset_core", "+test=reset_both", "+test=workload"]

# a grid bank's gate enabled one cycle early loses the last access of each run, which the main bench must see
[[fault]]
patch = "tests/faults/sram_gate_early.patch"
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
