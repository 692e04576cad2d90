#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py   placed design against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0
SOUTH_EDGE_RATIO = 1.6
RATIO_TOLERANCE = 0.005
PIN_CHANNEL_MIN_UM = 8.0
CORRIDOR_DENSITY_MAX_PCT = 50.0
SCAN_CHAINS = 16
CLK_CHAINS = 15
CHAIN_BALANCE = 0.10
BOTTOM_LAYER = "M2"
TOP_LAYER = "M7"
FORBIDDEN_LAYERS = ("M8", "M9", "Pad")
NORTH_PREFIXES = ("reg_", "scan_")

# Spare flip-flops stay off the chains with SE tied low, and
# flow/check_spares.py holds them to their own plan.
SPARE_PREFIX = "spare_"

# scan_en reaching more SE pins than this directly has no buffer tree
SCAN_ENABLE_DIRECT_MAX = 64

# Compact derivative
BAND_RAISE_MAX_UM = 1.89
PORT_REGISTER_MAX_UM = 10.0
CENTRE_PREFIXES = ("u_store.", "u_remap.")

# The derivatives keep revision 2's pin order, and their level settings
# are read over the base's. The compact one has a band of its own. The
# low-power and eleven-macro ones keep the base's die and corridor, and
# their pin records must hold revision 2's places.
PROFILES = {
    "base": {"utilization": UTILIZATION_PCT, "level_settings": None, "revision": 1,
             "macros": "flow/bhangra_css.macros", "pins": "flow/bhangra_css.pins"},
    "compact": {"utilization": 65.0, "level_settings": "flow/settings_compact.tcl", "revision": 2,
                "macros": "flow/bhangra_css_compact.macros", "pins": "flow/bhangra_css_compact.pins",
                "band": True, "port_registers": True},
    "lp": {"utilization": UTILIZATION_PCT, "level_settings": "flow/settings_lp.tcl", "revision": 2,
           "macros": "flow/bhangra_css_lp.macros", "pins": "flow/bhangra_css_lp.pins",
           "port_registers": True, "die_in_sites": True, "reference_pins": "eco/bhangra_css.pins"},
    "m11": {"utilization": UTILIZATION_PCT, "level_settings": "flow/settings_m11.tcl", "revision": 2,
            "macros": "flow/bhangra_css_m11.macros", "pins": "flow/bhangra_css_m11.pins",
            "port_registers": True, "die_in_sites": True, "reference_pins": "eco/bhangra_css.pins",
            "macro_count": 11},
}

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
PIN_SIDE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
EPSILON = 1e-6


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_settings(path, level=None):
    settings = {}
    for name in (path, level):
        if name is None:
            continue
        for line in open(name):
            match = re.match(r"\s*set\s+([A-Z_0-9]+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    settings["PLATFORM_DIR"] = flow_home + "/platforms/asap7"
    return settings


def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and not masters[name]["class"]:
            masters[name]["class"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = "INPUT"
        elif words[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def statements(text, section):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": defaultdict(list), "directions": {}, "blockages": [],
              "nets": {}, "rows": [], "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units

    def um(value):
        return float(value) / units

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not die:
        raise SystemExit(f"{path}: the die is not one rectangle")
    design["die"] = tuple(um(value) for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((um(x), um(y), um(x + count_x * step_x)))

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (um(words[index + 2]), um(words[index + 3]), words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}

    for words in statements(text, "PINS"):
        name = words[1]
        if "DIRECTION" in words:
            design["directions"][name] = words[words.index("DIRECTION") + 1]
        layer = None
        box = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [um(words[index + 3]), um(words[index + 4]), um(words[index + 7]), um(words[index + 8])]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and box is not None:
                x, y = um(words[index + 2]), um(words[index + 3])
                design["pins"][name].append({"layer": layer, "x": x + (box[0] + box[2]) / 2.0,
                                             "y": y + (box[1] + box[3]) / 2.0})

    for words in statements(text, "BLOCKAGES"):
        if words[1] != "PLACEMENT":
            continue
        rect = words.index("RECT")
        design["blockages"].append({"kind": words[2:rect],
                                    "box": tuple(um(words[rect + i]) for i in (2, 3, 6, 7))})

    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW", "SHIELD", "COVER") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])

    for words in statements(text, "NETS"):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
    return design


def read_records(path):
    records = []
    for line in open(path):
        if line.strip() and not line.lstrip().startswith("#"):
            records.append(line.split())
    return records


# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

class Results:
    def __init__(self):
        self.failures = 0

    def check(self, group, passed, detail):
        print(f"{'pass' if passed else 'FAIL':<5} {group:<12} {detail}")
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def component_box(component, masters):
    x, y, orient, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if ORIENTATIONS.get(orient, orient) in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def macro_gaps(name, boxes, core):
    box = boxes[name]
    gaps = {"west": box[0] - core[0], "east": core[2] - box[2],
            "south": box[1] - core[1], "north": core[3] - box[3]}
    for other, near in boxes.items():
        if other == name:
            continue
        across_x = near[1] < box[3] - EPSILON and box[1] < near[3] - EPSILON
        across_y = near[0] < box[2] - EPSILON and box[0] < near[2] - EPSILON
        if across_x and near[2] <= box[0] + EPSILON:
            gaps["west"] = min(gaps["west"], box[0] - near[2])
        if across_x and near[0] >= box[2] - EPSILON:
            gaps["east"] = min(gaps["east"], near[0] - box[2])
        if across_y and near[3] <= box[1] + EPSILON:
            gaps["south"] = min(gaps["south"], box[1] - near[3])
        if across_y and near[1] >= box[3] - EPSILON:
            gaps["north"] = min(gaps["north"], near[1] - box[3])
    return gaps


def stream_order(prefix):
    order = [f"{prefix}_valid"]
    for bit in range(11, -1, -1):
        order += [f"{prefix}_i[{bit}]", f"{prefix}_q[{bit}]"]
    return order


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["directions"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = design["components"][inst]["master"]
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def is_buffer(self, inst):
        return re.match(r"(BUF|HB)", self.master(inst)) is not None

    def is_inverter(self, inst):
        return re.match(r"(INV|CKINV)", self.master(inst)) is not None

    # port behind buffers, inverters and clock gates, and the inversions
    def source(self, net, depth=0):
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None, 0
        inst, pin = driver
        if inst == "PIN":
            return pin, 0
        master = self.master(inst)
        if re.match(r"(BUF|HB)", master):
            return self.source(self.net_of.get((inst, "A")), depth + 1)
        if re.match(r"(INV|CKINV)", master):
            port, inversions = self.source(self.net_of.get((inst, "A")), depth + 1)
            return port, inversions + 1
        if master.startswith("ICG"):
            return self.source(self.net_of.get((inst, "CLK")), depth + 1)
        return None, 0

    def reached(self, net, depth=0):
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN" or pin == "SI":
                found.append((inst, pin))
            elif (self.is_buffer(inst) or self.is_inverter(inst)) and depth < 64:
                found += self.reached(self.net_of.get((inst, "Y")), depth + 1)
        return found

    def is_register(self, inst):
        master = self.masters[self.master(inst)]
        return "CLK" in master["pins"] and master["class"] != "BLOCK" and not self.master(inst).startswith("ICG")

    # register behind buffers and inverters
    def driving_register(self, net, depth=0):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN" or depth > 64:
            return None
        inst = driver[0]
        if self.is_buffer(inst) or self.is_inverter(inst):
            return self.driving_register(self.net_of.get((inst, "A")), depth + 1)
        return inst if self.is_register(inst) else None

    # registers whose D is reached through buffers and inverters
    def loaded_registers(self, net, depth=0):
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                continue
            if (self.is_buffer(inst) or self.is_inverter(inst)) and depth < 64:
                found += self.loaded_registers(self.net_of.get((inst, "Y")), depth + 1)
            elif pin == "D" and self.is_register(inst):
                found.append(inst)
        return found


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_settings(results, settings, utilization=UTILIZATION_PCT):
    results.check("settings", float(settings["CORE_UTILIZATION"]) == utilization,
                  f"target utilization {settings['CORE_UTILIZATION']} %")
    results.check("settings", float(settings["ASPECT_SOUTH_EDGE"]) == SOUTH_EDGE_RATIO,
                  f"south edge over depth {settings['ASPECT_SOUTH_EDGE']}")
    results.check("settings", settings["MIN_ROUTING_LAYER"] == BOTTOM_LAYER
                  and settings["MAX_ROUTING_LAYER"] == TOP_LAYER,
                  f"routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    results.check("settings", settings["TOP_SUPPLY_LAYER"] == TOP_LAYER,
                  f"top supply layer {settings['TOP_SUPPLY_LAYER']}")
    results.check("settings", float(settings["PIN_CHANNEL"]) >= PIN_CHANNEL_MIN_UM,
                  f"pin channel {settings['PIN_CHANNEL']} um")
    results.check("settings", float(settings["CORRIDOR_MAX_DENSITY"]) <= CORRIDOR_DENSITY_MAX_PCT,
                  f"corridor density cap {settings['CORRIDOR_MAX_DENSITY']} %")
    results.check("settings", int(settings["SCAN_CHAINS_CLK"]) == CLK_CHAINS,
                  f"clk chains {settings['SCAN_CHAINS_CLK']}")


# Fill and decap cells take the space that nothing else uses, so they
# count neither in utilization nor in the corridor's density.
def is_fill(component):
    return component["master"].startswith(("FILLER", "DECAP"))


def check_outline(results, design, masters, core, target=UTILIZATION_PCT):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    results.check("outline", abs(ratio - SOUTH_EDGE_RATIO) <= RATIO_TOLERANCE * SOUTH_EDGE_RATIO,
                  f"die {width:.3f} x {height:.3f} um, south edge over depth {ratio:.4f}")
    area = 0.0
    for component in design["components"].values():
        if component["place"] is not None and not is_fill(component):
            box = component_box(component, masters)
            area += (box[2] - box[0]) * (box[3] - box[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    results.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.2f} % of the core (cells, taps and macros)")
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    results.check("utilization", not unplaced, f"{len(unplaced)} unplaced cells {unplaced[:3]}")


def check_macros(results, design, masters, core, settings, record, count=13):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    boxes = {plain(name): component_box(component, masters) for name, component in macros.items()}
    places = [row for row in record if len(row) == 6]
    gaps = [row for row in record if len(row) == 4]
    results.check("macros", len(boxes) == len(places) == count,
                  f"{len(boxes)} macros placed, {len(places)} recorded, {count} planned")

    site = float(settings["SITE_WIDTH"])
    row_height = float(settings["ROW_HEIGHT"])
    for name, master, x, y, orient, side in places:
        component = macros.get(name)
        if component is None:
            results.check("macros", False, f"{name} is recorded but not placed")
            continue
        placed_x, placed_y, placed_orient, status = component["place"]
        placed_orient = ORIENTATIONS.get(placed_orient, placed_orient)
        same = (abs(placed_x - float(x)) < 0.0005 and abs(placed_y - float(y)) < 0.0005
                and placed_orient == orient and component["master"] == master and status == "FIXED")
        results.check("macros", same, f"{name} at {placed_x:.3f} {placed_y:.3f} {placed_orient}"
                      f" {status.lower()}, recorded {x} {y} {orient}")
        on_grid = (abs(round((placed_x - core[0]) / site) * site - (placed_x - core[0])) < 0.0005
                   and abs(round((placed_y - core[1]) / row_height) * row_height - (placed_y - core[1])) < 0.0005)
        results.check("macros", on_grid, f"{name} on the placement grid")

    for name, side, gap, neighbour in gaps:
        if name not in boxes:
            continue
        measured = macro_gaps(name, boxes, core)[side]
        results.check("gaps", abs(measured - float(gap)) < 0.0005,
                      f"{name} {side} {measured:.3f} um, recorded {gap} to {neighbour}")

    by_name = {plain(name): component for name, component in macros.items()}
    for name, box in boxes.items():
        orient = ORIENTATIONS.get(by_name[name]["place"][2])
        side = PIN_SIDE.get(orient)
        channel = macro_gaps(name, boxes, core).get(side, 0.0)
        results.check("channels", side is not None and channel >= PIN_CHANNEL_MIN_UM,
                      f"{name} pins face {side}, channel {channel:.3f} um")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        results.check("macros", inside, f"{name} inside the core")
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b]) > 0]
    results.check("macros", not overlapping, f"overlapping macros {overlapping}")
    return boxes


def placed_density(design, masters, box):
    used = 0.0
    for component in design["components"].values():
        if component["place"] is not None and not is_fill(component):
            used += overlap(component_box(component, masters), box)
    return 100.0 * used / ((box[2] - box[0]) * (box[3] - box[1]))


def south_west_blockages(design, core):
    return [blockage for blockage in design["blockages"]
            if abs(blockage["box"][0] - core[0]) < 0.001 and abs(blockage["box"][1] - core[1]) < 0.001]


def check_keepouts(results, design, masters, core, settings, boxes, revision, band=False):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    intruders = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK" or component["place"] is None:
            continue
        box = component_box(component, masters)
        for macro, macro_box in boxes.items():
            halo = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
            if overlap(box, halo) > 1e-6:
                intruders.append((plain(name), macro))
    results.check("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:3]}")
    if band:
        check_band(results, design, masters, core, settings, boxes)
        return

    first_input = min(pin["x"] for pin in design["pins"].get("in_valid", [{"x": 0.0}]))
    corridor_top = core[1] + float(settings["CORRIDOR_HEIGHT"])
    corridors = [blockage["box"] for blockage in south_west_blockages(design, core)]
    results.check("corridor", len(corridors) == 1, f"{len(corridors)} blockages at the south-west corner")
    if len(corridors) != 1:
        return
    corridor = corridors[0]
    reaches = abs(corridor[3] - corridor_top) < 0.3 and first_input - 2.0 <= corridor[2] <= first_input
    results.check("corridor", reaches, f"band {corridor[0]:.3f} {corridor[1]:.3f} to {corridor[2]:.3f}"
                  f" {corridor[3]:.3f} um, input bus from {first_input:.3f} um")
    density = placed_density(design, masters, corridor)
    results.check("corridor", density < CORRIDOR_DENSITY_MAX_PCT, f"density {density:.1f} %")
    south_west = sorted(plain(name) for name, shapes in design["pins"].items() for pin in shapes
                        if pin["y"] < 1.0 and pin["x"] < first_input - 0.001)
    if revision == 2:
        results.check("corridor", south_west == sorted(stream_order("out")),
                      f"{len(south_west)} pins west of the input bus, the 25 of the output bus")
    else:
        results.check("corridor", not south_west, f"pins west of the input bus {south_west}")


# The band under the west column holds the output registers. East of
# the input bus it is given back, so those columns stand on the core's
# south edge. A column may rise up to 7 rows to put its pins on M4 tracks.
def check_band(results, design, masters, core, settings, boxes):
    inputs = design["pins"].get("in_valid")
    if not inputs:
        results.check("band", False, "in_valid is not placed, so the input bus has no west end")
        return
    first_input = min(pin["x"] for pin in inputs)
    band_height = float(settings["CORRIDOR_HEIGHT"])
    pitch = float(settings["PIN_PITCH"])
    track = float(settings["PIN_TRACK_PITCH"])
    cap = float(settings["CORRIDOR_MAX_DENSITY"])

    # blockage
    blockages = south_west_blockages(design, core)
    results.check("band", len(blockages) == 1, f"{len(blockages)} blockages at the south-west corner")
    if len(blockages) == 1:
        kind = blockages[0]["kind"]
        band = blockages[0]["box"]
        # The layout writes the capped blockage as SOFT without its value,
        # so the cap itself is held by the measured density below.
        capped = "SOFT" in kind or "PARTIAL" in kind
        if "PARTIAL" in kind:
            capped = float(kind[kind.index("PARTIAL") + 1]) <= cap
        results.check("band", capped, f"blockage kind {' '.join(kind) or 'hard'}, cap {cap:g} %")
        reaches = (abs(band[3] - band[1] - band_height) < 0.3
                   and abs(band[2] - (first_input - pitch)) <= track)
        results.check("band", reaches, f"band {band[0]:.3f} {band[1]:.3f} to {band[2]:.3f} {band[3]:.3f} um,"
                      f" input bus from {first_input:.3f} um")
        density = placed_density(design, masters, band)
        results.check("band", density < cap, f"density {density:.1f} %, cap {cap:g} %")

    # macro feet
    west = {name: box for name, box in boxes.items() if box[2] <= first_input + EPSILON}
    for name, box in sorted(boxes.items()):
        rise = box[1] - core[1]
        beneath = sorted(other for other, near in boxes.items() if other != name and near[3] <= box[1] + EPSILON
                         and near[0] < box[2] - EPSILON and box[0] < near[2] - EPSILON)
        stands = f" on {beneath[0]}" if beneath else ""
        if name in west:
            ceiling = float("inf") if beneath else band_height + BAND_RAISE_MAX_UM
            results.check("band", band_height - EPSILON <= rise <= ceiling + EPSILON,
                          f"{name} {rise:.3f} um above the core, west column{stands}")
        elif name.startswith(CENTRE_PREFIXES):
            continue
        elif box[0] >= first_input - EPSILON:
            ceiling = float("inf") if beneath else BAND_RAISE_MAX_UM
            results.check("band", rise <= ceiling + EPSILON,
                          f"{name} {rise:.3f} um above the core, east of the input bus{stands}")
        else:
            results.check("band", False, f"{name} spans the input bus at {first_input:.3f} um")

    # output bus
    south_west = sorted(plain(name) for name, shapes in design["pins"].items() for pin in shapes
                        if pin["y"] < 1.0 and pin["x"] < first_input - 0.001)
    results.check("band", south_west == sorted(stream_order("out")),
                  f"{len(south_west)} pins west of the input bus, the 25 of the output bus")
    column_east = max((box[2] for box in west.values()), default=None)
    if column_east is None:
        results.check("band", False, "no macro west of the input bus")
        return
    outputs = [pin["x"] for name in stream_order("out") for pin in design["pins"].get(name, [])]
    under = len(outputs) == 25 and all(core[0] <= x <= column_east for x in outputs)
    span = f"from {min(outputs):.3f} to {max(outputs):.3f} um" if outputs else "not placed"
    results.check("band", under, f"{len(outputs)} output pins {span}, west column to {column_east:.3f} um")


# Every stream port is registered at its pin, the distance taken as x
# plus y from the pin's centre to the register's origin.
def check_port_registers(results, design, masters):
    netlist = Netlist(design, masters)
    for port in stream_order("out") + stream_order("in"):
        shapes = design["pins"].get(port)
        net = netlist.net_of.get(("PIN", port))
        if port.startswith("out"):
            registers = [netlist.driving_register(net)] if net is not None else []
        else:
            registers = netlist.loaded_registers(net) if net is not None else []
        registers = [name for name in registers
                     if name is not None and design["components"][name]["place"] is not None]
        if not shapes or not registers:
            results.check("registers", False, f"{port}: no placed register behind buffers and inverters")
            continue
        pin = shapes[0]
        distance, register = max((abs(design["components"][name]["place"][0] - pin["x"])
                                  + abs(design["components"][name]["place"][1] - pin["y"]), name)
                                 for name in registers)
        results.check("registers", distance <= PORT_REGISTER_MAX_UM,
                      f"{port} to {plain(register)} {distance:.3f} um")


# The die is the one that the settings fix in sites and rows.
def check_die(results, design, settings):
    die = design["die"]
    margin = float(settings["CORE_MARGIN"])
    width = int(settings["CORE_SITES"]) * float(settings["SITE_WIDTH"]) + 2 * margin
    height = int(settings["CORE_ROWS"]) * float(settings["ROW_HEIGHT"]) + 2 * margin
    results.check("outline", abs(die[2] - die[0] - width) < 0.0005 and abs(die[3] - die[1] - height) < 0.0005,
                  f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {settings['CORE_SITES']} sites by"
                  f" {settings['CORE_ROWS']} rows give {width:.3f} x {height:.3f} um")


# A level's own pin record holds the places of an earlier record.
def check_pin_records(results, record, reference, reference_path):
    own = {row[2]: tuple(row[3:6]) for row in record}
    earlier = {row[2]: tuple(row[3:6]) for row in reference}
    differ = sorted(name for name in set(own) | set(earlier) if own.get(name) != earlier.get(name))
    results.check("pins", not differ, f"{len(own)} pins recorded, {len(differ)} off the places of"
                  f" {reference_path} {differ[:4]}")


def check_pins(results, design, record, revision):
    die = design["die"]
    placed = {}
    for name, shapes in design["pins"].items():
        for pin in shapes:
            if name in ("VDD", "VSS"):
                continue
            distances = {"south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"]),
                         "west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"])}
            placed[plain(name)] = (min(distances, key=distances.get), pin["x"], pin["y"], pin["layer"])
    recorded = {row[2]: (row[0], int(row[1]), float(row[3]), float(row[4]), row[5]) for row in record}
    results.check("pins", set(placed) == set(recorded),
                  f"{len(placed)} pins placed, {len(recorded)} recorded,"
                  f" differ {sorted(set(placed) ^ set(recorded))[:4]}")
    for edge in ("south", "north", "west", "east"):
        order = [name for name, _ in sorted(((name, value) for name, value in placed.items()
                                             if value[0] == edge), key=lambda item: (item[1][1], item[1][2]))]
        expected = [name for name, _ in sorted(((name, value) for name, value in recorded.items()
                                                if value[0] == edge), key=lambda item: item[1][1])]
        results.check("pins", order == expected, f"{edge} edge order of {len(order)} pins as recorded")
    moved = [name for name, value in placed.items() if name in recorded
             and (abs(value[1] - recorded[name][2]) > 0.0005 or abs(value[2] - recorded[name][3]) > 0.0005
                  or value[3] != recorded[name][4])]
    results.check("pins", not moved, f"{len(moved)} pins off their recorded place {moved[:4]}")

    south = [name for name, _ in sorted(((name, value) for name, value in placed.items()
                                         if value[0] == "south"), key=lambda item: item[1][1])]
    # Revision 2 moves the output bus west of the input bus, order kept.
    spine = stream_order("in") + ["blk_strobe", "clk", "rst_n"] + stream_order("out")
    if revision == 2:
        spine = stream_order("out") + stream_order("in") + ["blk_strobe", "clk", "rst_n"]
    results.check("pins", south == spine, f"south edge in the spine's order of revision {revision}")
    north = [name for name, value in placed.items() if value[0] == "north"]
    results.check("pins", all(name.startswith(NORTH_PREFIXES) for name in north)
                  and all(name in north for name in placed if name.startswith(NORTH_PREFIXES)),
                  f"north edge holds the register port and scan, {len(north)} pins")
    centre = (die[0] + die[2]) / 2.0
    if "clk" in placed:
        results.check("pins", abs(placed["clk"][1] - centre) <= 1.0,
                      f"clk at {placed['clk'][1]:.3f} um, centre {centre:.3f} um")


def check_scan(results, design, masters, used_spares=False):
    netlist = Netlist(design, masters)
    plain_flops = [name for name, component in design["components"].items()
                   if component["master"].startswith("DFFHQN")]
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters[component["master"]]["pins"] and "SE" in masters[component["master"]]["pins"]
                  and not name.startswith(SPARE_PREFIX)}
    # A spare flip-flop whose D no longer comes from its cluster's tie
    # is a functional register, and joins the chains on its clock.
    if used_spares:
        taken = set()
        for name, component in design["components"].items():
            if not name.startswith(SPARE_PREFIX) or "SI" not in masters[component["master"]]["pins"]:
                continue
            driver = netlist.driver.get(netlist.net_of.get((name, "D")))
            if driver is None or driver[0] == "PIN" \
                    or not design["components"][driver[0]]["master"].startswith("TIELO"):
                taken.add(name)
        results.check("scan", bool(taken), f"{len(taken)} spare flip-flops taken into use")
        scan_flops |= taken
    results.check("scan", not plain_flops and scan_flops,
                  f"{len(scan_flops)} scan flip-flops, {len(plain_flops)} plain ones left")
    off_enable = []
    for name in scan_flops:
        port, inversions = netlist.source(netlist.net_of.get((name, "SE")))
        if port != "scan_en" or inversions % 2:
            off_enable.append(name)
    results.check("scan", not off_enable, f"{len(off_enable)} SE pins not fed from scan_en with its own"
                  f" polarity {off_enable[:3]}")
    enable_net = netlist.net_of.get(("PIN", "scan_en"))
    direct = sum(1 for inst, pin in netlist.loads.get(enable_net, []) if pin == "SE")
    results.check("scan", direct <= SCAN_ENABLE_DIRECT_MAX, f"scan_en drives {direct} SE pins without a buffer")

    # spare flip-flops that an earlier change put on a chain count by their clock too
    spare_flops = {name for name, component in design["components"].items()
                   if name.startswith(SPARE_PREFIX) and "SI" in masters[component["master"]]["pins"]}
    clocks = {name: netlist.source(netlist.net_of.get((name, "CLK")))[0] for name in scan_flops | spare_flops}
    chained = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            reached = netlist.reached(net)
            shift_inputs = [inst for inst, pin in reached if pin == "SI"]
            ports = [pin for inst, pin in reached if inst == "PIN"]
            if f"scan_out[{chain}]" in ports and not shift_inputs:
                ended = True
                break
            if len(shift_inputs) != 1:
                break
            flops.append(shift_inputs[0])
            net = netlist.net_of.get((shift_inputs[0], "QN"))
        lengths.append(len(flops))
        for flop in flops:
            chained.setdefault(flop, []).append(chain)
        results.check("chains", ended and flops, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}]"
                      f" through {len(flops)} flip-flops")
        want = "reg_clk" if chain == SCAN_CHAINS - 1 else "clk"
        mixed = [flop for flop in flops if clocks.get(flop) != want]
        results.check("chains", not mixed, f"chain {chain} holds {want} registers only, {len(mixed)} others")
        if flops:
            last = plain(flops[-1])
            results.check("chains", not re.search(r"(^|[./])meta(\[|\$|$)", last),
                          f"chain {chain} ends on {last}")
    unchained = scan_flops - set(chained)
    doubled = [flop for flop, chains in chained.items() if len(chains) > 1]
    results.check("chains", not unchained and not doubled,
                  f"{len(unchained)} scan flip-flops on no chain, {len(doubled)} on two")
    clk_lengths = lengths[:CLK_CHAINS]
    balanced = min(clk_lengths) > 0 and max(clk_lengths) <= (1.0 + CHAIN_BALANCE) * min(clk_lengths)
    results.check("chains", balanced, f"clk chains from {min(clk_lengths)} to {max(clk_lengths)}")
    reg_flops = [name for name, clock in clocks.items() if clock == "reg_clk"]
    results.check("chains", lengths[-1] == len(reg_flops),
                  f"chain 15 holds {lengths[-1]} of {len(reg_flops)} reg_clk registers")


def check_layers(results, design):
    used = set(design["special_layers"])
    for name, shapes in design["pins"].items():
        used.update(pin["layer"] for pin in shapes)
    results.check("layers", not used.intersection(FORBIDDEN_LAYERS),
                  f"layers in use {sorted(used)}")
    supply = {pin["layer"] for name in ("VDD", "VSS") for pin in design["pins"].get(name, [])}
    results.check("layers", supply == {TOP_LAYER}, f"supply pins on {sorted(supply)}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("--profile", choices=sorted(PROFILES), default="base")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="read after --settings, its lines winning")
    parser.add_argument("--pins")
    parser.add_argument("--macros")
    parser.add_argument("--revision", type=int, choices=[1, 2])
    parser.add_argument("--used-spares", action="store_true",
                        help="spare flip-flops taken into use are registers on the chains")
    arguments = parser.parse_args()

    profile = PROFILES[arguments.profile]
    if profile["revision"] == 2 and arguments.revision == 1:
        parser.error(f"the {arguments.profile} profile keeps revision 2's pin order")
    revision = arguments.revision or profile["revision"]
    level_settings = arguments.level_settings or profile["level_settings"]
    pins = arguments.pins or profile["pins"]
    macros = arguments.macros or profile["macros"]

    paths = [arguments.def_file, arguments.settings, pins, macros]
    if level_settings is not None:
        paths.insert(2, level_settings)
    if "reference_pins" in profile:
        paths.append(profile["reference_pins"])
    for path in paths:
        if not os.path.isfile(path):
            print(f"FAIL  input        {path} is missing")
            return 1

    settings = read_settings(arguments.settings, level_settings)
    masters = {}
    lef_dir = settings["PLATFORM_DIR"] + "/lef"
    for vt in ("L", "R", "SL"):
        read_lef(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef", masters)
    for master in settings["MACRO_MASTERS"].strip("{}").split():
        read_lef(f"{lef_dir}/{master}.lef", masters)
    design = read_def(arguments.def_file)
    # A master outside the level's macro set is read from the kit, so
    # that the checks below can measure it, and fails here.
    foreign = sorted({component["master"] for component in design["components"].values()} - set(masters))
    for master in foreign:
        if os.path.isfile(f"{lef_dir}/{master}.lef"):
            read_lef(f"{lef_dir}/{master}.lef", masters)
    margin = float(settings["CORE_MARGIN"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    rows = design["rows"]

    results = Results()
    results.check("masters", not foreign, f"{len(foreign)} masters outside the level's cells and macros {foreign[:3]}")
    results.check("rows", rows and abs(min(r[0] for r in rows) - core[0]) < 0.001
                  and abs(min(r[1] for r in rows) - core[1]) < 0.001
                  and abs(max(r[2] for r in rows) - core[2]) < 0.001
                  and abs(max(r[1] for r in rows) + float(settings["ROW_HEIGHT"]) - core[3]) < 0.001,
                  f"rows fill the core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    check_settings(results, settings, profile["utilization"])
    check_outline(results, design, masters, core, profile["utilization"])
    if profile.get("die_in_sites"):
        check_die(results, design, settings)
    boxes = check_macros(results, design, masters, core, settings, read_records(macros),
                         profile.get("macro_count", 13))
    check_keepouts(results, design, masters, core, settings, boxes, revision, profile.get("band", False))
    check_pins(results, design, read_records(pins), revision)
    if "reference_pins" in profile:
        check_pin_records(results, read_records(pins), read_records(profile["reference_pins"]),
                          profile["reference_pins"])
    if profile.get("port_registers"):
        check_port_registers(results, design, masters)
    check_scan(results, design, masters, arguments.used_spares)
    check_layers(results, design)

    print(f"floorplan check: {results.failures} failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
