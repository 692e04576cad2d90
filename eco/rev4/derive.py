#!/usr/bin/env python3
# ------------------------------------------------------------------
# derive.py   revision 4 netlist change on revision 3's layout
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rev3"))
import netcone  # noqa: E402

# ------------------------------------------------------------------
# New registers: RTL name, the register whose place they join
# ------------------------------------------------------------------

NEW_REGISTERS = (
    ("u_remap.invert[0]",         "u_remap.active_half"),
    ("u_remap.invert[1]",         "u_remap.active_half"),
    ("u_remap.pass_invert",       "u_remap.s5_parity"),
    ("u_remap.s6_conjugate",      "u_remap.s6_rotation[1]"),
    ("u_remap.weight_conjugate",  "u_remap.weight_rotation[1]"),
    ("u_weight.conjugate_1",      "u_weight.rotation_1[1]"),
    ("u_weight.conjugate_2",      "u_weight.rotation_2[1]"),
    ("u_weight.conjugate_3",      "u_weight.rotation_3[1]"),
)

# revision 3's functional spares, which join the chains as well
REV3_REGISTERS = (
    ("u_ola.out_clip",            "spare_c34_sdfhx1_0"),
    ("u_regs.u_core.sticky[4]",   "spare_c30_sdfhx1_0"),
)

# logic output, register that it feeds
D_OUTPUTS = {
    "invert_d[0]":        "u_remap.invert[0]",
    "invert_d[1]":        "u_remap.invert[1]",
    "pass_invert_d":      "u_remap.pass_invert",
    "s6_conjugate_d":     "u_remap.s6_conjugate",
    "weight_conjugate_d": "u_remap.weight_conjugate",
    "conjugate_1_d":      "u_weight.conjugate_1",
    "conjugate_2_d":      "u_weight.conjugate_2",
    "conjugate_3_d":      "u_weight.conjugate_3",
    "rotation_new":       "u_remap.s6_rotation[1]",
    "rdata_0_new":        "u_remap.tbl_rdata[0]",
}
for bit in range(8):
    D_OUTPUTS["source_new[%d]" % bit] = "u_remap.rd_address[%d]" % bit
for bit in range(2):
    D_OUTPUTS["source_new[%d]" % (bit + 8)] = "u_remap.s6_lane[%d]" % bit


def table_access(addr):
    return addr == 0x01 or (addr >> 6) in (1, 2)


# ------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------

class Layout:
    def __init__(self, netlist, def_path):
        self.nl = netlist
        self.registers = {}
        for name in netlist.inst:
            match = re.match(r"^(.*)\$_[A-Z0-9_]+$", name)
            if match and not netlist.is_comb(name):
                self.registers.setdefault(match.group(1), name)
        self.place = read_places(def_path)

    def register(self, rtl):
        if rtl not in self.registers:
            raise SystemExit("no register %s in the layout's netlist" % rtl)
        return self.registers[rtl]

    def pin(self, inst, pin):
        net = self.nl.inst[inst][1].get(pin)
        if net is None:
            raise SystemExit("%s has no net on %s" % (inst, pin))
        return net

    def qn(self, rtl):
        return self.pin(self.register(rtl), "QN")

    def d(self, rtl):
        return self.pin(self.register(rtl), "D")

    def where(self, inst):
        if inst not in self.place:
            raise SystemExit("no place for %s in the DEF" % inst)
        return self.place[inst]


def read_places(path):
    places = {}
    comp = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = comp.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise SystemExit("no components read from %s" % path)
    return places


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ------------------------------------------------------------------
# The change, as a list of edits
# ------------------------------------------------------------------

class Change:
    def __init__(self):
        self.nets = []          # new nets
        self.cells = []         # (name, master, {pin: net}, purpose)
        self.connects = []      # (inst, pin, net, was, purpose)
        self.spares = []        # (rtl, spare, cluster distance um)
        self.targets = {}       # new cell -> (x, y) in DBU

    def net(self, name):
        self.nets.append(name)
        return name

    def connect(self, inst, pin, net, was, purpose):
        self.connects.append((inst, pin, net, was, purpose))


def free_spare_flops(layout):
    """Clusters and their spare flip-flops whose D is still on the tie."""
    clusters = {}
    for name, (cell, pins) in layout.nl.inst.items():
        match = re.match(r"^spare_(c\d+)_sdfhx1_\d+$", name)
        if not match:
            continue
        cluster = match.group(1)
        tie = "spare_%s_lo" % cluster
        clusters.setdefault(cluster, {"free": [], "used": []})
        free = pins.get("D") == tie and "QN" not in pins
        clusters[cluster]["free" if free else "used"].append(name)
    return clusters


def choose_spares(layout, change):
    """One spare flip-flop a cluster, from clusters that keep a free one,
    nearest first to the register that each new one joins."""
    clusters = free_spare_flops(layout)
    chosen = {}
    for rtl, anchor in NEW_REGISTERS:
        anchor_place = layout.where(layout.register(anchor))
        best = None
        for cluster, flops in sorted(clusters.items()):
            if flops["used"] or len(flops["free"]) < 2:
                continue
            spare = sorted(flops["free"])[0]
            gap = distance(layout.where(spare), anchor_place)
            if best is None or gap < best[0]:
                best = (gap, cluster, spare)
        if best is None:
            raise SystemExit("no cluster left with two free flip-flops for %s" % rtl)
        gap, cluster, spare = best
        clusters[cluster]["used"].append(spare)
        clusters[cluster]["free"].remove(spare)
        chosen[rtl] = spare
        change.spares.append((rtl, spare, gap / 1000.0))
    return chosen


# ------------------------------------------------------------------
# Rotation bit 1, split by half of the output
# ------------------------------------------------------------------

def half_of(endpoint):
    inst, pin = endpoint
    match = re.match(r"^u_weight\.ifft_data\[(\d+)\]\$", inst)
    if match and pin == "D":
        return "upper" if int(match.group(1)) >= 16 else "lower"
    return None


def split_rotation(layout, change, source, upper_net, lower_net):
    """Every gate behind source that reaches both halves is copied; the
    originals serve the Q half from lower_net, the copies the I half from
    upper_net."""
    nl = layout.nl
    reach = {}

    def ends(inst):
        if inst in reach:
            return reach[inst]
        reach[inst] = set()
        found = set()
        cell, pins = nl.inst[inst]
        for pin, net in pins.items():
            if not nl.is_output(cell, pin):
                continue
            for load in nl.loads.get(net, []):
                if nl.is_comb(load[0]):
                    found |= ends(load[0])
                else:
                    half = half_of(load)
                    if half is None:
                        raise SystemExit("rotation bit 1 reaches %s/%s" % load)
                    found.add(half)
        reach[inst] = found
        return found

    cone = []
    stack = [load for load in nl.loads[source] if nl.is_comb(load[0])]
    seen = set()
    while stack:
        inst, _ = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        cone.append(inst)
        cell, pins = nl.inst[inst]
        for pin, net in pins.items():
            if nl.is_output(cell, pin):
                stack.extend(load for load in nl.loads.get(net, []) if nl.is_comb(load[0]))
    for inst in cone:
        ends(inst)

    shared = sorted(inst for inst in cone if reach[inst] == {"upper", "lower"})
    copies = {}
    for inst in shared:
        cell, pins = nl.inst[inst]
        copies[inst] = "eco4_upper_" + re.sub(r"[^A-Za-z0-9_]", "_", inst)
    out_copy = {}
    for inst in shared:
        cell, pins = nl.inst[inst]
        for pin, net in pins.items():
            if nl.is_output(cell, pin):
                out_copy[net] = change.net("eco4_upper_" + re.sub(r"[^A-Za-z0-9_]", "_", net))

    for inst in shared:
        cell, pins = nl.inst[inst]
        new_pins = {}
        for pin, net in pins.items():
            if nl.is_output(cell, pin):
                new_pins[pin] = out_copy[net]
            elif net == source:
                new_pins[pin] = upper_net
            else:
                new_pins[pin] = out_copy.get(net, net)
        change.cells.append((copies[inst], cell, new_pins, "copy of %s for the I half" % inst))
        change.targets[copies[inst]] = layout.where(inst)

    # loads of source and of shared outputs, by the half they reach
    for inst, pin in sorted(nl.loads[source]):
        if not nl.is_comb(inst):
            continue
        halves = reach[inst]
        net = lower_net if "lower" in halves else upper_net
        change.connect(inst, pin, net, source, "rotation bit 1 of the %s half"
                       % ("Q" if "lower" in halves else "I"))
    for net, copy in sorted(out_copy.items()):
        for inst, pin in sorted(nl.loads.get(net, [])):
            if nl.is_comb(inst) and reach[inst] == {"upper"}:
                change.connect(inst, pin, copy, net, "I half, from the copied gate")
    return shared


# ------------------------------------------------------------------
# Mapped logic bound to the layout
# ------------------------------------------------------------------

def bindings(layout, spares):
    nl = layout.nl
    bind = {}
    for bit in range(10):
        bind["slot_end_n[%d]" % bit] = layout.qn("u_remap.slot_word[%d]" % bit)
        bind["slot_offset_n[%d]" % bit] = layout.qn("u_remap.slot_word[%d]" % (bit + 10))
        bind["from_start_n[%d]" % bit] = layout.qn("u_remap.s5_from_start[%d]" % bit)
    bind["start_0_n"] = layout.qn("u_remap.s5_start[0]")
    bind["parity_n"] = layout.qn("u_remap.s5_parity")
    for port, rtl in D_OUTPUTS.items():
        if port.startswith("source_new"):
            bind[port.replace("new", "old")] = layout.d(rtl)
    bind["rotation_old"] = layout.d("u_remap.s6_rotation[1]")
    bind["rdata_0_old"] = layout.d("u_remap.tbl_rdata[0]")
    for bit in range(2):
        bind["port_state_n[%d]" % bit] = layout.qn("u_remap.port_state[%d]" % bit)
        bind["port_source_n[%d]" % bit] = layout.qn("u_remap.port_source[%d]" % bit)
    for bit in range(8):
        bind["tbl_addr_n[%d]" % bit] = layout.qn("u_regs.u_core.tbl_addr[%d]" % bit)
        bind["access_addr_n[%d]" % bit] = layout.qn("u_regs.u_core.access_addr[%d]" % bit)
    bind["tbl_we_n"] = layout.qn("u_regs.u_core.tbl_we")
    bind["tbl_wdata_0_n"] = layout.qn("u_regs.u_core.tbl_wdata[0]")
    bind["active_half_n"] = layout.qn("u_remap.active_half")
    bind["s4_first_n"] = layout.qn("u_remap.s4_first")
    bind["weight_mute_n"] = layout.qn("u_remap.weight_mute")
    bind["rotation_3_0_n"] = layout.qn("u_weight.rotation_3[0]")
    bind["rotation_3_1_n"] = layout.qn("u_weight.rotation_3[1]")
    for rtl, spare in spares.items():
        port = {"u_remap.invert[0]": "invert_n[0]", "u_remap.invert[1]": "invert_n[1]",
                "u_remap.pass_invert": "pass_invert_n", "u_remap.s6_conjugate": "s6_conjugate_n",
                "u_remap.weight_conjugate": "weight_conjugate_n", "u_weight.conjugate_1": "conjugate_1_n",
                "u_weight.conjugate_2": "conjugate_2_n", "u_weight.conjugate_3": "conjugate_3_n"}[rtl]
        bind[port] = spare_qn_net(rtl)
    bind["table_access_old"] = find_table_access(nl)
    bind["srst_n"] = None
    return bind


def spare_qn_net(rtl):
    return "eco4_" + re.sub(r"[^A-Za-z0-9]+", "_", rtl).strip("_") + "_n"


def find_table_access(nl):
    """The one net that carries the table access decode of access_addr."""
    addr = ["u_regs.u_core.access_addr[%d]" % bit for bit in range(8)]
    mask = (1 << 256) - 1
    want = sum(1 << value for value in range(256) if table_access(value))
    found = []
    for net, (inst, _) in sorted(nl.driver.items()):
        if not nl.is_comb(inst):
            continue
        order, leaves = nl.cone([net])
        names = [nl.leaf_name(leaf) for leaf in leaves]
        if not names or any(name.lstrip("~") not in addr for name in names):
            continue
        values = {}
        for leaf, name in zip(leaves, names):
            bit = addr.index(name.lstrip("~"))
            word = sum(1 << value for value in range(256) if (value >> bit) & 1)
            values[leaf] = word ^ mask if name.startswith("~") else word
        if nl.evaluate(order, values, mask)[net] == want:
            found.append(net)
    if len(found) != 1:
        raise SystemExit("table access: %d nets carry it (%s)" % (len(found), " ".join(found)))
    return found[0]


def reset_net(layout, near):
    """The net of the clk reset tree nearest to a place that carries
    srst_n itself (scan_mode ? rst_n : u_rst_clk.retimed), behind
    u_rst_clk's bypass gate and an even number of inverters."""
    nl = layout.nl
    tree = []
    stack = [("srst_n", False)]
    while stack:
        net, inverted = stack.pop()
        if not inverted:
            tree.append(net)
        for inst, pin in nl.loads.get(net, []):
            cell = nl.inst[inst][0]
            if cell.startswith("BUF"):
                stack.append((nl.inst[inst][1]["Y"], inverted))
            elif cell.startswith("INV"):
                stack.append((nl.inst[inst][1]["Y"], not inverted))
    best = None
    for net in tree:
        places = [layout.where(inst) for inst, _ in nl.loads.get(net, []) if inst in layout.place]
        if not places:
            continue
        gap = min(distance(place, near) for place in places)
        if best is None or gap < best[0]:
            best = (gap, net)
    return best[1], len(tree)


def add_logic(layout, change, logic_path, funcs, bind):
    logic = netcone.Netlist(logic_path, funcs)
    if re.search(r"^\s*assign\b", open(logic_path).read(), re.M):
        raise SystemExit("the mapped logic has assign statements, which the change cannot carry")
    outputs = {}
    for name, (cell, pins) in sorted(logic.inst.items()):
        new_pins = {}
        for pin, net in pins.items():
            if net in bind:
                if logic.is_output(cell, pin):
                    raise SystemExit("logic drives input port %s" % net)
                new_pins[pin] = bind[net]
            elif net in logic.ports:
                new_net = "eco4_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
                new_pins[pin] = new_net
                outputs[net] = new_net
            else:
                new_pins[pin] = "eco4_logic" + re.sub(r"[^A-Za-z0-9]+", "_", net)
        change.cells.append(("eco4_logic" + re.sub(r"[^A-Za-z0-9]+", "_", name), cell, new_pins, "mapped logic"))
    for net in sorted(set(pins_net for _, _, pins, _ in change.cells for pins_net in pins.values())):
        if net.startswith("eco4_") and net not in change.nets:
            change.nets.append(net)
    return outputs


# ------------------------------------------------------------------
# Placement targets: the new cells settle between their neighbours
# ------------------------------------------------------------------

def place_targets(layout, change):
    nl = layout.nl
    members = {}
    for name, _, pins, _ in change.cells:
        for net in pins.values():
            members.setdefault(net, []).append(name)
    fixed = {}
    for inst, pin, net, _, _ in change.connects:
        if inst in layout.place:
            fixed.setdefault(net, []).append(layout.place[inst])
    for net in members:
        for inst, _ in nl.loads.get(net, []):
            if inst in layout.place:
                fixed.setdefault(net, []).append(layout.place[inst])
        driver = nl.driver.get(net)
        if driver and driver[0] in layout.place:
            fixed.setdefault(net, []).append(layout.place[driver[0]])
    positions = dict(change.targets)
    start = [place for places in fixed.values() for place in places]
    centre = (sum(p[0] for p in start) / len(start), sum(p[1] for p in start) / len(start))
    movable = [name for name, _, _, _ in change.cells if name not in change.targets]
    for name in movable:
        positions[name] = centre
    for _ in range(60):
        for name, _, pins, _ in change.cells:
            if name not in movable:
                continue
            points = []
            for net in pins.values():
                points += fixed.get(net, [])
                points += [positions[other] for other in members.get(net, []) if other != name]
            if points:
                positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in movable:
        change.targets[name] = (int(positions[name][0]), int(positions[name][1]))


# ------------------------------------------------------------------
# Scan: each flip-flop taken into use ends the nearest clk chain
# ------------------------------------------------------------------

def read_chains(path):
    chains = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "last"]:
            raise SystemExit("unexpected chain report header in %s" % path)
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise SystemExit("unparsed chain line: %s" % line.rstrip())
            chains.append([int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", "")])
    return chains


def scan_lead(nl, port, last_qn, chain):
    """The buffer or inverter input nearest the flip-flop from which the
    net to the scan port serves the port alone, and which carries the
    last flip-flop's QN with its own polarity."""
    path = []
    net = port
    while net != last_qn:
        driver = nl.driver.get(net)
        if driver is None or not nl.inst[driver[0]][0].startswith(("BUF", "INV")):
            raise SystemExit("chain %d: %s does not reach %s through buffers" % (chain[0], chain[3], port))
        path.append((driver[0], net))
        net = nl.inst[driver[0]][1]["A"]
    lead = None
    for index, (inst, out) in enumerate(path):
        if index > 0 and len(nl.loads.get(out, [])) != 1:
            break
        inverters = sum(1 for deeper, _ in path[index + 1:] if nl.inst[deeper][0].startswith("INV"))
        if inverters % 2 == 0:
            lead = (inst, "A")
    if lead is None:
        raise SystemExit("chain %d: no buffer between %s and its port" % (chain[0], chain[3]))
    return lead


def append_to_chains(layout, change, chains, flops, spare_outputs):
    nl = layout.nl
    ends = {}
    for chain in chains:
        if chain[1] != "clk":
            continue
        last = chain[3]
        last_qn = nl.inst[last][1]["QN"]
        port = "scan_out[%d]" % chain[0]
        lead = scan_lead(nl, port, last_qn, chain)
        ends[chain[0]] = (last_qn, lead)

    appended = []
    for rtl, spare in flops:
        place = layout.where(spare)
        best = None
        for chain in chains:
            if chain[0] not in ends:
                continue
            gap = distance(layout.where(chain[3]), place)
            if best is None or gap < best[0]:
                best = (gap, chain)
        gap, chain = best
        last_qn, lead = ends[chain[0]]
        qn = spare_outputs[spare]
        change.connect(spare, "SI", last_qn, "tie", "scan: after %s on chain %d" % (chain[3], chain[0]))
        change.connect(lead[0], lead[1], qn, last_qn, "scan: chain %d ends on %s" % (chain[0], spare))
        appended.append((rtl, spare, chain[0], gap / 1000.0, chain[3]))
        ends[chain[0]] = (qn, lead)
        chain[3] = spare
        chain[2] += 1
    return appended


def scan_enable(layout, spare):
    """SE net of the nearest functional clk flip-flop."""
    nl = layout.nl
    place = layout.where(spare)
    best = None
    for inst, (cell, pins) in nl.inst.items():
        if not cell.startswith("SDF") or inst.startswith("spare_") or "SE" not in pins:
            continue
        if inst not in layout.place:
            continue
        gap = distance(layout.place[inst], place)
        if best is None or gap < best[0]:
            best = (gap, pins["SE"])
    return best[1]


# ------------------------------------------------------------------
# Check: every register's D against the patched RTL's synthesis
# ------------------------------------------------------------------

def apply_in_memory(nl, change):
    for name, cell, pins, _ in change.cells:
        nl.inst[name] = (cell, dict(pins))
    for inst, pin, net, _, _ in change.connects:
        cell, pins = nl.inst[inst]
        if net is None:
            pins.pop(pin, None)
        else:
            pins[pin] = net
    nl.driver, nl.loads = {}, {}
    for name, (cell, pins) in nl.inst.items():
        for pin, net in pins.items():
            if nl.is_output(cell, pin):
                nl.driver[net] = (name, pin)
            else:
                nl.loads.setdefault(net, []).append((name, pin))


def macro_outputs(path):
    """{net: 'instance/pin[bit]'} for the memories' read buses, which the
    cone reader leaves without a driver."""
    text = open(path).read()
    found = {}
    cell_re = re.compile(r"^\s*(fake\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in cell_re.finditer(text):
        inst = match.group(2).lstrip("\\")
        for pin, body in re.findall(r"\.(rd_out)\s*\(\s*(\{.*?\}|[^)]*?)\s*\)", match.group(3), re.S):
            nets = [n.strip().lstrip("\\") for n in body.strip("{}").split(",")]
            for bit, net in enumerate(reversed(nets)):
                found[net] = "%s/%s[%d]" % (inst, pin, bit)
    return found


def compare(layout_nl, synth_nl, renames, count, macros):
    """Registers of the synthesis, each D cone evaluated in both netlists
    over the same random register values."""

    def registers(nl, rename):
        found = {}
        for name, (cell, pins) in nl.inst.items():
            if nl.is_comb(name) or "D" not in pins:
                continue
            rtl = rename.get(name) or re.sub(r"\$_[A-Z0-9_]+$", "", name)
            found[rtl] = name
        return found

    mask = (1 << count) - 1
    ours = registers(layout_nl, renames)
    theirs = registers(synth_nl, {})
    missing = sorted(set(theirs) - set(ours))
    if missing:
        raise SystemExit("registers missing from the changed netlist: %s" % " ".join(missing[:10]))
    import random
    rng = random.Random(4)
    value = {}

    def leaf_value(nl, net, rename):
        driver = nl.driver.get(net)
        if driver is not None and nl.inst[driver[0]][0].startswith("TIEHI"):
            return mask
        if driver is not None and nl.inst[driver[0]][0].startswith("TIELO"):
            return 0
        name = macros[id(nl)].get(net) or nl.leaf_name(net)
        negate = name.startswith("~")
        base = name.lstrip("~")
        inst = nl.driver.get(net, (None,))[0]
        if inst is not None and inst in rename:
            base = rename[inst]
        if base not in value:
            value[base] = rng.getrandbits(count)
        return value[base] ^ mask if negate else value[base]

    differ = []
    for rtl in sorted(theirs):
        results = []
        for nl, name, rename in ((layout_nl, ours[rtl], renames), (synth_nl, theirs[rtl], {})):
            d_net = nl.inst[name][1]["D"]
            order, leaves = nl.cone([d_net])
            values = {leaf: leaf_value(nl, leaf, rename) for leaf in leaves}
            results.append(nl.evaluate(order, values, mask)[d_net])
        if results[0] != results[1]:
            differ.append(rtl)
    return len(theirs), differ


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def write_edits(path, change):
    with open(path, "w") as out:
        out.write("# generated by eco/rev4/derive.py\n")
        for net in change.nets:
            out.write("eco_net %s\n" % net)
        for name, cell, pins, _ in change.cells:
            x, y = change.targets[name]
            out.write("eco_cell %s %s %d %d\n" % (tcl_word(name), cell, x, y))
            for pin, net in sorted(pins.items()):
                out.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(net)))
        for inst, pin, net, _, _ in change.connects:
            if net is None:
                out.write("eco_disconnect %s %s\n" % (tcl_word(inst), pin))
            else:
                out.write("eco_connect %s %s %s\n" % (tcl_word(inst), pin, tcl_word(net)))


def tcl_word(text):
    return "{%s}" % text


def write_table(path, change, appended):
    with open(path, "w") as out:
        out.write("kind,instance,cell,pin,net,was,purpose\n")
        for name, cell, pins, purpose in change.cells:
            out.write("added,%s,%s,,,,%s\n" % (name, cell, purpose))
        for inst, pin, net, was, purpose in change.connects:
            out.write("connected,%s,,%s,%s,%s,%s\n" % (inst, pin, net, was, purpose))
        for rtl, spare, gap in change.spares:
            out.write("spare,%s,SDFHx1_ASAP7_75t_L,,,,%s at %.1f um from its neighbour register\n"
                      % (spare, rtl, gap))
        for rtl, spare, chain, gap, last in appended:
            out.write("chain,%s,,,,,%s appended to chain %d after %s (%.1f um)\n" % (spare, rtl, chain, last, gap))


def write_spares(path, nl, functions):
    """Every spare in use after the change, in the form of revision 3's
    table, for the spare check."""
    with open(path, "w") as out:
        out.write("kind,instance,cell,connections,function\n")
        for name in sorted(nl.inst):
            match = re.match(r"^spare_(c\d+)_", name)
            if not match:
                continue
            cell, pins = nl.inst[name]
            tie = "spare_%s_lo" % match.group(1)
            if all(net == tie or pin == "CLK" or (pin == "L" and cell.startswith("TIELO"))
                   or (pin == "H" and cell.startswith("TIEHI")) for pin, net in pins.items()):
                continue
            connections = " ".join("%s=%s" % (pin, net) for pin, net in sorted(pins.items()))
            out.write('spare,%s,%s,%s,"%s"\n' % (name, cell, connections, functions.get(name, "revision 3")))


def read_registers(path):
    """{instance: register} of an earlier change's table."""
    found = {}
    with open(path) as handle:
        if handle.readline().strip() != "instance,register":
            raise SystemExit("unexpected header in %s" % path)
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 2:
                raise SystemExit("unparsed line in %s: %s" % (path, line.rstrip()))
            found[fields[0]] = fields[1]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", help="registers that an earlier change put on spare flip-flops")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--fault", choices=["swap-halves"], help="a wrong change, to see the check fail")
    args = parser.parse_args()

    funcs = netcone.read_functions(args.lib_dir)
    nl = netcone.Netlist(args.netlist, funcs)
    layout = Layout(nl, args.def_path)
    change = Change()

    spares = choose_spares(layout, change)
    for rtl, spare, gap in change.spares:
        print("spare %-26s %-20s %6.1f um" % (rtl, spare, gap))

    bind = bindings(layout, spares)
    invert_place = layout.where(spares["u_remap.invert[0]"])
    bind["srst_n"], tree = reset_net(layout, invert_place)
    print("table access on %s, reset from %s (%d nets in its tree)" % (bind["table_access_old"], bind["srst_n"], tree))
    for rtl, spare in spares.items():
        change.nets.append(spare_qn_net(rtl))

    outputs = add_logic(layout, change, args.logic, funcs, bind)

    # registers' D inputs
    for port, rtl in sorted(D_OUTPUTS.items()):
        inst = spares.get(rtl) or layout.register(rtl)
        was = nl.inst[inst][1].get("D")
        change.connect(inst, "D", outputs[port], was, "D of %s" % rtl)
    for rtl, spare in sorted(spares.items()):
        change.connect(spare, "QN", spare_qn_net(rtl), None, "output of %s" % rtl)
        change.connect(spare, "SE", scan_enable(layout, spare), "tie", "scan enable")

    # table access widened
    old = bind["table_access_old"]
    for inst, pin in sorted(nl.loads[old]):
        if not inst.startswith("eco4_"):
            change.connect(inst, pin, outputs["table_access_new"], old, "table access with 0x08 and 0x09")

    # ID bit 8 back on the ID read, which revision 3 took off; its gate
    # goes back to the cluster's tie
    change.connect("_1793_", "C", "_0921_", "eco3_rdata8_other", "read data bit 8 with VERSION bit 0")
    for pin in ("A1", "A2", "B1", "B2"):
        change.connect("spare_c20_ao22x1_0", pin, "spare_c20_lo", nl.inst["spare_c20_ao22x1_0"][1][pin],
                       "spare again")
    change.connect("spare_c20_ao22x1_0", "Y", None, "eco3_rdata8_other", "spare again")

    # rotation bit 1
    upper, lower = outputs["rotation_upper_1_n"], outputs["rotation_lower_1_n"]
    if args.fault == "swap-halves":
        upper, lower = lower, upper
    shared = split_rotation(layout, change, bind["rotation_3_1_n"], upper, lower)
    print("rotation bit 1: %d gates copied for the I half (%s)" % (len(shared), " ".join(shared)))

    # scan
    for rtl, spare in REV3_REGISTERS:
        change.connect(spare, "SE", scan_enable(layout, spare), "tie", "scan enable")
    chains = read_chains(args.chains)
    flops = [(rtl, spares[rtl]) for rtl, _ in NEW_REGISTERS]
    flops += [(rtl, spare) for rtl, spare in REV3_REGISTERS]
    spare_outputs = {spare: nl.inst[spare][1]["QN"] for _, spare in REV3_REGISTERS}
    spare_outputs.update({spare: spare_qn_net(rtl) for rtl, spare in spares.items()})
    appended = append_to_chains(layout, change, chains, flops, spare_outputs)

    place_targets(layout, change)

    os.makedirs(args.out, exist_ok=True)
    write_edits(os.path.join(args.out, "edits.tcl"), change)
    write_table(os.path.join(args.out, "change.csv"), change, appended)
    with open(os.path.join(args.out, "scan_chains.rpt"), "w") as out:
        out.write("chain  clock    length last\n")
        for number, clock, length, last in chains:
            out.write("%-6d %-8s %-6d %s\n" % (number, clock, length,
                                                last.replace("[", "\\[").replace("]", "\\]")))
    for rtl, spare, chain, gap, last in appended:
        print("chain %2d + %-20s %-26s %6.1f um after %s" % (chain, spare, rtl, gap, last))

    # the change in memory, against the patched RTL's synthesis
    apply_in_memory(nl, change)
    earlier = read_registers(args.registers) if args.registers else {}
    functions = {spare: rtl for rtl, spare in spares.items()}
    functions.update({spare: rtl for rtl, spare in REV3_REGISTERS})
    functions.update(earlier)
    write_spares(os.path.join(args.out, "spares.csv"), nl, functions)
    renames = {spare: rtl for rtl, spare in spares.items()}
    renames.update({spare: rtl for rtl, spare in REV3_REGISTERS})
    renames.update(earlier)
    synth = netcone.Netlist(args.synth, funcs)
    macros = {id(nl): macro_outputs(args.netlist), id(synth): macro_outputs(args.synth)}
    total, differ = compare(nl, synth, renames, args.patterns, macros)
    added = len(change.cells)
    print("cells added %d, pins connected %d, nets added %d" % (added, len(change.connects), len(change.nets)))
    if differ:
        print("CHANGE FAIL %d of %d registers differ from the synthesis: %s" % (len(differ), total, " ".join(differ[:20])))
        return 1
    print("CHANGE PASS %d registers equal to the synthesis over %d random patterns" % (total, args.patterns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
