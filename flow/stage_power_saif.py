#!/usr/bin/env python3
# ------------------------------------------------------------------
# stage_power_saif.py   net activity to pin activity of a netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DIVIDER|DATE)\b.*$")


class Fault(Exception):
    pass


# ------------------------------------------------------------------
# Net activity from the simulator
# ------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# the NET entries right under the scope, by plain name
def read_activity(path, scope):
    timescale = duration = None
    stack = []
    in_net = False
    nets = {}
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(TIMESCALE"):
                match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$", line)
                if not match:
                    raise Fault(f"{path}:{number}: timescale not understood: {line}")
                timescale = int(match.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match.group(2)]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                parts = line.split()
                if len(parts) != 2:
                    raise Fault(f"{path}:{number}: instance line not understood: {line}")
                stack.append(unescape(parts[1]))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = ENTRY.match(line)
                if not match:
                    raise Fault(f"{path}:{number}: entry not understood: {line}")
                if stack == scope:
                    nets[unescape(match.group(1))] = tuple(int(match.group(index)) for index in range(2, 6))
            elif not HEADER.match(line):
                raise Fault(f"{path}:{number}: line not understood: {line}")
    if timescale is None or duration is None:
        raise Fault(f"{path}: no TIMESCALE or DURATION")
    return timescale, duration, nets


# ------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------

def name_of(token):
    return token[1:] if token.startswith("\\") else token


# ports with their widths, nets, and the instances with their pin bits
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    wires = set()
    instances = []
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Fault(f"{path}: '{expected}' expected, found '{token}' near token {position}")
        position += 1
        return token

    def signal():
        token = name_of(take())
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return f"{token}[{index}]"
        return token

    while position < len(tokens):
        keyword = take()
        if keyword == "module":
            take()
            while take() != ";":
                pass
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            width = 1
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                name = name_of(take())
                if keyword != "wire":
                    ports[name] = width
                wires.update(port_bits({name: width}))
                if take() == ";":
                    break
        elif keyword == "assign":
            raise Fault(f"{path}: an assign statement is not expected in a layout netlist")
        else:
            instance = name_of(take())
            pins = []
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                if tokens[position] == "{":
                    take("{")
                    bits = [signal()]
                    while tokens[position] == ",":
                        take(",")
                        bits.append(signal())
                    take("}")
                    take(")")
                    pins.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
                elif tokens[position] == ")":
                    take(")")
                else:
                    net = signal()
                    take(")")
                    if isinstance(ports.get(net), tuple):
                        msb, lsb = ports[net]
                        step = -1 if msb >= lsb else 1
                        indices = range(msb, lsb + step, step)
                        pins.extend((f"{pin}[{len(indices) - 1 - order}]", f"{net}[{bit}]")
                                    for order, bit in enumerate(indices))
                    else:
                        pins.append((pin, net))
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((keyword, instance, pins))
    return ports, wires, instances


def port_bits(ports):
    for name, width in ports.items():
        if isinstance(width, tuple):
            msb, lsb = width
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                yield f"{name}[{bit}]"
        else:
            yield name


# ------------------------------------------------------------------
# Pin activity
# ------------------------------------------------------------------

def constant(value, duration):
    if re.fullmatch(r"1'[bB]0|1'[hH]0|0", value):
        return (duration, 0, 0, 0)
    if re.fullmatch(r"1'[bB]1|1'[hH]1|1", value):
        return (0, duration, 0, 0)
    return None


def entry(name, values):
    return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % ((escape(name),) + values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="net activity written by the simulator")
    parser.add_argument("--scope", required=True, help="the design's instance path in the activity, such as tb/dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="the span in ns that the activity must cover")
    parser.add_argument("--tick-fs", type=float, help="the tick in fs in which the window was given to the simulator")
    arguments = parser.parse_args()

    try:
        scope = [unescape(part) for part in arguments.scope.split("/") if part]
        timescale, duration, nets = read_activity(arguments.activity, scope)
        ports, netlist_nets, instances = read_netlist(arguments.netlist)
    except (Fault, OSError, ValueError, IndexError) as fault:
        print(f"FAIL  activity: {fault}")
        return 1
    if not nets:
        print(f"FAIL  activity: no nets under {arguments.scope} in {arguments.activity}")
        return 1
    if not instances:
        print(f"FAIL  activity: no instances in {arguments.netlist}")
        return 1

    # The simulator writes its own tick as the timescale. The window was
    # given in ticks, so any other tick has moved it.
    if arguments.tick_fs and abs(timescale * 1e15 - arguments.tick_fs) > 1e-6:
        print(f"FAIL  activity: the simulator's tick is {timescale * 1e15:g} fs, the window was given in "
              f"ticks of {arguments.tick_fs:g} fs")
        return 1

    # span against the window asked for, within one clk period
    span_ns = duration * timescale * 1e9
    if arguments.window:
        wanted = arguments.window[1] - arguments.window[0]
        if abs(span_ns - wanted) > 1.0:
            print(f"FAIL  activity: covers {span_ns:.1f} ns, the window {arguments.window[0]:g} to "
                  f"{arguments.window[1]:g} ns asks for {wanted:.1f} ns")
            return 1

    # written under a scratch name, and renamed only once it is checked
    scratch = arguments.out + ".part"
    pins = found = 0
    missing = set()
    x_time = 0
    with open(scratch, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write("(TIMESCALE %g fs)\n(DURATION %d)\n" % (round(timescale * 1e15, 6), duration))
        for level in scope:
            out.write(f"(INSTANCE {escape(level)}\n")

        out.write("(NET\n")
        for name in port_bits(ports):
            pins += 1
            if name in nets:
                found += 1
                out.write(entry(name, nets[name]) + "\n")
            else:
                missing.add(name)
        out.write(")\n")

        for _, instance, connections in instances:
            lines = []
            for pin, net in connections:
                pins += 1
                values = constant(net, duration) or nets.get(net)
                if values is None:
                    missing.add(net)
                    continue
                found += 1
                x_time += values[2]
                lines.append(entry(pin, values))
            if lines:
                out.write(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")

        out.write(")\n" * len(scope) + ")\n")

    # Every net of the netlist must have been simulated, and no other,
    # or the activity belongs to another netlist.
    extra = set(nets) - netlist_nets
    print(f"activity: {len(instances)} instances, {pins} connected pins, {found} with their net's activity "
          f"({100 * found / max(1, pins):.2f} %)")
    print(f"activity: {span_ns:.1f} ns covered, X on {100 * x_time / max(1, found * duration):.2f} % of the pin time")
    if missing or extra:
        print(f"FAIL  activity: {len(missing)} nets of the netlist have no activity "
              f"({' '.join(sorted(missing)[:3])}), {len(extra)} nets of the activity are not in the netlist "
              f"({' '.join(sorted(extra)[:3])})")
        os.remove(scratch)
        return 1
    os.replace(scratch, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
