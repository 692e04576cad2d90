#!/usr/bin/env python3
# ------------------------------------------------------------------
# change_map.py   picture of revision 4's new cells and wires
# ------------------------------------------------------------------

import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rev3"))
from check_floorplan import component_box, read_def, read_lef, read_settings  # noqa: E402
from shrink_picture import write_png  # noqa: E402
from spare_map import fill  # noqa: E402
from change_map import routed_paths  # noqa: E402

COLOURS = {
    "background": (255, 255, 255),
    "cell": (222, 228, 236),
    "macro": (120, 120, 120),
    "spare": (150, 150, 150),
    "new": (220, 30, 30),
    "used": (140, 0, 160),
    "M1": (90, 90, 90),
    "M2": (30, 90, 220),
    "M3": (20, 150, 60),
    "M4": (230, 140, 0),
    "M5": (200, 0, 120),
}
WIRE_UM = 0.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of revision 4")
    parser.add_argument("--change", required=True, help="change.csv of the derive step")
    parser.add_argument("--touched", required=True, help="nets whose wires the change took out")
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
    with open(arguments.change, newline="") as handle:
        rows = list(csv.DictReader(handle))
    new = {row["instance"] for row in rows if row["kind"] == "added"}
    used = {row["instance"] for row in rows if row["kind"] == "spare"}
    touched = {line.strip() for line in open(arguments.touched) if line.strip()}

    scale = arguments.scale
    die = design["die"]
    image = numpy.zeros((int(die[3] * scale) + 1, int(die[2] * scale) + 1, 3), numpy.uint8)
    image[:, :] = COLOURS["background"]

    # cells, macros and spares
    for name, component in design["components"].items():
        if component["place"] is None or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name in new or name in used:
            continue
        box = component_box(component, masters)
        if name.startswith("spare_"):
            fill(image, box, scale, COLOURS["spare"])
        elif masters[component["master"]]["class"] == "BLOCK":
            fill(image, box, scale, COLOURS["macro"])
        else:
            fill(image, box, scale, COLOURS["cell"])

    # wires of the touched nets
    wires = 0
    for layer, points in routed_paths(arguments.def_file, touched):
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = WIRE_UM / 2.0
            fill(image, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half),
                 scale, COLOURS.get(layer, COLOURS["M2"]))
            wires += 1

    # new cells and used spares drawn larger, or they would be a pixel
    for names, colour in ((new, "new"), (used, "used")):
        for name in names:
            if name not in design["components"]:
                raise SystemExit(f"{name} is not in {arguments.def_file}")
            box = component_box(design["components"][name], masters)
            fill(image, (box[0] - 0.4, box[1] - 0.4, box[2] + 0.4, box[3] + 0.4), scale, COLOURS[colour])
    write_png(arguments.png, image)
    print(f"change map: {arguments.png}, {len(new)} new cells, {len(used)} used spares, "
          f"{len(touched)} touched nets, {wires} wire pieces")


if __name__ == "__main__":
    main()
