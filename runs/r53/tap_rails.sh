#!/usr/bin/env bash
# the SRAM clock taps and the clock root of a finished layout against an IR folder: for each, its worst pin on VDD
# and VSS, the drop, and the rail to the first via stack, one line a cell, from runs/r43/grid_geometry.py
# usage: runs/r53/tap_rails.sh DEF IR_FOLDER X0 Y0 X1 Y1
set -euo pipefail
def=$1 ir=$2
shift 2
cells=$(cut -d, -f1 "$ir/VDD.voltage.csv" | grep -E '_clktap$|^clkbuf_0_clk_core$' | sort -u)
[ -n "$cells" ] || { echo "FAIL no SRAM clock tap in $ir/VDD.voltage.csv"; exit 1; }
printf 'cell\tnet\tx_um\ty_um\tdrop_mv\tdrop_pct\trow_from_um\trow_to_um\tto_rail_stack_um\n'
for cell in $cells; do
    python3 runs/r43/grid_geometry.py "$def" "$ir" --core "$@" --watch "^$cell\$" | python3 -c '
import json, sys
result = json.load(sys.stdin)
for net in ("VDD", "VSS"):
    w = result["nets"][net]["watched"]
    print("\t".join(str(v) for v in (w["instance"], net, w["x"], w["y"], w["drop_mv"], w["drop_pct"],
                                      w["row_segment"][0], w["row_segment"][1], w["to_rail_stack_um"])))
'
done
