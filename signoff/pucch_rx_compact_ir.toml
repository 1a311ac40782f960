include = "signoff/pucch_rx_compact.toml"
name = "pucch_rx_compact_ir"

# the static drop at the specification's condition (Power section of the specification): every SRAM is charged its
# workload power and 1.2 mW more, so that each draws at least the condition's 1.2 mW of a grid bank
[power]
macro_mw.fakeram_256x64 = 1.2
