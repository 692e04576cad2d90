#!/usr/bin/env python3
# ------------------------------------------------------------------
# change_map.py   picture of revision 3's new wires and used spares
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_floorplan import component_box, read_def, read_lef, read_settings  # noqa: E402
from shrink_picture import write_png  # noqa: E402
from spare_map import fill  # noqa: E402

COLOURS = {
    "background": (255, 255, 255),
    "cell": (222, 228, 236),
    "macro": (120, 120, 120),
    "spare": (150, 150, 150),
    "used": (220, 30, 30),
    "M2": (30, 90, 220),
    "M3": (20, 150, 60),
    "cut": (230, 140, 0),
}
WIRE_UM = 0.25


def routed_paths(def_file, names):
    """(layer, points) of every wire of the named nets."""
    text = open(def_file).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    paths = []
    for statement in re.split(r"(?m)^\s*- ", body)[1:]:
        if statement.split()[0].replace("\\", "") not in names:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){2,})", statement):
            coordinates = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points):
                x = coordinates[-1][0] if x == "*" else int(x) / 1000.0
                y = coordinates[-1][1] if y == "*" else int(y) / 1000.0
                coordinates.append((x, y))
            paths.append((layer, coordinates))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="revision 3's final DEF")
    parser.add_argument("--routed", required=True, help="the router's scratch DEF")
    parser.add_argument("--table", required=True)
    parser.add_argument("--cuts", required=True, help="cut_map.txt of the freeze step")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("png")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = {}
    lef_dir = settings["PLATFORM_DIR"] + "/lef"
    for vt in ("L", "R", "SL"):
        read_lef(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef", masters)
    for master in settings["MACRO_MASTERS"].strip("{}").split():
        read_lef(f"{lef_dir}/{master}.lef", masters)
    design = read_def(arguments.def_file)
    with open(arguments.table, newline="") as handle:
        used = {row["instance"] for row in csv.DictReader(handle) if row["kind"] == "spare"}

    scale = arguments.scale
    die = design["die"]
    image = numpy.zeros((int(die[3] * scale) + 1, int(die[2] * scale) + 1, 3), numpy.uint8)
    image[:, :] = COLOURS["background"]

    # cells, macros and spares
    for name, component in design["components"].items():
        if component["place"] is None or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = component_box(component, masters)
        if name in used:
            continue
        if name.startswith("spare_"):
            fill(image, box, scale, COLOURS["spare"])
        elif masters[component["master"]]["class"] == "BLOCK":
            fill(image, box, scale, COLOURS["macro"])
        else:
            fill(image, box, scale, COLOURS["cell"])

    # the router's wires: new nets, branches and nets routed again
    text = open(arguments.routed).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    names = {statement.split()[0].replace("\\", "") for statement in re.split(r"(?m)^\s*- ", body)[1:]}
    wires = 0
    for layer, points in routed_paths(arguments.routed, names):
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = WIRE_UM / 2.0
            fill(image, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half),
                 scale, COLOURS.get(layer, COLOURS["M2"]))
            wires += 1

    # used spares and cut vias drawn larger, or they would be a pixel
    for name in used:
        box = component_box(design["components"][name], masters)
        fill(image, (box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6), scale, COLOURS["used"])
    cuts = 0
    for line in open(arguments.cuts):
        if line.strip():
            x, y = int(line.split()[1]) / 1000.0, int(line.split()[2]) / 1000.0
            fill(image, (x - 0.5, y - 0.5, x + 0.5, y + 0.5), scale, COLOURS["cut"])
            cuts += 1
    write_png(arguments.png, image)
    print(f"change map: {arguments.png}, {len(used)} used spares, {wires} wire pieces, {cuts} cut vias")


if __name__ == "__main__":
    main()
