#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py   picture of the global routing heat map
# ------------------------------------------------------------------

import argparse
import sys

import numpy

from check_floorplan import component_box, read_def, read_lef, read_settings
from shrink_picture import write_png


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--heatmap", required=True, help="x0,y0,x1,y1,value table in um and %%")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="a level's settings, read after --settings")
    parser.add_argument("--macros", type=int, default=13, help="macros the layout must hold")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, arguments.level_settings)
    masters = {}
    for master in settings["MACRO_MASTERS"].strip("{}").split():
        read_lef(f"{settings['PLATFORM_DIR']}/lef/{master}.lef", masters)
    design = read_def(arguments.def_file)
    macros = [component_box(component, masters) for component in design["components"].values()
              if component["master"] in masters and component["place"] is not None]
    if len(macros) != arguments.macros:
        sys.exit(f"FAIL  {len(macros)} macros in {arguments.def_file}, {arguments.macros} expected")

    header = open(arguments.heatmap).readline().strip()
    if header != "x0,y0,x1,y1,value (%)":
        sys.exit(f"FAIL  unexpected heat map header: {header}")
    cells = numpy.loadtxt(arguments.heatmap, delimiter=",", skiprows=1, ndmin=2)
    if cells.shape[1] != 5 or len(cells) == 0:
        sys.exit("FAIL  the heat map holds no gcells")

    # gcells whose centre lies on a macro carry only M5 to M7 and are left out
    centre_x = (cells[:, 0] + cells[:, 2]) / 2.0
    centre_y = (cells[:, 1] + cells[:, 3]) / 2.0
    on_macro = numpy.zeros(len(cells), bool)
    for box in macros:
        on_macro |= (centre_x > box[0]) & (centre_x < box[2]) & (centre_y > box[1]) & (centre_y < box[3])
    free = cells[~on_macro]
    values = free[:, 4]

    with open(arguments.report, "w") as report:
        report.write(f"gcells {len(cells)}, {len(free)} outside the macros\n")
        report.write("percentile  " + "  ".join(f"p{p}" for p in (50, 90, 99)) + "  max\n")
        report.write("usage %     " + "  ".join(f"{numpy.percentile(values, p):.1f}" for p in (50, 90, 99))
                     + f"  {values.max():.1f}\n")
        for limit in (80, 90, 100):
            report.write(f"gcells at {limit}% or more: {numpy.count_nonzero(values >= limit)}\n")
        report.write("crowdest gcells: usage % at x y (um)\n")
        for row in free[numpy.argsort(values)[::-1][:10]]:
            report.write(f"  {row[4]:5.1f}  {(row[0] + row[2]) / 2:7.2f} {(row[1] + row[3]) / 2:7.2f}\n")

    # white below half, then yellow to red at 100%
    die = design["die"]
    scale = arguments.scale
    image = numpy.full((int(die[3] * scale) + 1, int(die[2] * scale) + 1, 3), 255, numpy.uint8)
    height = image.shape[0]
    level = numpy.clip((values - 50.0) / 50.0, 0.0, 1.0)
    for (x0, y0, x1, y1, _), part in zip(free, level):
        colour = (255, int(255 * (1.0 - part)), int(255 * max(0.0, 1.0 - 3.0 * part)))
        image[height - int(round(y1 * scale)):height - int(round(y0 * scale)),
              int(round(x0 * scale)):int(round(x1 * scale))] = colour
    for box in macros:
        x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
        image[height - y1:height - y0, x0:x1] = (120, 120, 120)
    write_png(arguments.png, image)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
