# ------------------------------------------------------------------
# freeze.py   scratch layout for routing only the touched nets
# ------------------------------------------------------------------
"""Run as: openroad -python -no_init -no_splash freeze.py

Reads the patched DEF, in which the touched nets carry pins but no
wires, and turns the wiring of every other signal net into special
wiring of that net. The router skips special nets and treats their
wires as fixed shapes, so that it routes the touched nets alone and
moves nothing else. Environment: FREEZE_DEF, FREEZE_TOUCHED,
FREEZE_BRANCHES, FREEZE_ANCHORS (pins chosen by hand), FREEZE_CUTS,
FREEZE_OUT, FREEZE_BRANCH_MAP (branch, net, anchor pin), FREEZE_CUT_MAP
(net, x, y, layer, via and pin of each via cut) and PLATFORM_LEF
(folder).
"""

import os
import re
import sys

import odb
import openroad

platform = os.environ["PLATFORM_LEF"]
patched = os.environ["FREEZE_DEF"]
touched_file = os.environ["FREEZE_TOUCHED"]
branches_file = os.environ["FREEZE_BRANCHES"]
output = os.environ["FREEZE_OUT"]
branch_map = os.environ["FREEZE_BRANCH_MAP"]
anchors_file = os.environ["FREEZE_ANCHORS"]
cuts_file = os.environ["FREEZE_CUTS"]
cut_map = os.environ["FREEZE_CUT_MAP"]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

tech = openroad.Tech()
tech.readLef(os.path.join(platform, "asap7_tech_1x_201209.lef"))
for vt in ("L", "R", "SL"):
    tech.readLef(os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt))
for master in ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64"):
    tech.readLef(os.path.join(platform, master + ".lef"))
design = openroad.Design(tech)
design.readDef(patched)
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

touched = {line.strip() for line in open(touched_file) if line.strip()}
fixed_anchors = {}
for line in open(anchors_file):
    if line.strip() and not line.startswith("#"):
        name, pin = line.split()[:2]
        fixed_anchors[name] = tuple(pin.rsplit("/", 1))

cuts = {}
for line in open(cuts_file):
    if line.strip():
        name, *pins = line.split()
        cuts[name] = [tuple(pin.rsplit("/", 1)) for pin in pins]

branches = {}
for line in open(branches_file):
    if line.strip():
        name, *pins = line.split()
        branches[name] = [tuple(pin.rsplit("/", 1)) for pin in pins]

# ------------------------------------------------------------------
# Patches of the DEF's regular wiring
# ------------------------------------------------------------------

# The path iterator leaves out the router's RECT patches, so they are
# read from the DEF text: ( x y ) RECT ( dx1 dy1 dx2 dy2 ) on the layer
# of the statement.
patches = {}
text = open(patched).read()
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
rect_re = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
for statement in re.split(r"(?m)^\s*- ", nets_text)[1:]:
    if " RECT " not in statement:
        continue
    name = statement.split()[0].replace("\\", "")
    for layer, x, y, dx1, dy1, dx2, dy2 in rect_re.findall(statement):
        x, y = int(x), int(y)
        patches.setdefault(name, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))

# ------------------------------------------------------------------
# Wiring of the other nets made special
# ------------------------------------------------------------------

# A net that only gains pins keeps its wires. Here they are frozen with
# the others, and the new pins move to a branch net together with the
# net's nearest old pin (the anchor), so that the router draws only the
# branch. The branch's wires are added to the net when it is spliced.
def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


pairs = []
for index, (name, pins) in enumerate(sorted(branches.items())):
    net = block.findNet(name)
    new = [block.findInst(inst).findITerm(pin) for inst, pin in pins]
    keys = {(inst, pin) for inst, pin in pins}
    old = [iterm for iterm in net.getITerms()
           if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in keys]
    if not old or None in new:
        print("FREEZE FAIL: net %s has no pin to join or a missing new pin" % name)
        sys.exit(1)
    points = [centre(iterm) for iterm in new]
    anchor = min(old, key=lambda iterm: min(abs(centre(iterm)[0] - x) + abs(centre(iterm)[1] - y)
                                             for x, y in points))
    if name in fixed_anchors:
        inst, pin = fixed_anchors[name]
        chosen = [iterm for iterm in old
                  if (iterm.getInst().getName(), iterm.getMTerm().getName()) == (inst, pin)]
        if not chosen:
            print("FREEZE FAIL: anchor %s/%s is not a pin of %s" % (inst, pin, name))
            sys.exit(1)
        anchor = chosen[0]
    branch = odb.dbNet.create(block, "eco3_branch_%02d" % index)
    branch.setSigType("SIGNAL")
    for iterm in new + [anchor]:
        iterm.disconnect()
        iterm.connect(branch)
    pairs.append((branch.getName(), name, anchor.getInst().getName() + "/" + anchor.getMTerm().getName()))
    touched.discard(name)
    touched.add(branch.getName())

# A net that only loses pins keeps its wires but for the vias that land
# on the lost pins' shapes (on M1, or on M2 where a flip-flop's pin has
# one), which are cut. Any other wire of it on a lost pin stops the step.
def overlaps(box, other):
    return (box.xMin() < other.xMax() and other.xMin() < box.xMax()
            and box.yMin() < other.yMax() and other.yMin() < box.yMax())


def inside(x, y, box):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


def pin_shapes(iterm):
    shapes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            shapes.append((layer.getName(), odb.Rect(min(xs), min(ys), max(xs), max(ys))))
    return shapes


lost = {}
for name, pins in cuts.items():
    touched.discard(name)
    shapes_of = []
    for inst, pin in pins:
        iterm = block.findInst(inst).findITerm(pin)
        for layer, box in pin_shapes(iterm):
            shapes_of.append(("%s/%s" % (inst, pin), layer, box))
    lost[name] = shapes_of
cut_points = []

frozen = 0
boxes = 0
for net in block.getNets():
    name = net.getName()
    if name in touched or net.isSpecial():
        continue
    net.setSpecial()
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    cut_pins = set()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if name in lost and item.isVia():
                via = item.getTechVia() or item.getVia()
                bottom = via.getBottomLayer().getName()
                x, y = shape.point.x(), shape.point.y()
                on_pin = [pin for pin, layer, box in lost[name] if layer == bottom and inside(x, y, box)]
                if on_pin:
                    cut_points.append((name, x, y, bottom, via.getName(), on_pin[0]))
                    cut_pins.update(on_pin)
                    continue
            elif name in lost:
                layer_name = item.getTechLayer().getName()
                on_pin = [pin for pin, layer, box in lost[name]
                          if layer == layer_name and overlaps(item.getBox(), box)]
                if on_pin:
                    print("FREEZE FAIL: net %s has a %s wire on lost pin %s" % (name, layer_name, on_pin[0]))
                    sys.exit(1)
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                odb.dbSBox.create(swire, via, shape.point.x(), shape.point.y(), "NONE")
            else:
                box = item.getBox()
                odb.dbSBox.create(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            boxes += 1
    for layer, x1, y1, x2, y2 in patches.get(name, []):
        odb.dbSBox.create(swire, layers[layer], x1, y1, x2, y2, "NONE")
        boxes += 1
    odb.dbWire.destroy(wire)
    frozen += 1
    if name in lost and cut_pins != {pin for pin, _, _ in lost[name]}:
        missing = sorted({pin for pin, _, _ in lost[name]} - cut_pins)
        print("FREEZE FAIL: net %s reaches lost pins %s by no via of its own" % (name, " ".join(missing)))
        sys.exit(1)

left = [net.getName() for net in block.getNets() if not net.isSpecial()]
missing = sorted(touched - set(left))
if missing:
    print("FREEZE FAIL: touched nets not in the design: %s" % " ".join(missing))
    sys.exit(1)
odb.write_def(block, output)
with open(branch_map, "w") as handle:
    for branch, name, anchor in pairs:
        handle.write("%s %s %s\n" % (branch, name, anchor))
with open(cut_map, "w") as handle:
    for name, x, y, layer, via, pin in cut_points:
        handle.write("%s %d %d %s %s %s\n" % (name, x, y, layer, via, pin))
print("cut %d vias onto lost pins of %d nets" % (len(cut_points), len(cuts)))
print("froze %d nets as %d special shapes; %d nets left to route" % (frozen, boxes, len(left)))
