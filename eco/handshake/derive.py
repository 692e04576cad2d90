#!/usr/bin/env python3
# ------------------------------------------------------------------
# derive.py   register port reset change on revision 2's layout
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "rev3"))
sys.path.insert(0, os.path.join(HERE, "..", "rev4"))
import netcone  # noqa: E402
import derive as rev4  # noqa: E402

PREFIX = "portreset_"

# ------------------------------------------------------------------
# New registers: RTL name, clock, the register whose place they join
# ------------------------------------------------------------------

NEW_REGISTERS = (
    ("u_rst_hs_reg.released",     "reg_clk", "u_rst_hs_reg.retimed"),
    ("u_regs.u_host.unanswered",  "reg_clk", "u_regs.u_host.busy"),
    ("u_regs.u_host.cross_repeat", "reg_clk", "u_regs.u_host.busy"),
    ("u_rst_hs_clk.seen",         "clk",     "u_rst_hs_clk.aligned"),
    ("u_regs.u_core.cut_write",   "clk",     "u_regs.u_core.access_we"),
    ("u_regs.u_core.tbl_wdata[28]", "clk",   "u_regs.u_core.tbl_wdata[27]"),
    ("u_regs.u_core.tbl_wdata[29]", "clk",   "u_regs.u_core.tbl_wdata[27]"),
    ("u_regs.u_core.tbl_wdata[30]", "clk",   "u_regs.u_core.tbl_wdata[27]"),
)

PORTS = {
    "u_rst_hs_reg.released":      "released",
    "u_regs.u_host.unanswered":   "unanswered",
    "u_regs.u_host.cross_repeat": "cross_repeat",
    "u_rst_hs_clk.seen":          "seen",
    "u_regs.u_core.cut_write":    "cut_write",
    "u_regs.u_core.tbl_wdata[28]": "tbl_wdata_high[0]",
    "u_regs.u_core.tbl_wdata[29]": "tbl_wdata_high[1]",
    "u_regs.u_core.tbl_wdata[30]": "tbl_wdata_high[2]",
}

# logic output, register that it feeds
D_OUTPUTS = {
    "released_d":       "u_rst_hs_reg.released",
    "hold_meta_d":      "u_sync_hold.meta",
    "seen_d":           "u_rst_hs_clk.seen",
    "aligned_d":        "u_rst_hs_clk.aligned",
    "unanswered_d":     "u_regs.u_host.unanswered",
    "cross_repeat_d":   "u_regs.u_host.cross_repeat",
    "cut_write_d":      "u_regs.u_core.cut_write",
    "access_addr_d[0]": "u_regs.u_core.access_addr[6]",
    "access_addr_d[1]": "u_regs.u_core.access_addr[7]",
}
for bit in range(3):
    D_OUTPUTS["state_d[%d]" % bit] = "u_regs.u_core.state[%d]" % bit
    D_OUTPUTS["tbl_wdata_high_d[%d]" % bit] = "u_regs.u_core.tbl_wdata[%d]" % (bit + 28)

# Registers made from new cells take the flip-flop of their neighbour.
NEW_FLOP = "SDFHx1_ASAP7_75t_R"


def new_name(rtl):
    return PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", rtl).strip("_")


def spare_clusters_in_table(path):
    """Clusters whose cells revision 3's table takes, which stay free here."""
    clusters = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^spare,spare_(c\d+)_", line)
            if match:
                clusters.add(match.group(1))
    if not clusters:
        raise SystemExit("no spare clusters read from %s" % path)
    return clusters


def choose_spares(layout, change, reserved, wanted):
    """One spare flip-flop a cluster, from clusters that revision 3 leaves
    alone and that keep a free one, nearest to each register's neighbour."""
    clusters = rev4.free_spare_flops(layout)
    chosen = {}
    for rtl, anchor in wanted:
        anchor_place = layout.where(layout.register(anchor))
        best = None
        for cluster, flops in sorted(clusters.items()):
            if cluster in reserved or flops["used"] or len(flops["free"]) < 2:
                continue
            spare = sorted(flops["free"])[0]
            gap = rev4.distance(layout.where(spare), anchor_place)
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


def root_tree(layout, root):
    """Nets that carry the root net's value through buffers and pairs of
    inverters."""
    nl = layout.nl
    tree = []
    stack = [(root, False)]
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
    return tree


def nearest_net(layout, nets, near):
    best = None
    for net in nets:
        places = [layout.where(inst) for inst, _ in layout.nl.loads.get(net, []) if inst in layout.place]
        if not places:
            continue
        gap = min(rev4.distance(place, near) for place in places)
        if best is None or gap < best[0]:
            best = (gap, net)
    return best[1]


def bypass_tree(layout, sync):
    """The synchronous reset behind a reset synchronizer's scan bypass."""
    return root_tree(layout, layout.pin("%s.u_bypass" % sync, "Y"))


def add_logic(change, logic_path, funcs, bind):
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
                new_net = PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
                new_pins[pin] = new_net
                outputs[net] = new_net
            else:
                new_pins[pin] = PREFIX + "logic" + re.sub(r"[^A-Za-z0-9]+", "_", net)
        change.cells.append((PREFIX + "logic" + re.sub(r"[^A-Za-z0-9]+", "_", name), cell, new_pins,
                             "mapped logic"))
    for net in sorted(set(net for _, _, pins, _ in change.cells for net in pins.values())):
        if net.startswith(PREFIX) and net not in change.nets:
            change.nets.append(net)
    return outputs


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


def append_to_chains(layout, change, chains, flops, outputs, clocks):
    """Each new register ends the nearest chain of its clock."""
    nl = layout.nl
    ends = {}
    for chain in chains:
        last_qn = nl.inst[chain[3]][1]["QN"]
        port = "scan_out[%d]" % chain[0]
        lead = scan_lead(nl, port, last_qn, chain)
        ends[chain[0]] = (last_qn, lead)

    appended = []
    for rtl, inst in flops:
        place = change.targets.get(inst) or layout.where(inst)
        best = None
        for chain in chains:
            if chain[1] != clocks[rtl]:
                continue
            gap = rev4.distance(layout.where(chain[3]) if chain[3] in layout.place
                                else change.targets[chain[3]], place)
            if best is None or gap < best[0]:
                best = (gap, chain)
        if best is None:
            raise SystemExit("no %s chain for %s" % (clocks[rtl], rtl))
        gap, chain = best
        last_qn, lead = ends[chain[0]]
        change.connect(inst, "SI", last_qn, "tie", "scan: after %s on chain %d" % (chain[3], chain[0]))
        change.connect(lead[0], lead[1], outputs[inst], last_qn, "scan: chain %d ends on %s" % (chain[0], inst))
        appended.append((rtl, inst, chain[0], gap / 1000.0, chain[3]))
        ends[chain[0]] = (outputs[inst], lead)
        chain[3] = inst
        chain[2] += 1
    return appended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--table", required=True, help="revision 3's table, whose clusters stay free")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--fault", choices=["drop-seen"], help="a wrong change, to see the check fail")
    args = parser.parse_args()

    funcs = netcone.read_functions(args.lib_dir)
    nl = netcone.Netlist(args.netlist, funcs)
    layout = rev4.Layout(nl, args.def_path)
    change = rev4.Change()

    # clk registers on spare flip-flops, reg_clk registers on new cells
    reserved = spare_clusters_in_table(args.table)
    wanted = [(rtl, anchor) for rtl, clock, anchor in NEW_REGISTERS if clock == "clk"]
    registers = choose_spares(layout, change, reserved, wanted)
    for rtl, spare, gap in change.spares:
        print("spare %-28s %-20s %6.1f um" % (rtl, spare, gap))
    # The new cells take the synthesis' names, which the sign-off's
    # crossing rules name.
    synth = netcone.Netlist(args.synth, funcs)
    synth_names = rev4.Layout.__new__(rev4.Layout)
    synth_names.registers = {}
    for name in synth.inst:
        match = re.match(r"^(.*)\$_[A-Z0-9_]+$", name)
        if match and not synth.is_comb(name):
            synth_names.registers.setdefault(match.group(1), name)
    clock_nets = {}
    for rtl, clock, anchor in NEW_REGISTERS:
        if clock != "reg_clk":
            continue
        neighbour = layout.register(anchor)
        if rtl not in synth_names.registers:
            raise SystemExit("no register %s in the synthesis" % rtl)
        inst = synth_names.registers[rtl]
        clock_nets[inst] = layout.pin(neighbour, "CLK")
        change.cells.append((inst, NEW_FLOP, {"CLK": clock_nets[inst]}, "register %s" % rtl))
        change.targets[inst] = layout.where(neighbour)
        registers[rtl] = inst
        print("new   %-28s %-20s on %s" % (rtl, inst, clock_nets[inst]))

    qn_nets = {rtl: new_name(rtl) + "_n" for rtl in registers}
    for net in qn_nets.values():
        change.nets.append(net)

    # ports of the mapped logic
    bind = {
        "reg_synced_n": layout.qn("u_rst_hs_reg.synced"),
        "reg_retimed_n": layout.qn("u_rst_hs_reg.retimed"),
        "clk_synced_n": layout.qn("u_rst_hs_clk.synced"),
        "hold_q_n": layout.qn("u_sync_hold.q"),
        "aligned_old": layout.d("u_rst_hs_clk.aligned"),
        "busy_n": layout.qn("u_regs.u_host.busy"),
        "req_pin_n": layout.qn("u_regs.u_host.req_pin"),
        "host_ack_n": layout.qn("u_regs.u_sync_ack.q"),
        "access_we_n": layout.qn("u_regs.u_core.access_we"),
        "access_addr_old[0]": layout.d("u_regs.u_core.access_addr[6]"),
        "access_addr_old[1]": layout.d("u_regs.u_core.access_addr[7]"),
    }
    for bit in range(3):
        bind["state_n[%d]" % bit] = layout.qn("u_regs.u_core.state[%d]" % bit)
    bind["cross_req_n"] = layout.qn("u_regs.u_sync_req.q")
    bind["tbl_req_n"] = layout.qn("u_regs.u_core.tbl_req")
    bind["tbl_ack_n"] = layout.qn("u_remap.tbl_ack")
    bind["table_access"] = rev4.find_table_access(nl)
    bind["cross_we_n"] = layout.qn("u_regs.u_host.cross_we")
    bind["tbl_we_n"] = layout.qn("u_regs.u_core.tbl_we")
    for bit in range(8):
        bind["cross_addr_n[%d]" % bit] = layout.qn("u_regs.u_host.cross_addr[%d]" % bit)
        bind["tbl_addr_n[%d]" % bit] = layout.qn("u_regs.u_core.tbl_addr[%d]" % bit)
    for bit in range(32):
        bind["cross_wdata_n[%d]" % bit] = layout.qn("u_regs.u_host.cross_wdata[%d]" % bit)
    for bit in range(28):
        bind["tbl_wdata_low_n[%d]" % bit] = layout.qn("u_regs.u_core.tbl_wdata[%d]" % bit)
    bind["tbl_wdata_31_n"] = layout.qn("u_regs.u_core.tbl_wdata[31]")
    for bit in range(3):
        bind["access_wdata_high_n[%d]" % bit] = layout.qn("u_regs.u_core.access_wdata[%d]" % (bit + 28))
    for rtl, port in PORTS.items():
        if port.endswith("]"):
            bind[port.replace("[", "_n[")] = qn_nets[rtl]
        else:
            bind[port + "_n"] = qn_nets[rtl]
    host = layout.where(layout.register("u_regs.u_host.busy"))
    core = layout.where(layout.register("u_regs.u_core.access_we"))
    bind["hs_reg_rst_n"] = nearest_net(layout, bypass_tree(layout, "u_rst_hs_reg"), host)
    bind["hs_clk_rst_n"] = nearest_net(layout, bypass_tree(layout, "u_rst_hs_clk"), core)
    bind["srst_n"] = nearest_net(layout, bypass_tree(layout, "u_rst_clk"), core)
    if args.fault == "drop-seen":
        bind["seen_n"] = bind["hold_q_n"]
    for port in ("hs_reg_rst_n", "hs_clk_rst_n", "srst_n"):
        print("%-13s from %s" % (port, bind[port]))

    outputs = add_logic(change, args.logic, funcs, bind)
    missing = sorted(set(D_OUTPUTS) - set(outputs))
    if missing:
        raise SystemExit("the mapped logic has no output %s" % " ".join(missing))

    # registers' D inputs, the new ones' outputs and scan enable
    for port, rtl in sorted(D_OUTPUTS.items()):
        inst = registers.get(rtl) or layout.register(rtl)
        was = nl.inst[inst][1].get("D") if inst in nl.inst else None
        change.connect(inst, "D", outputs[port], was, "D of %s" % rtl)
    for rtl, inst in sorted(registers.items()):
        change.connect(inst, "QN", qn_nets[rtl], None, "output of %s" % rtl)
        change.connect(inst, "SE", rev4.scan_enable(layout, layout.register(
            dict((r, a) for r, _, a in NEW_REGISTERS)[rtl])), "tie", "scan enable")

    # scan
    chains = rev4.read_chains(args.chains)
    clocks = {rtl: clock for rtl, clock, _ in NEW_REGISTERS}
    flops = [(rtl, registers[rtl]) for rtl, _, _ in NEW_REGISTERS]
    outputs_of = {registers[rtl]: qn_nets[rtl] for rtl in registers}
    rev4.place_targets(layout, change)
    appended = append_to_chains(layout, change, chains, flops, outputs_of, clocks)

    os.makedirs(args.out, exist_ok=True)
    rev4.write_edits(os.path.join(args.out, "edits.tcl"), change)
    rev4.write_table(os.path.join(args.out, "change.csv"), change, appended)
    with open(os.path.join(args.out, "scan_chains.rpt"), "w") as out:
        out.write("chain  clock    length last\n")
        for number, clock, length, last in chains:
            out.write("%-6d %-8s %-6d %s\n" % (number, clock, length,
                                                last.replace("[", "\\[").replace("]", "\\]")))
    with open(os.path.join(args.out, "clock_nets.txt"), "w") as out:
        for inst, net in sorted(clock_nets.items()):
            out.write("%s\n" % net)
    for rtl, inst, chain, gap, last in appended:
        print("chain %2d + %-22s %-28s %6.1f um after %s" % (chain, inst, rtl, gap, last))

    # the change in memory, against the synthesis of the changed RTL
    rev4.apply_in_memory(nl, change)
    functions = {inst: rtl for rtl, inst in registers.items() if inst.startswith("spare_")}
    rev4.write_spares(os.path.join(args.out, "spares.csv"), nl, functions)
    renames = {inst: rtl for rtl, inst in registers.items()}
    with open(os.path.join(args.out, "registers.csv"), "w") as out:
        out.write("instance,register\n")
        for inst, rtl in sorted(renames.items()):
            out.write("%s,%s\n" % (inst, rtl))
    macros = {id(nl): rev4.macro_outputs(args.netlist), id(synth): rev4.macro_outputs(args.synth)}
    total, differ = rev4.compare(nl, synth, renames, args.patterns, macros)
    print("cells added %d, pins connected %d, nets added %d" % (len(change.cells), len(change.connects),
                                                               len(change.nets)))
    if differ:
        print("CHANGE FAIL %d of %d registers differ from the synthesis: %s"
              % (len(differ), total, " ".join(differ[:20])))
        return 1
    print("CHANGE PASS %d registers equal to the synthesis over %d random patterns" % (total, args.patterns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
