include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx_design.toml"]
name = "pucch_rx_rehearsal"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

# the build folder of make's BUILD, set with -D build=FOLDER for another one
[vars]
build = "build/pucch_rx"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# a metal-only change on a copy of release 1.3's finished layout, signed off with --only frozen,equiv,timing
[files]
synth = "$build/synth/pucch_rx.v"
def = "$build/eco_rehearsal_finish/pucch_rx.def"
gds = "$build/eco_rehearsal_finish/pucch_rx.gds"

[frozen]
start = "$build/eco_spare_finish/pucch_rx.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only change: one gate is re-implemented with spare cells and the old gate is left in place, disconnected and tied, so every cell of release 1.3, fill included, keeps its place, only the changed nets are routed again, below M6, and M6 to M9 with every via above M5 keep release 1.3's shapes"
