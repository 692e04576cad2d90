#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice.py   routed touched nets spliced into the patched DEF
# ------------------------------------------------------------------
"""splice.py PATCHED.def ROUTED.def TOUCHED.txt BRANCH_MAP.txt CUT_MAP.txt OUT.def

Takes the statements of the touched nets, with their new wires, from
the router's scratch DEF and puts them in place of the unrouted ones of
the patched DEF. A net that kept its wires gets its branch's wires
added to them, and a net that lost pins loses the vias onto them. Every
other line of the patched DEF is kept as it is.
"""

import re
import sys


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    first, rest = body.lstrip("\n").split("\n", 1)
    parts = re.split(r"(?m)^(?=\s*- )", rest)
    statements = {}
    for part in parts[1:]:
        statements[part.split()[1].replace("\\", "")] = part
    return start, end, first, parts[0], parts[1:], statements


def pins(statement):
    connections = statement.split("+", 1)[0]
    return sorted((inst.replace("\\", ""), pin)
                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))


# ------------------------------------------------------------------
# Stubs left by cut vias
# ------------------------------------------------------------------

ELEMENT = re.compile(r"(\n\s*)(NEW|\+ ROUTED) (M\d) ((?:\( [^)]* \)\s*)+)(\S+)?(?:\s*\( [^)]* \))?(?= ;|\n)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# patch of a kept via stack, in database units (nm)
HALF_WIDTH = 9
PATCH_LENGTH = 45


def elements(text):
    """(match, layer, points, via) for each path element of a statement."""
    found = []
    for match in ELEMENT.finditer(text):
        layer, points, tail = match.group(3), match.group(4), match.group(5)
        coordinates = []
        for point in re.findall(r"\(([^)]*)\)", points):
            values = point.split()
            x = values[0] if values[0] != "*" else coordinates[-1][0]
            y = values[1] if values[1] != "*" else coordinates[-1][1]
            coordinates.append((int(x), int(y)))
        via = tail if tail and tail != "RECT" else None
        found.append((match, layer, coordinates, via, tail == "RECT"))
    return found


def touches(segment, layer, x, y):
    seg_layer, points = segment
    if seg_layer != layer:
        return False
    (x1, y1), (x2, y2) = points[0], points[-1]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def prune(text, cut_points):
    """Removes wire pieces that lead only to cut vias, and their vias."""
    removed = 0
    dead = set(cut_points)
    while dead:
        items = elements(text)
        segments = [(layer, points) for _, layer, points, via, rect in items if via is None and not rect and len(points) > 1]
        drop = None
        for match, layer, points, via, rect in items:
            if via is not None or rect or len(points) < 2:
                continue
            for end in (points[0], points[-1]):
                if (layer,) + end not in dead:
                    continue
                others = [other for other in segments if other != (layer, points) and touches(other, layer, *end)]
                vias = [1 for _, vlayer, vpoints, vname, _ in items if vname and vpoints[0] == end
                        and (vlayer == layer or LAYERS[LAYERS.index(vlayer) + 1] == layer)]
                if not others and not vias:
                    drop = (match, layer, points, end)
                    break
            if drop:
                break
        if drop is None:
            break
        match, layer, points, end = drop
        far = points[-1] if end == points[0] else points[0]
        text = text[:match.start()] + text[match.end():]
        removed += 1
        dead.add((layer,) + far)
        remaining = elements(text)
        others = [other for other in segments if other != (layer, points) and touches(other, layer, *far)]
        landing = [item for item in remaining if item[3] and item[2][0] == far
                   and (item[1] == layer or LAYERS[LAYERS.index(item[1]) + 1] == layer)]
        if others:
            continue
        if len(landing) > 1:
            # A stack of vias stays. The piece is kept as a patch half a
            # wire long, so that the pads meet the minimum area.
            dx = (end[0] > far[0]) - (end[0] < far[0])
            dy = (end[1] > far[1]) - (end[1] < far[1])
            box = [-HALF_WIDTH, -HALF_WIDTH, HALF_WIDTH, HALF_WIDTH]
            if dx:
                box[0 if dx < 0 else 2] = dx * PATCH_LENGTH
            else:
                box[1 if dy < 0 else 3] = dy * PATCH_LENGTH
            keyword = "+ ROUTED" if match.group(2) == "+ ROUTED" else "NEW"
            patch = "%s%s %s ( %d %d ) RECT ( %d %d %d %d )" % ((match.group(1), keyword, layer) + far + tuple(box))
            text = text[:match.start()] + patch + text[match.start():]
            continue
        # a via at the far end whose only wire on this layer was the piece
        for vmatch, vlayer, vpoints, vname, _ in landing:
            if vlayer != "M1":
                other_layer = LAYERS[LAYERS.index(vlayer) + 1] if vlayer == layer else vlayer
                text = text[:vmatch.start()] + text[vmatch.end():]
                removed += 1
                dead.add((other_layer,) + far)
    return text, removed


def main():
    patched_file, routed_file, touched_file, branch_file, cut_file, out_file = sys.argv[1:7]
    patched = open(patched_file).read()
    routed = open(routed_file).read()
    touched = [line.strip() for line in open(touched_file) if line.strip()]
    branches = {}
    for line in open(branch_file):
        if line.strip():
            branch, parent, anchor = line.split()
            branches[parent] = (branch, anchor.replace("\\", "").rsplit("/", 1))

    cuts = {}
    for line in open(cut_file):
        if line.strip():
            name, x, y, layer, via, _ = line.split()
            cuts.setdefault(name, []).append((layer, x, y, via))

    start, end, first, preamble, parts, statements = net_statements(patched)
    _, _, _, _, _, routed_statements = net_statements(routed)

    faults = 0
    replaced = {}
    pruned = {}
    for parent, (branch, anchor) in sorted(branches.items()):
        new = routed_statements.get(branch)
        old = statements.get(parent)
        if new is None or " ROUTED " not in new or old is None or " ROUTED " not in old:
            print("FAIL branch %s of %s has no routes, or the net has no wires" % (branch, parent))
            faults += 1
            continue
        branch_pins = set(pins(new))
        if tuple(anchor) not in branch_pins or not branch_pins <= set(pins(old)):
            print("FAIL branch %s joins pins that %s lacks" % (branch, parent))
            faults += 1
            continue
        paths = new.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        replaced[parent] = old.rstrip().rstrip(";").rstrip() + "\n      NEW" + paths + " ;\n"
    for name, vias in sorted(cuts.items()):
        text = statements[name]
        for layer, x, y, via in vias:
            pattern = r"(\n\s*)(NEW|\+ ROUTED) %s \( %s %s \) %s(?= ;|\n)" % (layer, x, y, via)
            match = list(re.finditer(pattern, text))
            if len(match) != 1:
                print("FAIL via %s at %s %s of %s found %d times" % (via, x, y, name, len(match)))
                faults += 1
                continue
            found = match[0]
            if found.group(2) == "+ ROUTED":
                # the next path takes over the ROUTED keyword
                rest = re.sub(r"^\s*NEW ", " + ROUTED ", text[found.end():], count=1)
                text = text[:found.start()] + "\n     " + rest
            else:
                text = text[:found.start()] + text[found.end():]
        tops = [(LAYERS[LAYERS.index(layer) + 1], int(x), int(y)) for layer, x, y, _ in vias]
        text, pieces = prune(text, tops)
        pruned[name] = pieces
        replaced[name] = text.rstrip("\n") + "\n"
    for name in touched:
        if name in branches or name in cuts:
            continue
        new = routed_statements.get(name)
        if new is None or " ROUTED " not in new:
            print("FAIL net %s has no routes in %s" % (name, routed_file))
            faults += 1
            continue
        if pins(new) != pins(statements[name]):
            print("FAIL net %s has other pins in %s" % (name, routed_file))
            faults += 1
            continue
        replaced[name] = new.rstrip("\n") + "\n"
    if faults:
        sys.exit(1)

    out = []
    for part in parts:
        name = part.split()[1].replace("\\", "")
        out.append(replaced.get(name, part))
    body = "\n" + first + "\n" + preamble + "".join(out)
    open(out_file, "w").write(patched[:start] + body.rstrip("\n") + patched[end:])
    print("spliced %d nets: %d routed, %d as branches, %d with %d vias cut and %d stub pieces removed" % (
        len(replaced), len(replaced) - len(branches) - len(cuts), len(branches), len(cuts),
        sum(len(vias) for vias in cuts.values()), sum(pruned.values())))


if __name__ == "__main__":
    main()
