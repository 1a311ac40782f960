"""Supply grid geometry and static drop of a part, from its finished DEF and a sign-off IR folder."""
import argparse
import csv
import json
import math
import re


def read_def(path):
    vias = {}
    nets = {}
    blockages = []
    pins = {}
    rows = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
            elif line.startswith(("VIAS", "SPECIALNETS", "BLOCKAGES", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS" and line.strip().startswith("- "):
                name = line.split()[1]
                layers = re.search(r"LAYERS (\S+) \S+ (\S+)", line)
                if layers:
                    vias[name] = (layers.group(1), layers.group(2))
                else:
                    metals = sorted(set(re.findall(r"RECT (M\d)", line)))
                    vias[name] = tuple(metals)
            elif section == "BLOCKAGES" and "LAYER M7" in line:
                numbers = [int(n) for n in re.findall(r"-?\d+", line)][1:]
                blockages.append((numbers[0] / dbu, numbers[2] / dbu))
            elif section == "PINS":
                if line.strip().startswith("- "):
                    pin = line.split()[1]
                    pins.setdefault(pin, {"rects": []})
                elif "LAYER M9" in line and pin in ("VDD", "VSS"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)][1:]
                    pins[pin]["rects"].append(numbers)
                elif "FIXED" in line and pin in ("VDD", "VSS"):
                    pins[pin]["origin"] = [int(n) for n in re.findall(r"-?\d+", line)]
            elif section == "SPECIALNETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = {"wires": [], "vias": []}
                shape = re.search(r"(M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (.*)", line)
                if shape and net:
                    layer, width, x, y, rest = shape.groups()
                    if rest.startswith("("):
                        end = [int(n) for n in re.findall(r"-?\d+", rest)[:2]]
                        nets[net]["wires"].append((layer, int(width) / dbu, int(x) / dbu, int(y) / dbu,
                                                   end[0] / dbu, end[1] / dbu))
                    else:
                        nets[net]["vias"].append((rest.split()[0], layer, int(x) / dbu, int(y) / dbu))
    return {"dbu": dbu, "die": [n / dbu for n in die], "vias": vias, "nets": nets,
            "bands": sorted(blockages), "pins": pins, "rows": rows}


def in_band(low, high, bands):
    return any(low < b1 and high > b0 for b0, b1 in bands)


def worst_point(path, ground, pattern=None):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if pattern and not re.search(pattern, row["Instance"]):
                continue
            voltage = float(row["Voltage"])
            if worst is None or (voltage > worst[0] if ground else voltage < worst[0]):
                worst = (voltage, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def drop_spread(path, ground, supply):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drops.append(voltage if ground else supply - voltage)
    drops.sort()
    return {"pins": len(drops), "mean_mv": round(1000 * sum(drops) / len(drops), 3),
            "p99_mv": round(1000 * drops[int(0.99 * (len(drops) - 1))], 3),
            "pins_over_1pct": sum(1 for drop in drops if drop > 0.01 * supply)}


def stack_currents(path, pair):
    """Current through the vias between two layers, summed at each via location."""
    currents = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            layers = {row["Node0 Layer"], row["Node1 Layer"]}
            if layers != set(pair):
                continue
            key = (round(float(row["Node0 X location"]), 1), round(float(row["Node0 Y location"]), 1))
            currents[key] = currents.get(key, 0.0) + abs(float(row["Current"]))
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("ir_folder")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--watch", default=r"_clktap$|^clkbuf_0_clk_core$", help="instances whose worst pin is also reported")
    arguments = parser.parse_args()
    layout = read_def(arguments.def_file)
    bands = layout["bands"]
    x0, y0, x1, y1 = arguments.core
    core_area = (x1 - x0) * (y1 - y0)
    result = {"die": layout["die"], "bands": bands, "core_area_um2": round(core_area, 1), "nets": {}}
    for net in ("VDD", "VSS"):
        data = layout["nets"][net]
        straps = {}
        for layer, width, ax, ay, bx, by in data["wires"]:
            if layer in ("M7", "M8", "M9") and width >= 0.5:
                position = ax if ax == bx else ay
                straps.setdefault(layer, []).append(round(position, 3))
        for layer in straps:
            straps[layer] = sorted(set(straps[layer]))
        stacks = {}
        for name, layer, x, y in data["vias"]:
            pair = "-".join(layout["vias"].get(name, (layer, f"M{int(layer[1:]) + 1}")))
            stacks.setdefault(pair, []).append((x, y))
        half = 0.8
        m9_in_bands = [x for x in straps.get("M9", []) if in_band(x - half, x + half, bands)]
        m7 = straps.get("M7", [])
        gaps = [round(b - a, 3) for a, b in zip(m7, m7[1:])]
        v7 = stacks.get("M7-M8", [])
        v8 = stacks.get("M8-M9", [])
        def figures(worst):
            drop = arguments.supply - worst[0] if net == "VDD" else worst[0]
            wx, wy = worst[2], worst[3]
            nearest_v7 = min(v7, key=lambda p: math.hypot(p[0] - wx, p[1] - wy))
            nearest_v8 = min(v8, key=lambda p: math.hypot(p[0] - wx, p[1] - wy))
            nearest_m7 = min(m7, key=lambda x: abs(x - wx))
            segment = next((x0, x1) for x0, row_y, x1 in layout["rows"]
                           if x0 <= wx <= x1 and (abs(row_y - wy) < 0.01 or abs(row_y + 0.27 - wy) < 0.01))
            rail = sorted(x for x, y in stacks.get("M4-M5", []) if abs(y - wy) < 0.01 and segment[0] <= x <= segment[1])
            west = [x for x in rail if x <= wx]
            east = [x for x in rail if x >= wx]
            return {
                "instance": worst[1], "x": wx, "y": wy, "drop_mv": round(1000 * drop, 2),
                "drop_pct": round(100 * drop / arguments.supply, 3),
                "row_segment": segment,
                "rail_stack_west": west[-1] if west else None,
                "rail_stack_east": east[0] if east else None,
                "to_rail_stack_um": round(min(abs(x - wx) for x in rail), 3),
                "to_m7_strap_um": round(abs(nearest_m7 - wx), 3),
                "nearest_m7_strap": nearest_m7,
                "to_m7_m8_stack_um": round(math.hypot(nearest_v7[0] - wx, nearest_v7[1] - wy), 3),
                "nearest_m7_m8_stack": nearest_v7,
                "to_m8_m9_stack_um": round(math.hypot(nearest_v8[0] - wx, nearest_v8[1] - wy), 3),
                "nearest_m8_m9_stack": nearest_v8,
            }

        voltages = f"{arguments.ir_folder}/{net}.voltage.csv"
        worst = figures(worst_point(voltages, net == "VSS"))
        watched = figures(worst_point(voltages, net == "VSS", arguments.watch))
        currents7 = stack_currents(f"{arguments.ir_folder}/{net}.current.csv", ("M7", "M8"))
        currents8 = stack_currents(f"{arguments.ir_folder}/{net}.current.csv", ("M8", "M9"))
        result["nets"][net] = {
            "m9_straps": straps.get("M9", []),
            "m9_in_bands": m9_in_bands,
            "m8_straps": straps.get("M8", []),
            "m7_straps": m7,
            "m7_gaps": gaps,
            "widest_m7_gap": max(gaps),
            "stacks": {pair: len(points) for pair, points in sorted(stacks.items())},
            "m7_m8_stacks_per_1000um2": round(1000 * len(v7) / core_area, 3),
            "m8_m9_stacks_per_1000um2": round(1000 * len(v8) / core_area, 3),
            "worst": worst,
            "spread": drop_spread(voltages, net == "VSS", arguments.supply),
            "watched": watched,
            "m7_m8_current_ma": {"count": len(currents7), "total": round(1000 * sum(currents7.values()), 3),
                                  "max": round(1000 * max(currents7.values(), default=0), 3)},
            "m8_m9_current_ma": {"count": len(currents8), "total": round(1000 * sum(currents8.values()), 3),
                                  "max": round(1000 * max(currents8.values(), default=0), 3)},
        }
    print(json.dumps(result, indent=1))


if __name__ == "__main__":
    main()
