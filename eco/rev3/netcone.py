#!/usr/bin/env python3
"""Logic cones of a flat gate-level netlist, evaluated bit-parallel.

Library for the revision-3 change: reads the netlist written by the
layout flow and the kit's Liberty functions, walks the cone of a net
back to register outputs and ports, and evaluates every net of the cone
for all (or many) values of its leaves at once, one Python integer per
net with one bit per pattern.

A register's output leaf is named after the register: a flip-flop with
only QN (the kit's scan flip-flop) gives the leaf '~REG', so that
'REG' itself stands for the stored value.
"""

import glob
import gzip
import os
import random
import re

# ------------------------------------------------------------------
# Liberty: the function of each output pin
# ------------------------------------------------------------------

def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(lib_dir):
    """{cell: {output_pin: function string}} from every typical Liberty."""
    funcs = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "*_TT_*.lib*")))
    if not paths:
        raise SystemExit("no Liberty file in %s" % lib_dir)
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    fun_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = pin = None
        with _open(path) as lib:
            for line in lib:
                m = cell_re.match(line)
                if m:
                    cell = m.group(1)
                    funcs.setdefault(cell, {})
                    continue
                m = pin_re.match(line)
                if m:
                    pin = m.group(1)
                    continue
                m = fun_re.match(line)
                if m and cell and pin:
                    funcs[cell][pin] = m.group(1)
    return funcs


_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|0|1)")


def compile_function(text):
    """A Liberty function as a Python expression over pins, for ints."""
    out = []
    pos = 0
    while pos < len(text):
        m = _TOKEN.match(text, pos)
        if not m:
            if text[pos:].strip() == "":
                break
            raise ValueError("cannot read function %r" % text)
        tok = m.group(1)
        pos = m.end()
        if tok in ("*", "&"):
            out.append(" & ")
        elif tok in ("+", "|"):
            out.append(" | ")
        elif tok == "^":
            out.append(" ^ ")
        elif tok == "!":
            out.append(" MASK ^ ")
        elif tok in ("(", ")"):
            out.append(tok)
        elif tok == "0":
            out.append(" 0 ")
        elif tok == "1":
            out.append(" MASK ")
        else:
            out.append(" P['%s'] " % tok)
    # '!' binds tighter than the others: wrap each negated operand
    expr = "".join(out)
    return _bind_not(expr).strip()


def _bind_not(expr):
    """Turn 'MASK ^ X' into '(MASK ^ X)' for an operand X."""
    res = []
    i = 0
    while i < len(expr):
        if expr.startswith(" MASK ^ ", i):
            i += len(" MASK ^ ")
            j, operand = _operand(expr, i)
            res.append("(MASK ^ %s)" % _bind_not(operand))
            i = j
        else:
            res.append(expr[i])
            i += 1
    return "".join(res)


def _operand(expr, i):
    while expr[i] == " ":
        i += 1
    if expr.startswith("MASK ^ ", i):
        j, inner = _operand(expr, i + len("MASK ^ "))
        return j, " MASK ^ " + inner
    if expr[i] == "(":
        depth = 0
        j = i
        while True:
            if expr[j] == "(":
                depth += 1
            elif expr[j] == ")":
                depth -= 1
                if depth == 0:
                    return j + 1, expr[i:j + 1]
            j += 1
    m = re.compile(r"P\['[A-Za-z0-9_]+'\]|MASK|0").match(expr, i)
    if not m:
        raise ValueError("no operand at %r" % expr[i:])
    return m.end(), expr[i:m.end()]


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, funcs):
        self.inst = {}      # name -> (cell, {pin: net})
        self.driver = {}    # net -> (inst, pin)
        self.loads = {}     # net -> [(inst, pin)]
        self.ports = set()
        self.funcs = funcs
        self._compiled = {}
        self._read(path)

    @staticmethod
    def _name(tok):
        tok = tok.strip()
        return tok[1:] if tok.startswith("\\") else tok

    def _read(self, path):
        text = open(path).read()
        for m in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            names = [n.strip() for n in m.group(3).split(",")]
            rng = m.group(2)
            for n in names:
                if rng:
                    hi, lo = [int(x) for x in re.findall(r"\d+", rng)]
                    for b in range(min(hi, lo), max(hi, lo) + 1):
                        self.ports.add("%s[%d]" % (n, b))
                else:
                    self.ports.add(n)
        inst_re = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);", re.S | re.M)
        pin_re = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^)\s]+)?\s*\)")
        for m in inst_re.finditer(text):
            cell, name, body = m.group(1), self._name(m.group(2)), m.group(3)
            if cell in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pm in pin_re.finditer(body):
                if pm.group(2) is None:
                    continue
                pins[pm.group(1)] = self._name(pm.group(2))
            self.inst[name] = (cell, pins)
            outs = self.funcs.get(cell, {})
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        if pin in self.funcs.get(cell, {}):
            return True
        return pin in ("Q", "QN", "Y", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out")

    def is_comb(self, inst):
        cell, pins = self.inst[inst]
        f = self.funcs.get(cell, {})
        return bool(f) and not cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC"))

    # --------------------------------------------------------------

    def cone(self, nets, stop=None):
        """Gates (in order, leaves first) and leaf nets behind nets."""
        stop = stop or set()
        order, seen, leaves = [], set(), set()

        def visit(net):
            if net in seen:
                return
            seen.add(net)
            drv = self.driver.get(net)
            if net in stop or drv is None or not self.is_comb(drv[0]):
                leaves.add(net)
                return
            inst, pin = drv
            cell, pins = self.inst[inst]
            for p, n in pins.items():
                if not self.is_output(cell, p):
                    visit(n)
            order.append((inst, pin, net))

        for n in nets:
            visit(n)
        return order, leaves

    def leaf_name(self, net):
        """A leaf as the register it stands for, or the net's name."""
        drv = self.driver.get(net)
        if drv is None:
            return net
        inst, pin = drv
        reg = re.sub(r"\$_[A-Z0-9_]+$", "", inst)
        if pin == "QN":
            return "~" + reg
        if pin == "Q":
            return reg
        return "%s/%s" % (inst, pin)

    def evaluate(self, order, values, mask):
        """values: {leaf net: int}; fills in every net of order."""
        vals = dict(values)
        for inst, pin, net in order:
            cell, pins = self.inst[inst]
            key = (cell, pin)
            code = self._compiled.get(key)
            if code is None:
                code = compile(compile_function(self.funcs[cell][pin]), key[0], "eval")
                self._compiled[key] = code
            P = {p: vals[n] for p, n in pins.items() if not self.is_output(cell, p)}
            vals[net] = eval(code, {"P": P, "MASK": mask}) & mask
        return vals


def patterns(leaves, limit=22, random_count=1 << 16, seed=1):
    """{leaf: int} over all 2^n patterns, or random ones past limit."""
    leaves = sorted(leaves)
    n = len(leaves)
    if n <= limit:
        count = 1 << n
        vals = {}
        for i, leaf in enumerate(leaves):
            # bit k of the pattern index is leaf i's value: a run of
            # 2^i zeros then 2^i ones, repeated by doubling
            word = ((1 << (1 << i)) - 1) << (1 << i)
            length = 1 << (i + 1)
            while length < count:
                word |= word << length
                length *= 2
            vals[leaf] = word
        return vals, count, True
    rng = random.Random(seed)
    return {leaf: rng.getrandbits(random_count) for leaf in leaves}, random_count, False
