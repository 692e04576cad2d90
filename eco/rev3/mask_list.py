#!/usr/bin/env python3
# ------------------------------------------------------------------
# mask_list.py   layers that differ between two GDS files
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_TECH  = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")


# ------------------------------------------------------------------
# Layer names of the kit
# ------------------------------------------------------------------

def kit_layer_names(tech_file):
    tech = ElementTree.parse(tech_file).getroot()
    names = {}

    # Read the LEF/DEF map first, since the layer properties leave some layers,
    # such as the die area, without a name.
    layer_map = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        names[(int(layer), int(datatype))] = name

    # layer properties
    properties_file = tech.findtext("layer-properties_file")
    properties_path = os.path.join(os.path.dirname(tech_file), properties_file)
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def is_metal_or_via(name):
    # V0 is the contact to the devices, so it counts as front end.
    match = re.match(r"([MV])(\d+)\b", name or "")
    return bool(match) and int(match.group(2)) >= 1


# ------------------------------------------------------------------
# Reading and comparing
# ------------------------------------------------------------------

def read_top(path, top_name):
    if not os.path.isfile(path):
        raise RuntimeError(f"missing GDS file {path}")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"no cell {top_name} in {path}")
    return layout, top


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def texts(layout, top, index):
    found = set()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def xor_layers(old, new, keys, threads):
    store = kdb.DeepShapeStore()
    store.threads = threads
    areas = {}
    for key in keys:
        regions = []
        for layout, top, layers in (old, new):
            if key in layers:
                regions.append(kdb.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(kdb.Region())
        areas[key] = (regions[0] ^ regions[1]).area() * old[0].dbu ** 2
    return areas


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", default=KIT_TECH)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # inputs
    try:
        names = kit_layer_names(args.tech)
        old_layout, old_top = read_top(args.old, args.top)
        new_layout, new_top = read_top(args.new, args.top)
    except Exception as error:
        print(f"MASK LIST FAIL cannot run: {error}")
        return 1
    if old_layout.dbu != new_layout.dbu:
        print(f"MASK LIST FAIL database units differ: {old_layout.dbu} and {new_layout.dbu}")
        return 1
    old_layers, new_layers = layer_map(old_layout), layer_map(new_layout)
    keys = sorted(set(old_layers) | set(new_layers))
    if not keys or not names:
        print("MASK LIST FAIL nothing to compare: no layers or no layer map")
        return 1

    # compare
    areas = xor_layers((old_layout, old_top, old_layers),
                       (new_layout, new_top, new_layers),
                       keys, min(args.threads, 4))
    rows, changed, failures = [], [], []
    for key in keys:
        name = names.get(key)
        number = f"{key[0]}/{key[1]}"
        label = name or f"unnamed {number}"
        area = areas[key]

        # Compare labels apart, since regions drop texts.
        labels = len(texts(old_layout, old_top, old_layers.get(key)) ^
                     texts(new_layout, new_top, new_layers.get(key)))
        status = "changed" if area > 0 or labels else "same"
        rows.append((label, number, area, labels, status))
        if status == "same":
            continue
        changed.append(f"{label} {number}")
        print(f"changed  {label:<16} {number:<7} xor {area:12.6f} um2  {labels} labels")
        if name is None or not is_metal_or_via(name):
            failures.append(f"{name or 'unnamed'} {number}")

    # mask list
    with open(args.out, "w") as out:
        out.write(f"# old {args.old}\n# new {args.new}\n# top {args.top}\n")
        out.write(f"{'layer':<20} {'gds':<8} {'xor_um2':>14} {'labels':>7}  status\n")
        for label, number, area, labels, status in rows:
            out.write(f"{label:<20} {number:<8} {area:14.6f} {labels:7d}  {status}\n")

    if failures:
        print(f"MASK LIST FAIL {len(failures)} layers below M1, not metal or not in the map "
              f"changed: {', '.join(failures)}")
        return 1
    print(f"MASK LIST PASS {len(changed)} layers changed: {', '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
