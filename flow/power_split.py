#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_split.py   power of a sign-off run by unit and class
# ------------------------------------------------------------------

import argparse
import json
import sys
from collections import defaultdict

MACRO_PREFIXES = ("fakeram", "fakeregfile")
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CLOCK_NAMES = ("clkbuf_", "clk_tap_", "clk_feed_", "clkload")
CLASSES = ("macros", "clock buffers and gates", "flip-flops", "the rest")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def cell_class(instance, cell):
    if cell.startswith(MACRO_PREFIXES):
        return "macros"
    if cell.startswith("ICG") or instance.startswith(CLOCK_NAMES):
        return "clock buffers and gates"
    if cell.startswith(FLOP_PREFIXES):
        return "flip-flops"
    return "the rest"


def unit_of(instance):
    if "." not in instance:
        return "top and tree" if not instance.startswith(CLOCK_NAMES) else "clock tree"
    return instance.split(".")[0]


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != wanted:
        fail(f"{path}: header {header} is not {wanted}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def table(title, keys, sums, total):
    print(title)
    print()
    print(f"    {'':28s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for key in keys:
        internal, switching, leakage, whole = sums[key]
        print(f"    {key:28s} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:9.3f} "
              f"{whole * 1e3:9.2f} {100.0 * whole / total:5.1f}%")
    print(f"    {'sum':28s} {'':9s} {'':9s} {'':9s} {total * 1e3:9.2f}")
    print()


def sums_of(run):
    rows = read_instances(f"{run}/power/instances.tsv")
    macros = defaultdict(float)
    classes = defaultdict(float)
    for instance, cell, internal, switching, leakage, whole in rows:
        kind = cell_class(instance, cell)
        classes[kind] += whole
        if kind == "macros":
            macros[instance.rsplit(".", 1)[0]] += whole
        elif kind != "clock buffers and gates":
            classes[f"{kind}, {unit_of(instance)}"] += whole
    return macros, classes


def compare(before_run, after_run, macro_map=()):
    before_macros, before_classes = sums_of(before_run)
    after_macros, after_classes = sums_of(after_run)
    # Macros merged in the later run are summed under the later name.
    for entry in macro_map:
        parts, _, merged = entry.partition("=")
        names = parts.split("+")
        if not merged or any(name not in before_macros for name in names):
            fail(f"macro map {entry} does not name macros of {before_run}")
        before_macros[merged] = sum(before_macros.pop(name) for name in names)
    if sorted(before_macros) != sorted(after_macros):
        fail(f"the runs have different macros: {sorted(before_macros)} and {sorted(after_macros)}")
    print(f"power of {after_run} against {before_run} (mW, saving positive)")
    print()
    print(f"    {'':34s} {'before':>8s} {'after':>8s} {'saving':>8s}")
    for name in sorted(before_macros):
        before, after = before_macros[name] * 1e3, after_macros[name] * 1e3
        print(f"    {name:34s} {before:8.2f} {after:8.2f} {before - after:8.2f}")
    print()
    keys = sorted(set(before_classes) | set(after_classes), key=lambda key: (", " in key, key))
    for key in keys:
        before, after = before_classes.get(key, 0.0) * 1e3, after_classes.get(key, 0.0) * 1e3
        if before > 0.005 or after > 0.005:
            print(f"    {key:34s} {before:8.2f} {after:8.2f} {before - after:8.2f}")


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and class")
    parser.add_argument("run", help="folder of a sign-off run, with power/instances.tsv and report.json")
    parser.add_argument("--label", default="")
    parser.add_argument("--against", help="an earlier run, compared macro by macro and class by class")
    parser.add_argument("--macro-map", action="append", default=[],
                        help="A+B=C: macros A and B of the earlier run compared as C of this one")
    args = parser.parse_args()
    if args.macro_map and not args.against:
        fail("--macro-map needs --against")
    if args.against:
        compare(args.against, args.run, args.macro_map)
        return

    rows = read_instances(f"{args.run}/power/instances.tsv")
    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.run}/report.json: {error}")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{args.run}/report.json lacks the figures {missing}")

    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for instance, cell, internal, switching, leakage, whole in rows:
        for sums, key in ((by_unit, unit_of(instance)), (by_class, cell_class(instance, cell))):
            for index, value in enumerate((internal, switching, leakage, whole)):
                sums[key][index] += value
    total = sum(row[5] for row in rows)

    print(f"power split {args.label or args.run}")
    print()
    print("    " + "  ".join(f"{name} {figures[name]}" for name in names))
    print(f"    instances {len(rows)}, their sum {total * 1e3:.2f} mW")
    print()
    table("by class", [key for key in CLASSES if key in by_class], by_class, total)
    units = sorted(by_unit, key=lambda key: -by_unit[key][3])
    table("by unit", units, by_unit, total)

    cells = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macros = {}
    for instance, cell, internal, switching, leakage, whole in rows:
        if cell_class(instance, cell) == "macros":
            macros[f"{instance} ({cell})"] = [internal, switching, leakage, whole]
        else:
            for index, value in enumerate((internal, switching, leakage, whole)):
                cells[unit_of(instance)][index] += value
    table("standard cells by unit", sorted(cells, key=lambda key: -cells[key][3]), cells, total)
    table("each macro", sorted(macros), macros, total)


if __name__ == "__main__":
    main()
