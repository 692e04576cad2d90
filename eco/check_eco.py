#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_eco.py   macros, port registers and scan against the base
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

INPUT_PORTS = re.compile(r"^(in_.*|blk_strobe)$")
OUTPUT_PORTS = re.compile(r"^out_.*$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

# Repeaters that a trace passes: buffers, hold buffers and inverters.
REPEATER = re.compile(r"^(BUF|HB|INV)")


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        name = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise InputError("no cell in the LEF files")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        components[name] = {"master": master, "place": place}

    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", statement, re.S)
        if match:
            ports[match.group(1)] = match.group(2)

    # connections only; the routes after '+' are not read
    pins_of = defaultdict(list)
    net_of = {}
    for statement in section(text, "NETS", path).split(";"):
        body = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        net = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            pins_of[net].append((inst, pin))
            net_of[(inst, pin)] = net

    if not components or not ports or not pins_of:
        raise InputError(f"{path}: no components, pins or nets read")
    return {"components": components, "ports": ports, "pins_of": pins_of, "net_of": net_of}


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Netlist traces
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.port_directions = design["ports"]
        self.net_of = design["net_of"]
        self.pins_of = design["pins_of"]

    def master(self, inst):
        return self.masters.get(self.components[inst]["master"], {"class": "", "pins": {}})

    def direction(self, inst, pin):
        """Direction of a cell pin, or the reverse of a port's, as seen from the net."""
        if inst == "PIN":
            return "OUTPUT" if self.port_directions.get(pin) == "INPUT" else "INPUT"
        return self.master(inst)["pins"].get(pin, "INPUT")

    def is_repeater(self, inst):
        return inst != "PIN" and bool(REPEATER.match(self.components[inst]["master"]))

    def is_register(self, inst):
        pins = self.master(inst)["pins"]
        return inst != "PIN" and "CLK" in pins and ("Q" in pins or "QN" in pins)

    def driver(self, net):
        for inst, pin in self.pins_of.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def input_net(self, inst):
        for pin, direction in self.master(inst)["pins"].items():
            if direction == "INPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def output_net(self, inst):
        for pin, direction in self.master(inst)["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def source(self, net):
        """First cell or port behind a net, through repeaters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = self.driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN" or not self.is_repeater(inst):
                return found
            net = self.input_net(inst)
        return None

    def loads(self, net):
        """Cell pins and ports that a net reaches, through repeaters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.pins_of.get(net, []):
                if self.direction(inst, pin) == "OUTPUT":
                    continue
                if inst == "PIN":
                    reached.append((inst, pin))
                elif self.is_repeater(inst):
                    pending.append(self.output_net(inst))
                else:
                    reached.append((inst, pin))
        return reached

    def port_net(self, port):
        return self.net_of.get(("PIN", port))

    def ports(self, pattern):
        return sorted(pin for inst, pin in self.net_of if inst == "PIN" and pattern.match(pin))

    def port_registers(self):
        """Registers right behind the stream inputs and right ahead of the outputs."""
        registers = {}
        for port in self.ports(INPUT_PORTS):
            for inst, pin in self.loads(self.port_net(port)):
                if inst != "PIN" and self.is_register(inst) and pin not in ("CLK", "SI", "SE"):
                    registers.setdefault(inst, []).append(port)
        for port in self.ports(OUTPUT_PORTS):
            found = self.source(self.port_net(port))
            if found and found[0] != "PIN" and self.is_register(found[0]):
                registers.setdefault(found[0], []).append(port)
        return registers

    def clock_leaf(self, inst):
        found = self.driver(self.net_of.get((inst, "CLK")))
        return found[0] if found else None

    def chains(self):
        """Scan chains from scan_in to scan_out, each a list of flip-flops."""
        chains = {}
        for port in self.ports(SCAN_IN):
            chain = int(SCAN_IN.match(port).group(1))
            flops = []
            net = self.port_net(port)
            ended = False
            while net is not None and len(flops) <= len(self.components):
                reached = self.loads(net)
                shift_inputs = [inst for inst, pin in reached if pin == "SI"]
                outputs = [pin for inst, pin in reached if inst == "PIN" and SCAN_OUT.match(pin)]
                if outputs and not shift_inputs:
                    ended = outputs == [f"scan_out[{chain}]"]
                    break
                if len(shift_inputs) != 1:
                    break
                flops.append(shift_inputs[0])
                net = self.output_net(shift_inputs[0])
            chains[chain] = (flops, ended)
        return chains


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Results:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, group, name, passed, detail):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'pass' if passed else 'FAIL'}  {group:<9} {plain(name):<40} {detail}")


def check_macros(results, base, revision):
    for name in sorted(base.components):
        if base.master(name)["class"] != "BLOCK":
            continue
        before = base.components[name]
        after = revision.components.get(name)
        if after is None:
            results.item("macro", name, False, "missing in the revision")
            continue
        x, y, orient = before["place"]
        same = after["master"] == before["master"] and after["place"] == before["place"]
        detail = f"{before['master']} at {x / 1000:.3f} {y / 1000:.3f} {orient}"
        if not same:
            x, y, orient = after["place"] or (0, 0, "none")
            detail += f", now {after['master']} at {x / 1000:.3f} {y / 1000:.3f} {orient}"
        results.item("macro", name, same, detail)
    added = [name for name in revision.components
             if revision.master(name)["class"] == "BLOCK" and name not in base.components]
    if added:
        results.item("macro", "new", False, f"{len(added)} macros not in the base: {' '.join(added)}")


def chain_positions(chains):
    positions = {}
    for chain, (flops, ended) in chains.items():
        for position, flop in enumerate(flops):
            positions[flop] = (chain, position)
    return positions


def check_chains(results, base_chains, revision_chains, report, revision_report=None, base_cells=()):
    for chain in sorted(base_chains):
        flops, ended = base_chains[chain]
        after, after_ended = revision_chains.get(chain, ([], False))
        # A revision that takes spare flip-flops into use, or adds new
        # ones, appends them at a chain's end, and its own chain report
        # lists the result.
        added = after[len(flops):] if revision_report is not None else []
        passed = ended and after_ended and after[:len(flops)] == flops and len(after) == len(flops) + len(added) \
            and all(plain(flop).startswith("spare_") or flop not in base_cells for flop in added)
        detail = f"{len(flops)} flip-flops in the base, {len(after)} in the revision"
        if added:
            spares = sum(1 for flop in added if plain(flop).startswith("spare_"))
            new = sum(1 for flop in added if not plain(flop).startswith("spare_") and flop not in base_cells)
            detail += f", {spares} spares and {new} new flip-flops appended"
            if spares + new < len(added):
                detail += f", {len(added) - spares - new} of the base's"
        if not (ended and after_ended):
            detail += ", does not reach its scan_out"
        elif not passed:
            detail += ", order differs"
        if report is not None:
            length, last = report.get(chain, (None, None))
            if length != len(flops) or last != plain(flops[-1] if flops else ""):
                passed = False
                detail += f", report gives {length} ending at {last}"
            else:
                detail += ", as the chain report"
        if revision_report is not None:
            length, last = revision_report.get(chain, (None, None))
            if length != len(after) or last != plain(after[-1] if after else ""):
                passed = False
                detail += f", revision's report gives {length} ending at {last}"
            else:
                detail += ", as the revision's report"
        results.item("chain", f"scan_in[{chain}]", passed, detail)


def check_port_registers(results, base, revision, base_chains, revision_chains):
    registers = base.port_registers()
    if not registers:
        results.item("register", "ports", False, "no port register found behind the stream ports")
        return
    before = chain_positions(base_chains)
    after = chain_positions(revision_chains)
    moved_ports = revision.port_registers()
    for name in sorted(registers, key=plain):
        faults = []
        if name not in revision.components:
            results.item("register", name, False, "missing in the revision")
            continue
        if sorted(moved_ports.get(name, [])) != sorted(registers[name]):
            faults.append(f"ports {' '.join(sorted(moved_ports.get(name, [])))}")
        leaf = base.clock_leaf(name)
        if revision.clock_leaf(name) != leaf:
            faults.append(f"clock leaf now {revision.clock_leaf(name)}")
        place = before.get(name)
        if place is None or after.get(name) != place:
            faults.append(f"scan place now {after.get(name)}")
        neighbour = base.source(base.net_of.get((name, "SI")))
        if revision.source(revision.net_of.get((name, "SI"))) != neighbour:
            faults.append("scan input neighbour differs")
        port = registers[name][0] if len(registers[name]) == 1 else f"{len(registers[name])} ports"
        if neighbour is None:
            after_name = "nothing"
        else:
            after_name = plain(neighbour[1] if neighbour[0] == "PIN" else neighbour[0])
        detail = (f"{port}, leaf {leaf}, chain {place[0] if place else '?'} "
                  f"position {place[1] if place else '?'}, after {after_name}")
        if faults:
            detail += "; " + "; ".join(faults)
        results.item("register", name, not faults, detail)


def read_chain_report(path):
    report = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for line in lines[1:]:
        words = line.split()
        if len(words) == 4:
            report[int(words[0])] = (int(words[2]), plain(words[3]))
    if not report:
        raise InputError(f"{path}: no chain read")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--revision", required=True, help="the revision's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--chains", help="the base's scan chain report")
    parser.add_argument("--revision-chains", help="the revision's chain report, where spares join the chains")
    args = parser.parse_args()

    results = Results()
    try:
        masters = read_lef(args.lef)
        base = Netlist(read_def(args.base), masters)
        revision = Netlist(read_def(args.revision), masters)
        report = read_chain_report(args.chains) if args.chains else None
        revision_report = read_chain_report(args.revision_chains) if args.revision_chains else None
    except InputError as error:
        print(f"FAIL  input     {error}")
        print("ECO CHECK FAIL: input not read")
        return 1

    base_chains = base.chains()
    revision_chains = revision.chains()
    check_macros(results, base, revision)
    check_chains(results, base_chains, revision_chains, report, revision_report, set(base.components))
    check_port_registers(results, base, revision, base_chains, revision_chains)

    if results.failed:
        print(f"ECO CHECK FAIL: {results.failed} of {results.count} items")
        return 1
    print(f"ECO CHECK PASS: {results.count} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
