include = ["signoff/pucch_rx_ram128.limits.toml", "signoff/pucch_rx_design.toml"]
name = "pucch_rx_ram128_metal"

# release 1.8's metal change of this part, checked against the part's layout before it, with --only frozen beside
# the part's whole sign-off, which holds its footprint to release 1.4's
design = "build/pucch_rx/eco_copy/design_ram128.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[vars]
build = "build/pucch_rx_ram128"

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
reason = "a metal-only change: the new gates are spare cells of the part's spare stage and the gates that no longer serve stay in place, disconnected and tied, so every cell, fill included, keeps its place; only the changed nets are routed again, below M6, and M6 to M9 with every via above M5 keep the spare stage's shapes"
