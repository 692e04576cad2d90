#!/usr/bin/env python3
# ------------------------------------------------------------------
# find_nets.py   nets of a new layout for the ECO table's taps
# ------------------------------------------------------------------
"""find_nets.py --table eco/rev3/table.csv --netlist build/rev2/final.v
                --def build/rev2/final.def --out build/rev3/find

The ECO table names the nets that its spares tap by their names in one
layout. A new layout of the base names them afresh, so each tapped net
is looked up again by what it does: every net near the registers that
its reference function in check_nets.py reads is evaluated, and the
ones that match are listed with their distance to the spare that taps
them. A net that keeps its name and its function is kept, and otherwise
the nearest match is taken. The cut nets are found as the D input
of their flip-flop, and a moved row's gate as the load of the old net's
match that lies on the row's register path.

The table with the new names, the map from old to new names and the
list of every match are written to --out. A tapped net with no match,
or a moved row without its gate, fails the run.
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_nets  # noqa: E402
import netcone  # noqa: E402

DEPTH = 12


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        return reader.fieldnames, list(reader)


def read_places(path):
    """{instance: (x, y)} from the DEF's COMPONENTS."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def used_names(function):
    """Register and port names that a reference function reads."""

    class Recorder:
        mask = 1

        def __init__(self):
            self.used = set()

        def reg(self, name):
            self.used.add(name)
            return 0

        def bits(self, name, width):
            return [self.reg("%s[%d]" % (name, bit)) for bit in range(width)]

        def equal(self, vector, value):
            return 0

        def inv(self, value):
            return 0

    recorder = Recorder()
    function(recorder)
    return recorder.used


# ------------------------------------------------------------------
# Search
# ------------------------------------------------------------------

def leaf_nets(netlist, names):
    """Nets that stand for the given register and port names."""
    found = []
    for net, (inst, pin) in netlist.driver.items():
        name = netlist.leaf_name(net).lstrip("~")
        if name in names:
            found.append(net)
    found.extend(name for name in names if name in netlist.ports)
    return found


def forward(netlist, starts, depth):
    """Nets driven by gates up to depth levels after the start nets."""
    seen = set(starts)
    frontier = list(starts)
    for _ in range(depth):
        following = []
        for net in frontier:
            for inst, _ in netlist.loads.get(net, []):
                if not netlist.is_comb(inst):
                    continue
                cell, pins = netlist.inst[inst]
                for pin, out in pins.items():
                    if netlist.is_output(cell, pin) and out not in seen:
                        seen.add(out)
                        following.append(out)
        frontier = following
    return seen


def matches(netlist, function, names):
    results = []
    for net in sorted(forward(netlist, leaf_nets(netlist, names), DEPTH) - set(netlist.ports)):
        if net not in netlist.driver:
            continue
        order, leaves = netlist.cone([net])
        if len(leaves) > check_nets.MAX_LEAVES:
            continue
        leaf_names = {netlist.leaf_name(leaf).lstrip("~") for leaf in leaves}
        if not names <= leaf_names:
            continue
        patterns, count, _ = netcone.patterns(leaves, limit=check_nets.MAX_LEAVES)
        mask = (1 << count) - 1
        values = netlist.evaluate(order, patterns, mask)
        reference = check_nets.Values(netlist, leaves, patterns, mask)
        try:
            expected = function(reference)
        except KeyError:
            continue
        if values[net] == expected:
            results.append(net)
    return results


def distance(netlist, places, net, target):
    """Manhattan distance from the nearest cell on the net to target."""
    cells = [inst for inst, _ in netlist.loads.get(net, [])]
    if net in netlist.driver:
        cells.append(netlist.driver[net][0])
    spots = [places[cell] for cell in cells if cell in places]
    if not spots or target not in places:
        return float("inf")
    tx, ty = places[target]
    return min(abs(x - tx) + abs(y - ty) for x, y in spots) / 1000.0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fields, rows = read_table(args.table)
    netlist = netcone.Netlist(args.netlist, netcone.read_functions(check_nets.LIB_DIR))
    places = read_places(args.def_path)
    os.makedirs(args.out, exist_ok=True)

    taps = {}
    for row in rows:
        if row["kind"] != "spare":
            continue
        for item in row["connections"].split():
            pin, net = item.split("=", 1)
            if pin in ("Y", "QN", "Q") or net.startswith(("eco3_", "spare_")):
                continue
            taps.setdefault(net, row["instance"])

    renames, failures = {}, 0
    with open(os.path.join(args.out, "matches.txt"), "w") as listing:
        for old, spare in taps.items():
            if old in check_nets.CUT:
                register = check_nets.CUT[old]
                flops = [inst for inst in netlist.inst if inst.startswith(register + "$")]
                found = [netlist.inst[flops[0]][1]["D"]] if len(flops) == 1 else []
                text = "D of %s" % register
            else:
                text, function = check_nets.REFERENCE[old]
                found = matches(netlist, function, used_names(function))
            ranked = sorted(found, key=lambda net: (net != old, distance(netlist, places, net, spare), net))
            listing.write("%s (%s), tapped by %s\n" % (old, text, spare))
            for net in ranked:
                listing.write("    %-16s %8.1f um\n" % (net, distance(netlist, places, net, spare)))
            if not ranked:
                print("FAIL  %-14s %s: no net of the new layout matches" % (old, text))
                failures += 1
                continue
            renames[old] = ranked[0]
            print("found %-14s -> %-14s %s, %d matches, nearest %.1f um from %s" % (
                old, ranked[0], text, len(ranked), distance(netlist, places, ranked[0], spare), spare))

        # a moved row's gate is the load of the old net's match that the
        # row's function names, found by its cell and pin
        for row in rows:
            if row["kind"] != "moved" or not row["function"].startswith("was "):
                continue
            old_net = row["function"][4:]
            pin = row["connections"].split("=", 1)[0]
            if row["instance"] in netlist.inst and netlist.inst[row["instance"]][1].get(pin) == renames.get(old_net):
                continue
            new_net = renames.get(old_net)
            gates = [inst for inst, load_pin in netlist.loads.get(new_net, [])
                     if load_pin == pin and netlist.inst[inst][0] == row["cell"]]
            listing.write("moved %s %s=%s: %s\n" % (row["instance"], pin, old_net, " ".join(gates) or "none"))
            if len(gates) != 1:
                print("FAIL  moved %s: %d %s gates load %s on %s" % (row["instance"], len(gates), row["cell"],
                                                                    new_net, pin))
                failures += 1
                continue
            renames[row["instance"]] = gates[0]
            print("found moved %-8s -> %s" % (row["instance"], gates[0]))

    def rename(text):
        return re.sub(r"[^\s=,]+", lambda word: renames.get(word.group(0), word.group(0)), text)

    with open(os.path.join(args.out, "table.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            row = dict(row)
            row["instance"] = renames.get(row["instance"], row["instance"])
            row["connections"] = rename(row["connections"])
            if row["function"].startswith("was "):
                row["function"] = "was " + renames.get(row["function"][4:], row["function"][4:])
            writer.writerow(row)
    with open(os.path.join(args.out, "renames.txt"), "w") as handle:
        for old, new in sorted(renames.items()):
            handle.write("%s %s\n" % (old, new))
    print("find nets: %d taps, %d renamed, %d failed" % (len(taps), sum(o != n for o, n in renames.items()), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
