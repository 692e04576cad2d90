#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_map.py   picture of the spare clusters over the floorplan
# ------------------------------------------------------------------

import argparse
import re

import numpy

from check_floorplan import component_box, read_def, read_lef, read_settings
from check_spares import DENSE_UNITS, percentile
from shrink_picture import write_png

COLOURS = {
    "background": (255, 255, 255),
    "row": (226, 230, 236),
    "cell": (150, 170, 200),
    "macro": (90, 90, 90),
    "spare": (220, 30, 30),
    "unit": (20, 110, 40),
}


def fill(image, box, scale, colour):
    height = image.shape[0]
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    image[max(height - y1, 0):max(height - y0, 0), max(x0, 0):max(x1, 0)] = colour


def outline(image, box, scale, colour, width=3):
    x0, y0, x1, y1 = box
    edge = width / scale
    for part in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1),
                 (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        fill(image, part, scale, colour)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = {}
    lef_dir = settings["PLATFORM_DIR"] + "/lef"
    for vt in ("L", "R", "SL"):
        read_lef(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef", masters)
    for master in settings["MACRO_MASTERS"].strip("{}").split():
        read_lef(f"{lef_dir}/{master}.lef", masters)
    design = read_def(arguments.def_file)
    scale = arguments.scale
    die = design["die"]
    image = numpy.zeros((int(die[3] * scale) + 1, int(die[2] * scale) + 1, 3), numpy.uint8)
    image[:, :] = COLOURS["background"]

    # rows, cells and macros, then the clusters on top
    for low, y, high in design["rows"]:
        fill(image, (low, y, high, y + 0.27), scale, COLOURS["row"])
    spares = {}
    for name, component in design["components"].items():
        if component["place"] is None or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = component_box(component, masters)
        if name.startswith("spare_"):
            spares.setdefault(name[:len("spare_c00")], []).append(box)
        elif masters[component["master"]]["class"] == "BLOCK":
            fill(image, box, scale, COLOURS["macro"])
        else:
            fill(image, box, scale, COLOURS["cell"])
    # Each cluster is drawn 1.5 um larger on every side, or it would be
    # a few pixels high.
    for boxes in spares.values():
        grown = (min(b[0] for b in boxes) - 1.5, min(b[1] for b in boxes) - 1.5,
                 max(b[2] for b in boxes) + 1.5, max(b[3] for b in boxes) + 1.5)
        fill(image, grown, scale, COLOURS["spare"])

    # the register boxes of the units with extra clusters
    for unit in DENSE_UNITS:
        places = []
        for name, component in design["components"].items():
            if (re.match(unit + r"[./\\]", name) and component["place"]
                    and "CLK" in masters[component["master"]]["pins"]
                    and not component["master"].startswith("ICG")):
                box = component_box(component, masters)
                places.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        outline(image, (percentile(xs, 0.1), percentile(ys, 0.1), percentile(xs, 0.9), percentile(ys, 0.9)),
                scale, COLOURS["unit"])
    write_png(arguments.png, image)
    print(f"spare map: {arguments.png}, {len(spares)} clusters")


if __name__ == "__main__":
    main()
