include = "signoff/pucch_rx_ram128.toml"
name = "pucch_rx_ram128_ir"

# the static drop at the specification's condition (Power section of the specification). A run of accesses can put a
# bank's whole draw on either half, and the added power is given per cell, which all 16 halves share, so every half
# is charged its workload power and 1.2 mW more: that covers a grid bank's 1.2 mW and an estimate bank's 0.5 mW
[power]
macro_mw.fakeram7_128x64 = 1.2
