include = "signoff/pucch_rx_design.toml"
name = "pucch_rx_rehearsal"

# a metal-only change on a copy of release 1.3's finished layout, signed off with --only frozen,equiv,timing
[files]
synth = "$build/synth/pucch_rx.v"
def = "$build/eco_rehearsal/pucch_rx.def"
gds = "$build/eco_rehearsal/pucch_rx.gds"

[frozen]
start = "$build/eco_spare_finish/pucch_rx.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: one gate is re-implemented with spare cells and the old gate is left in place, disconnected and tied, so every cell of release 1.3, fill included, keeps its place, and only wiring changes"
