include = "signoff/pucch_rx.limits.toml"
design = "design.json"

[files]
synth = "build/pucch_rx/synth/pucch_rx.v"
def = "build/pucch_rx/final/pucch_rx.def"
gds = "build/pucch_rx/final/pucch_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# budgets that the specification adds to the locked ones (Timing section of the specification)
[[timing.port]]
name = "rpt_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "smp_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "srs_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# the functional budgets hold in shift mode too, where both clocks run at 10 ns
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
