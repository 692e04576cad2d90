#!/usr/bin/env python3
# ------------------------------------------------------------------
# apply_table.py   revision-3 ECO table applied to a DEF or netlist
# ------------------------------------------------------------------
"""Rewire revision 2's layout or netlist as eco/rev3/table.csv says.

    apply_table.py --table T --def IN.def --out OUT.def --touched NETS.txt
                   --branches BRANCHES.txt --cuts CUTS.txt
    apply_table.py --table T --verilog IN.v --out OUT.v

In the DEF, a net that only gains pins keeps its wires, and BRANCHES.txt
lists it with the new pins, which the router joins to it. A net that only
loses pins keeps its wires too, and CUTS.txt lists the lost pins, whose
vias the freeze step cuts. A net that both loses and gains pins loses
its routing and is routed again whole. Every touched
net is listed in NETS.txt. Nothing else of the DEF changes: components,
special nets and every other net are copied byte for byte.
"""

import argparse
import csv
import re
import sys


def read_table(path):
    """[(kind, instance, cell, {pin: net})] in table order."""
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pins = {}
            for item in row["connections"].split():
                pin, net = item.split("=", 1)
                pins[pin] = net
            rows.append((row["kind"], row["instance"], row["cell"], pins))
    if not rows:
        raise SystemExit("empty table %s" % path)
    return rows


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def apply_def(rows, text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    head, body, tail = text[:start], text[start:end], text[end:]

    # split the NETS section into its statements
    first_line, rest = body.lstrip("\n").split("\n", 1)
    statements = re.split(r"(?m)^(?=\s*- )", rest)
    preamble = statements.pop(0)
    nets = {}
    order = []
    for statement in statements:
        name = plain(statement.split()[1])
        nets[name] = statement
        order.append(name)

    # where each changed pin sits now
    pin_net = {}
    wanted = {(plain(inst), pin) for _, inst, _, pins in rows for pin in pins}
    conn_re = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for name in order:
        connections = nets[name].split("+", 1)[0]
        for inst, pin in conn_re.findall(connections):
            key = (plain(inst), pin)
            if key in wanted:
                pin_net[key] = name

    removed = {}
    added = {}
    for kind, inst, cell, pins in rows:
        for pin, net in pins.items():
            key = (plain(inst), pin)
            old = pin_net.get(key)
            if old == net:
                continue
            if old is not None:
                removed.setdefault(old, []).append(key)
            added.setdefault(net, []).append(key)

    touched = sorted(set(removed) | set(added))
    branches = {}
    cuts = {}
    for name in touched:
        if name in nets and name not in added:
            # only loses pins: the wires stay, but for the vias onto the
            # lost pins, which the freeze step finds and cuts
            statement = nets[name]
            connections, _, options = statement.partition("+")
            for inst, pin in removed[name]:
                pattern = r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(escaped(inst)), re.escape(pin))
                connections, count = re.subn(pattern, "", connections)
                if count != 1:
                    raise SystemExit("pin %s/%s not found once on %s" % (inst, pin, name))
            nets[name] = connections.rstrip() + " +" + options
            cuts[name] = removed[name]
        elif name in nets and name not in removed:
            # only gains pins: the wires stay, and a branch will join them
            statement = nets[name]
            connections, _, options = statement.partition("+")
            extra = "".join("( %s %s ) " % (escaped(inst), pin) for inst, pin in added[name])
            nets[name] = connections.rstrip() + " " + extra + "+" + options
            branches[name] = added[name]
        elif name in nets:
            statement = nets[name]
            connections, _, options = statement.partition("+")
            for inst, pin in removed.get(name, []):
                pattern = r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(escaped(inst)), re.escape(pin))
                connections, count = re.subn(pattern, "", connections)
                if count != 1:
                    raise SystemExit("pin %s/%s not found once on %s" % (inst, pin, name))
            extra = "".join("( %s %s ) " % (escaped(inst), pin) for inst, pin in added.get(name, []))
            connections = connections.rstrip() + " " + extra
            use = re.search(r"\+\s*USE\s+\w+", "+" + options)
            use_text = use.group(0) if use else "+ USE SIGNAL"
            nets[name] = connections.rstrip() + " " + use_text + " ;\n"
        else:
            extra = " ".join("( %s %s )" % (escaped(inst), pin) for inst, pin in added[name])
            nets[name] = "    - %s %s + USE SIGNAL ;\n" % (name, extra)
            order.append(name)

    for name in touched:
        if not conn_re.search(nets[name].split("+", 1)[0]):
            raise SystemExit("net %s is left without pins" % name)

    count = len(order)
    first_line = re.sub(r"NETS\s+\d+", "NETS %d" % count, first_line)
    new_body = "\n" + first_line + "\n" + preamble + "".join(nets[name].rstrip("\n") + "\n" for name in order)
    new_body = new_body.rstrip("\n")
    return head + new_body + tail, touched, branches, cuts


# ------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------

def apply_verilog(rows, text):
    new_nets = set()
    declared = {plain(name) for name in re.findall(r"^\s*wire\s+(\S+)\s*;", text, re.M)}
    for kind, inst, cell, pins in rows:
        pattern = re.compile(r"(^\s*%s\s+%s\s*\()(.*?)(\);)" % (
            re.escape(cell), re.escape("\\" + inst + " ") if re.search(r"[\[\]$.]", inst) else re.escape(inst) + r"\s"),
            re.S | re.M)
        match = pattern.search(text)
        if not match:
            raise SystemExit("instance %s (%s) not in the netlist" % (inst, cell))
        body = match.group(2)
        for pin, net in pins.items():
            if net not in declared:
                new_nets.add(net)
            net_text = ("\\" + net + " ") if re.search(r"[^A-Za-z0-9_]", net) else net
            pin_re = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)" % pin)
            if pin_re.search(body):
                body = pin_re.sub(lambda _: ".%s(%s)" % (pin, net_text), body, count=1)
            else:
                body = body.rstrip() + ",\n    .%s(%s)" % (pin, net_text)
        text = text[:match.start(2)] + body + text[match.end(2):]
    if new_nets:
        declarations = "".join(" wire %s;\n" % net for net in sorted(new_nets))
        text = re.sub(r"(\n wire )", "\n" + declarations.rstrip("\n") + r"\1", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--verilog")
    parser.add_argument("--out", required=True)
    parser.add_argument("--touched")
    parser.add_argument("--branches")
    parser.add_argument("--cuts")
    args = parser.parse_args()

    rows = read_table(args.table)
    if args.def_file:
        text, touched, branches, cuts = apply_def(rows, open(args.def_file).read())
        open(args.out, "w").write(text)
        if args.touched:
            open(args.touched, "w").write("".join(name + "\n" for name in touched))
        if args.branches:
            open(args.branches, "w").write("".join(
                name + " " + " ".join("%s/%s" % key for key in keys) + "\n"
                for name, keys in sorted(branches.items())))
        if args.cuts:
            open(args.cuts, "w").write("".join(
                name + " " + " ".join("%s/%s" % key for key in keys) + "\n"
                for name, keys in sorted(cuts.items())))
        print("table %d rows, %d nets touched: %d keep their wires and get a branch,"
              " %d keep them but for the vias onto lost pins" % (len(rows), len(touched), len(branches), len(cuts)))
    elif args.verilog:
        open(args.out, "w").write(apply_verilog(rows, open(args.verilog).read()))
        print("table %d rows applied to the netlist" % len(rows))
    else:
        raise SystemExit("give --def or --verilog")


if __name__ == "__main__":
    sys.exit(main())
