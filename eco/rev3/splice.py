#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice.py   routed touched nets spliced into the patched DEF
# ------------------------------------------------------------------
"""splice.py PATCHED.def ROUTED.def TOUCHED.txt BRANCH_MAP.txt OUT.def

Takes the statements of the touched nets, with their new wires, from
the router's scratch DEF and puts them in place of the unrouted ones of
the patched DEF. A net that kept its wires gets its branch's wires
added to them. Every other line of the patched DEF is kept as it is.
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


def main():
    patched_file, routed_file, touched_file, branch_file, out_file = sys.argv[1:6]
    patched = open(patched_file).read()
    routed = open(routed_file).read()
    touched = [line.strip() for line in open(touched_file) if line.strip()]
    branches = {}
    for line in open(branch_file):
        if line.strip():
            branch, parent, anchor = line.split()
            branches[parent] = (branch, anchor.replace("\\", "").rsplit("/", 1))

    start, end, first, preamble, parts, statements = net_statements(patched)
    _, _, _, _, _, routed_statements = net_statements(routed)

    faults = 0
    replaced = {}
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
    for name in touched:
        if name in branches:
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
    print("spliced the routes of %d nets, %d of them as branches" % (len(replaced), len(branches)))


if __name__ == "__main__":
    main()
