#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_layers.py   static drop of a sign-off run, split by layer
# ------------------------------------------------------------------

# The network comes from flow/ir_network.tcl. Each instance draws the
# current that the run's ir script gives it, spread evenly over its
# terminals; the run's source points are held at the supply. The solved
# terminal voltages are compared with the run's voltage file before
# anything is reported, and a difference over --tolerance fails.

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg


def fail(message):
    print(f"ir_layers: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Network and loads
# ------------------------------------------------------------------

def read_network(path):
    names = {}
    first, second, conductance = [], [], []
    for line in open(path):
        if not line.startswith("R"):
            continue
        _, node0, node1, value = line.split()
        for node in (node0, node1):
            if node not in names:
                names[node] = len(names)
        first.append(names[node0])
        second.append(names[node1])
        conductance.append(1.0 / float(value.split("=")[1]))
    if not names:
        fail(f"no resistors in {path}")
    return names, np.array(first), np.array(second), np.array(conductance)


def terminal_key(row):
    x = round(float(row["X location"]) * 1000)
    y = round(float(row["Y location"]) * 1000)
    return f"ITermNode_{row['Layer']}_{x}_{y}"


def read_loads(script, voltage_file):
    text = open(script).read()
    watts = re.search(r'set ::so::watts \[list (.*?)\]\n', text, re.S)
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not watts or not volts:
        fail(f"no powers or supply in {script}")
    fields = watts.group(1).replace('"', "").split()
    power = dict(zip(fields[0::2], map(float, fields[1::2])))
    rows = list(csv.DictReader(open(voltage_file)))
    if not rows:
        fail(f"{voltage_file} is empty")
    return power, float(volts.group(1)), rows


def solve(args):
    names, first, second, conductance = read_network(args.network)
    count = len(names)
    matrix = sparse.coo_matrix(
        (np.concatenate([conductance, conductance, -conductance, -conductance]),
         (np.concatenate([first, second, first, second]),
          np.concatenate([first, second, second, first]))), shape=(count, count)).tocsr()

    power, supply, rows = read_loads(args.script, args.voltages)
    terminals = defaultdict(int)
    for row in rows:
        terminals[row["Instance"]] += 1
    current = np.zeros(count)
    for row in rows:
        key = terminal_key(row)
        if key not in names:
            fail(f"terminal {key} of {row['Instance']} is not in the network")
        current[names[key]] += power.get(row["Instance"], 0.0) / supply / terminals[row["Instance"]]

    sources = tomllib.load(open(args.config, "rb"))["power"]["sources"][args.net]
    held = np.zeros(count, bool)
    top = [(name, index) for name, index in names.items() if name.startswith("Node_M7_")]
    for _, x, y in sources:
        for name, index in top:
            _, _, node_x, node_y = name.split("_")
            if abs(int(node_x) / 1000 - x) + abs(int(node_y) / 1000 - y) < 0.3:
                held[index] = True
    if not held.any():
        fail("no network node at any source")

    rail = supply if args.net == "VDD" else 0.0
    sign = -1.0 if args.net == "VDD" else 1.0
    free = ~held
    right = sign * current[free] - matrix[free][:, held] @ np.full(held.sum(), rail)
    voltage = np.full(count, rail)
    voltage[free] = linalg.spsolve(matrix[free][:, free].tocsc(), right)

    error = max(abs(voltage[names[terminal_key(row)]] - float(row["Voltage"])) for row in rows)
    print(f"ir_layers: {args.net} {count} nodes, {len(conductance)} resistors, "
          f"{held.sum()} held nodes, {current.sum() * 1e3:.1f} mA, "
          f"largest difference to the run {error * 1e3:.2f} mV")
    if error > args.tolerance * 1e-3:
        fail(f"solved voltages differ from the run by {error * 1e3:.2f} mV")
    return names, first, second, conductance, voltage, rows, rail


# ------------------------------------------------------------------
# Drop along the path of largest current
# ------------------------------------------------------------------

def layer_of(name):
    return name.split("_")[1] if name.startswith("Node_") else "pin"


def step_name(node0, node1):
    layer0, layer1 = layer_of(node0), layer_of(node1)
    if layer0 == layer1:
        return layer0
    if "pin" in (layer0, layer1):
        return "pin"
    low, high = sorted((layer0, layer1), key=lambda layer: int(layer[1:]))
    return f"{low}-{high}"


def trace(start, names, inverse, neighbours, voltage, rail, net):
    sign = 1.0 if net == "VDD" else -1.0
    steps = defaultdict(float)
    cuts = {}
    node = names[start]
    seen = {node}
    while True:
        best = None
        for other, value in neighbours[node].items():
            flow = sign * (voltage[other] - voltage[node]) * value
            if flow > 0 and (best is None or flow > best[1]):
                best = (other, flow, value)
        if best is None:
            break
        other, flow, value = best
        step = step_name(inverse[other], inverse[node])
        steps[step] += sign * (voltage[other] - voltage[node])
        if "-" in step:
            cuts.setdefault(step, value)
        node = other
        if node in seen:
            break
        seen.add(node)
    return steps, cuts, abs(rail - voltage[names[start]])


def report(args, names, first, second, conductance, voltage, rows, rail):
    inverse = [None] * len(names)
    for name, index in names.items():
        inverse[index] = name
    neighbours = defaultdict(lambda: defaultdict(float))
    for a, b, g in zip(first, second, conductance):
        neighbours[a][b] += g
        neighbours[b][a] += g

    worst = {}
    for row in rows:
        drop = abs(rail - float(row["Voltage"]))
        if row["Instance"] not in worst or drop > worst[row["Instance"]][0]:
            worst[row["Instance"]] = (drop, terminal_key(row))
    is_macro = re.compile(args.macro_pattern).search
    macros = sorted((name for name in worst if is_macro(name)), key=lambda name: -worst[name][0])
    cells = sorted((item for item in worst.items() if not is_macro(item[0])), key=lambda item: -item[1][0])
    targets = [(name, worst[name][1]) for name in macros] + [(f"cell {cells[0][0]}", cells[0][1][1])]

    columns = ["M7", "M6-M7", "M6", "M5-M6", "M5", "M4-M5", "M4", "below M4"]
    print(f"{args.net}: drop in mV along the path of largest current, by layer and via level")
    print(f"{'where':34s}" + "".join(f"{column:>9s}" for column in columns) + f"{'total':>9s}")
    for label, key in targets:
        steps, cuts, total = trace(key, names, inverse, neighbours, voltage, rail, args.net)
        below = sum(value for step, value in steps.items() if step not in columns)
        figures = [steps.get(column, 0.0) for column in columns[:-1]] + [below]
        print(f"{label:34s}" + "".join(f"{value * 1e3:9.2f}" for value in figures) + f"{total * 1e3:9.2f}")
    return worst


# ------------------------------------------------------------------
# Drop map
# ------------------------------------------------------------------

# One pixel block per square micron, worst terminal in each. A macro has
# one terminal, which is drawn 5 um wide so that it shows.
def write_map(path, rows, rail, width_um, height_um, scale, is_macro):
    columns, lines = int(width_um) + 1, int(height_um) + 1
    grid = np.zeros((lines, columns))
    for row in rows:
        x = min(columns - 1, int(float(row["X location"])))
        y = lines - 1 - min(lines - 1, int(float(row["Y location"])))
        reach = 2 if is_macro(row["Instance"]) else 0
        area = grid[max(0, y - reach):y + reach + 1, max(0, x - reach):x + reach + 1]
        np.maximum(area, abs(rail - float(row["Voltage"])), out=area)
    level = np.clip(grid / scale, 0.0, 1.0)
    red = (255 * np.clip(2 * level, 0, 1)).astype(np.uint8)
    green = (255 * np.clip(2 - 2 * level, 0, 1) * (level > 0)).astype(np.uint8)
    blue = (96 * (level == 0)).astype(np.uint8)
    image = np.repeat(np.repeat(np.dstack([red, green, blue]), 3, axis=0), 3, axis=1)
    raw = b"".join(b"\x00" + line.tobytes() for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--network", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--macro-pattern", default=r"\.u_mem$")
    parser.add_argument("--tolerance", type=float, default=2.5, help="mV")
    parser.add_argument("--map")
    parser.add_argument("--map-scale", type=float, default=0.0189, help="V at full red")
    parser.add_argument("--die", type=float, nargs=2, default=[228.96, 143.1])
    args = parser.parse_args()

    names, first, second, conductance, voltage, rows, rail = solve(args)
    report(args, names, first, second, conductance, voltage, rows, rail)
    if args.map:
        write_map(args.map, rows, rail, args.die[0], args.die[1], args.map_scale, re.compile(args.macro_pattern).search)


if __name__ == "__main__":
    main()
