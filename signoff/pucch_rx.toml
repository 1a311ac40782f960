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
