#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py   spare-cell clusters against the floorplan plan
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Netlist, Results, component_box, read_def, read_lef, read_settings

# ------------------------------------------------------------------
# Plan of doc/floorplan.rst section 13
# ------------------------------------------------------------------

CLUSTERS = 36
CLUSTER_CELLS = {
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "AOI22x1_ASAP7_75t_L": 1,
    "OAI22x1_ASAP7_75t_L": 1,
    "AO22x1_ASAP7_75t_L": 1,
    "XOR2x2_ASAP7_75t_L": 1,
    "XNOR2x2_ASAP7_75t_L": 1,
    "INVx1_ASAP7_75t_L": 2,
    "INVx4_ASAP7_75t_L": 1,
    "BUFx2_ASAP7_75t_L": 1,
    "BUFx4f_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 2,
    "TIEHIx1_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_L": 1,
}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
CLOCK_PORT = "clk"
CLOCK_PIN = "CLK"
MAX_DISTANCE_UM = 36.0
AREA_SHARE_PCT = (0.8, 1.2)

# Where the register port's, the remap's and the output path's
# registers sit, clusters must stand at least this many times more
# densely than over the whole core.
DENSE_UNITS = ("u_regs", "u_remap", "u_ola")

# output registers that a level places at their pins, apart from u_ola
PORT_REGISTER = r"u_ola[./\\]out_(valid|i|q)\b"
DENSE_FACTOR = 2.0

CLUSTER_NAME = re.compile(r"^spare_c(\d+)_")
EPSILON = 1e-6


# ------------------------------------------------------------------
# ECO table of a metal-only change
# ------------------------------------------------------------------

# Rows of kind 'spare' give a used spare's pins and nets, rows of kind
# 'moved' a pin of another cell that the change put on a new net.
def read_table(path):
    used = {}
    moved = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pins = dict(item.split("=", 1) for item in row["connections"].split())
            target = used if row["kind"] == "spare" else moved
            target[row["instance"]] = {"master": row["cell"], "pins": pins, "function": row["function"]}
    return used, moved


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# Greatest distance, along x plus y, from a point of the row span
# [low, high] at height y to its nearest centre. Between two breaks the
# nearest centre to the left gives x + a and the nearest to the right
# b - x, so the greatest value of the smaller lies where they meet.
def row_greatest(low, high, y, centres):
    breaks = sorted({low, high} | {x for x, _ in centres if low < x < high})
    worst = (0.0, low)
    for left, right in zip(breaks, breaks[1:]):
        west = [abs(y - cy) - cx for cx, cy in centres if cx <= left + EPSILON]
        east = [abs(y - cy) + cx for cx, cy in centres if cx >= right - EPSILON]
        a = min(west) if west else None
        b = min(east) if east else None
        if a is None:
            x = left
        elif b is None:
            x = right
        else:
            x = min(max((b - a) / 2.0, left), right)
        value = min(v for v in (None if a is None else x + a, None if b is None else b - x) if v is not None)
        if value > worst[0]:
            worst = (value, x)
    return worst


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# ------------------------------------------------------------------
# Clock leaf
# ------------------------------------------------------------------

# The clock pin's net must come from the clk port through buffers and
# inverters only, and after the tree through at least one buffer.
def clock_path(netlist, net):
    stages = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None, stages
        inst, pin = driver
        if inst == "PIN":
            return pin, stages
        master = netlist.master(inst)
        if not re.match(r"(BUF|INV|CKINV)", master) or len(stages) > 64:
            return None, stages + [master]
        stages.append(master)
        net = netlist.net_of.get((inst, "A"))


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check(design, masters, stage, results, used=None, moved=None, ports_apart=False, free_flops=False):
    used = used or {}
    moved = moved or {}
    components = design["components"]
    netlist = Netlist(design, masters)
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}

    clusters = defaultdict(list)
    unnamed = []
    for name in spares:
        match = CLUSTER_NAME.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
        else:
            unnamed.append(name)
    results.check("clusters", len(clusters) == CLUSTERS and not unnamed,
                  f"{len(clusters)} clusters of {CLUSTERS}, {len(unnamed)} spare cells outside a cluster")
    wrong = []
    for cluster, names in sorted(clusters.items()):
        counts = Counter(components[name]["master"] for name in names)
        if counts != Counter(CLUSTER_CELLS):
            wrong.append(f"c{cluster:02d}")
    results.check("clusters", not wrong,
                  f"masters and counts of {sum(CLUSTER_CELLS.values())} cells in each cluster,"
                  f" {len(wrong)} differ {wrong[:4]}")
    loose = [name for name, component in spares.items()
             if component["place"] is None or component["place"][3] != "FIXED"]
    results.check("clusters", not loose, f"{len(spares)} spare cells fixed, {len(loose)} not {loose[:3]}")

    # inputs on the cluster's own tie, outputs open
    floating = []
    untied = []
    driving = []
    for name, component in sorted(spares.items()):
        master = component["master"]
        prefix = CLUSTER_NAME.match(name).group(0) if CLUSTER_NAME.match(name) else name
        for pin, direction in masters[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = netlist.net_of.get((name, pin))
            if pin in used.get(name, {}).get("pins", {}):
                continue
            if direction == "OUTPUT":
                if master == TIE_MASTER and pin == TIE_PIN:
                    strangers = [load for load, _ in netlist.loads.get(net, []) if not load.startswith(prefix)]
                    if net is None or strangers:
                        driving.append(f"{name}/{pin}")
                elif net is not None:
                    driving.append(f"{name}/{pin}")
                continue
            if pin == CLOCK_PIN and master.startswith("SDF"):
                continue
            if net is None:
                floating.append(f"{name}/{pin}")
                continue
            source = netlist.driver.get(net)
            if source is None or not source[0].startswith(prefix) or components[source[0]]["master"] != TIE_MASTER:
                untied.append(f"{name}/{pin}")
    results.check("inputs", not floating, f"{len(floating)} spare inputs on no net {floating[:4]}")
    results.check("inputs", not untied, f"{len(untied)} spare inputs not on their cluster's tie {untied[:4]}")
    results.check("outputs", not driving, f"{len(driving)} spare outputs drive a net, or a tie reaches"
                  f" another cluster {driving[:4]}")

    # used spares and moved pins exactly as the table lists them
    if used or moved:
        mismatch = []
        escaped = {key.replace("\\", ""): key for key in components}
        for plain, row in sorted(used.items()) + sorted(moved.items()):
            name = escaped.get(plain, plain)
            component = components.get(name)
            if component is None or component["master"] != row["master"]:
                mismatch.append(f"{name} ({component['master'] if component else 'missing'})")
                continue
            for pin, net in row["pins"].items():
                if netlist.net_of.get((name, pin)) != net:
                    mismatch.append(f"{name}/{pin} on {netlist.net_of.get((name, pin))}, table {net}")
        strangers = [name for name in used if not name.startswith("spare_")]
        results.check("table", not mismatch and not strangers,
                      f"{len(used)} used spares and {len(moved)} moved pins as the table lists them,"
                      f" {len(mismatch) + len(strangers)} differ {(mismatch + strangers)[:4]}")

    # spare flip-flops on clk, at a leaf of the tree once it is built
    flops = [name for name, component in spares.items() if component["master"].startswith("SDF")]
    off_clock = []
    for name in flops:
        port, stages = clock_path(netlist, netlist.net_of.get((name, CLOCK_PIN)))
        leaf = stages and stages[0].startswith("BUF")
        if port != CLOCK_PORT or (stage == "final" and not leaf) or (stage == "placed" and stages):
            off_clock.append(name)
    where = "a buffer of the clock tree" if stage == "final" else "the clk port's net, ahead of the tree"
    results.check("clock", flops and not off_clock,
                  f"{len(flops)} spare flip-flops clocked from {where}, {len(off_clock)} not {off_clock[:3]}")

    # area share and utilization
    def area(component):
        box = component_box(component, masters)
        return (box[2] - box[0]) * (box[3] - box[1])
    spare_area = sum(area(component) for component in spares.values())
    cell_area = sum(area(component) for name, component in components.items()
                    if component["place"] is not None and not name.startswith("spare_")
                    and masters[component["master"]]["class"] != "BLOCK"
                    and not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    results.check("area", AREA_SHARE_PCT[0] <= share <= AREA_SHARE_PCT[1],
                  f"{spare_area:.1f} um2 of spares, {share:.2f} % of {cell_area:.1f} um2 of other"
                  f" standard cells")

    # greatest distance from a site to its nearest cluster
    # With free_flops, a cluster counts only while one of its flip-flops
    # is still unused, so that a later change still finds a register.
    centres = []
    kept = 0
    for names in clusters.values():
        if free_flops and not any(components[name]["master"].startswith("SDF") and name not in used
                                  for name in names):
            continue
        kept += 1
        boxes = [component_box(components[name], masters) for name in names if components[name]["place"]]
        if boxes:
            centres.append(centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                   max(b[2] for b in boxes), max(b[3] for b in boxes))))
    row_height = 0.27
    worst = (0.0, 0.0, 0.0)
    row_area = 0.0
    for low, y, high in design["rows"]:
        row_area += (high - low) * row_height
        if centres:
            value, x = row_greatest(low, high, y + row_height / 2.0, centres)
            if value > worst[0]:
                worst = (value, x, y + row_height / 2.0)
    results.check("distance", centres and worst[0] <= MAX_DISTANCE_UM,
                  f"greatest distance {worst[0]:.1f} um (x plus y) at ({worst[1]:.1f}, {worst[2]:.1f}),"
                  f" limit {MAX_DISTANCE_UM:.1f} um, to the nearest of {kept} clusters"
                  + (" with a free flip-flop" if free_flops else ""))

    # denser at the named units' registers
    overall = len(centres) / row_area if row_area else 0.0
    for unit in DENSE_UNITS:
        places = [centre(component_box(component, masters)) for name, component in components.items()
                  if re.match(unit + r"[./\\]", name) and component["place"]
                  and not (ports_apart and re.match(PORT_REGISTER, name))
                  and CLOCK_PIN in masters[component["master"]]["pins"]
                  and not component["master"].startswith("ICG")]
        if not places:
            results.check("density", False, f"{unit}: no registers found")
            continue
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        box = (percentile(xs, 0.1), percentile(ys, 0.1), percentile(xs, 0.9), percentile(ys, 0.9))
        inside = sum(1 for x, y in centres if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        box_area = max((box[2] - box[0]) * (box[3] - box[1]), EPSILON)
        density = inside / box_area
        results.check("density", density >= DENSE_FACTOR * overall,
                      f"{unit}: {inside} clusters in the box of its {len(places)} registers"
                      f" ({box[0]:.0f}-{box[2]:.0f} x {box[1]:.0f}-{box[3]:.0f} um),"
                      f" {1000 * density:.2f} against {1000 * overall:.2f} a 1,000 um2 overall")
    return clusters


# ------------------------------------------------------------------
# Spare list for metal-only changes
# ------------------------------------------------------------------

def write_list(path, source, design, clusters, used=None, table=None):
    used = used or {}
    with open(path, "w") as output:
        output.write("# spare cells of bhangra_css, written by flow/check_spares.py from\n")
        output.write(f"# {source}; a metal-only change starts from the free ones\n")
        if table:
            output.write(f"# used: as the ECO table {table} lists them\n")
        output.write(f"# {'instance':<26} {'master':<22} {'x_um':>9} {'y_um':>9} orient cluster use\n")
        for cluster, names in sorted(clusters.items()):
            for name in sorted(names):
                x, y, orient, _ = design["components"][name]["place"]
                use = "used" if name in used else "free"
                output.write(f"  {name:<26} {design['components'][name]['master']:<22}"
                             f" {x:9.3f} {y:9.3f} {orient:<6} c{cluster:02d}     {use}\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["placed", "final"], default="final")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="a level's settings, read after --settings")
    parser.add_argument("--list", help="spare list to write when every item passes")
    parser.add_argument("--table", help="ECO table of a metal-only change that uses spares")
    parser.add_argument("--port-registers-apart", action="store_true",
                        help="leave the output registers at their pins out of u_ola's register box")
    parser.add_argument("--free-flops", action="store_true",
                        help="measure distance only to clusters that keep an unused flip-flop")
    arguments = parser.parse_args()

    inputs = [arguments.def_file, arguments.settings] + ([arguments.table] if arguments.table else [])
    for path in inputs + ([arguments.level_settings] if arguments.level_settings else []):
        if not os.path.isfile(path):
            print(f"FAIL  input        {path} is missing")
            return 1
    settings = read_settings(arguments.settings, arguments.level_settings)
    masters = {}
    lef_dir = settings["PLATFORM_DIR"] + "/lef"
    for vt in ("L", "R", "SL"):
        read_lef(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef", masters)
    for master in settings["MACRO_MASTERS"].strip("{}").split():
        read_lef(f"{lef_dir}/{master}.lef", masters)
    design = read_def(arguments.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL  input        masters without a view {unknown[:4]}")
        return 1

    used, moved = read_table(arguments.table) if arguments.table else ({}, {})
    if arguments.table and not used:
        print(f"FAIL  input        no used spare in {arguments.table}")
        return 1
    results = Results()
    clusters = check(design, masters, arguments.stage, results, used, moved, arguments.port_registers_apart,
                     arguments.free_flops)
    print(f"spare check: {results.failures} failed")
    if results.failures:
        return 1
    if arguments.list:
        write_list(arguments.list, arguments.def_file, design, clusters, used, arguments.table)
        print(f"spare list: {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
