#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_nets.py   meaning of every net that the ECO table taps
# ------------------------------------------------------------------
"""check_nets.py --table eco/rev3/table.csv --netlist build/rev2/final.v

Every existing net that a spare input joins must do what the table
relies on. Each such net's cone in revision 2's netlist is evaluated for
every value of its leaves (register outputs and ports) and compared with
the function below, written from the RTL. A net without a function here,
a cone with too many leaves, or a leaf that the function does not know
fails the check.
"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netcone  # noqa: E402

MAX_LEAVES = 22
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

# state encoding of css_regs_core
DECODE = 1
TABLE = 2
ADDR_ID = 0x00
ADDR_STATUS = 0x02
ADDR_SCRATCH = 0x03


# ------------------------------------------------------------------
# Reference functions, in register values
# ------------------------------------------------------------------

class Values:
    """Register and port values over all patterns, as integers."""

    def __init__(self, netlist, leaves, patterns, mask):
        self.mask = mask
        self.by_name = {}
        for leaf in leaves:
            name = netlist.leaf_name(leaf)
            value = patterns[leaf]
            if name.startswith("~"):
                name, value = name[1:], mask ^ value
            self.by_name[name] = value
        self.used = set()

    def reg(self, name):
        if name not in self.by_name:
            raise KeyError(name)
        self.used.add(name)
        return self.by_name[name]

    def bits(self, name, width):
        return [self.reg("%s[%d]" % (name, bit)) for bit in range(width)]

    def equal(self, vector, value):
        result = self.mask
        for bit, signal in enumerate(vector):
            result &= signal if (value >> bit) & 1 else self.mask ^ signal
        return result

    def inv(self, value):
        return self.mask ^ value


def carry11(v, unit):
    """Rounding carry into bit 12 of sum: bits 0 to 11 all ones."""
    result = v.mask
    for bit in v.bits("u_ola.sum_" + unit, 12):
        result &= bit
    return result


def not_above(v, unit):
    """sum_valid and no saturation at +2047 (round_sat12)."""
    s = v.bits("u_ola.sum_" + unit, 15)
    positive = v.inv(s[14]) & (s[13] | s[12] | carry11(v, unit))
    return v.reg("u_ola.sum_valid") & v.inv(positive)


def below_i(v):
    """I below -2048 after rounding."""
    s = v.bits("u_ola.sum_i", 15)
    return s[14] & v.inv(s[13] & (s[12] | carry11(v, "i")))


def state(v, code):
    return v.equal(v.bits("u_regs.u_core.state", 3), code)


def address(v, code):
    return v.equal(v.bits("u_regs.u_core.access_addr", 8), code)


def handshake_released(v):
    scan = v.reg("scan_mode")
    pins = v.reg("rst_n") & v.reg("reg_rst_n")
    return (scan & pins) | (v.inv(scan) & v.reg("u_rst_hs_clk.retimed"))


def clk_reset_released(v):
    scan = v.reg("scan_mode")
    return (scan & v.reg("rst_n")) | (v.inv(scan) & v.reg("u_rst_clk.retimed"))


def table_read(v):
    return state(v, TABLE) & v.reg("u_remap.tbl_ack") & v.inv(v.reg("u_regs.u_core.access_we"))


def local_read(v, code):
    return state(v, DECODE) & address(v, code) & v.inv(v.reg("u_regs.u_core.access_we"))


REFERENCE = {
    "u_ola._0763_": ("sum_valid and I not above 2047", lambda v: not_above(v, "i")),
    "u_ola._0693_": ("sum_valid and Q not above 2047", lambda v: not_above(v, "q")),
    "u_ola._0647_": ("sum_valid", lambda v: v.reg("u_ola.sum_valid")),
    "u_ola._0238_": ("sum_i bit 13 low", lambda v: v.inv(v.reg("u_ola.sum_i[13]"))),
    "u_ola._0239_": ("sum_i bit 14 low", lambda v: v.inv(v.reg("u_ola.sum_i[14]"))),
    "u_ola._0762_": ("sum_i bit 12 low and no rounding carry",
                     lambda v: v.inv(v.reg("u_ola.sum_i[12]")) & v.inv(carry11(v, "i"))),
    "u_ola._0211_": ("sum_q bit 13 low", lambda v: v.inv(v.reg("u_ola.sum_q[13]"))),
    "u_ola._0212_": ("sum_q bit 14 low", lambda v: v.inv(v.reg("u_ola.sum_q[14]"))),
    "u_ola._0692_": ("sum_q bit 12 low and no rounding carry",
                     lambda v: v.inv(v.reg("u_ola.sum_q[12]")) & v.inv(carry11(v, "q"))),
    "_1380_": ("no STATUS write decoded",
               lambda v: v.inv(state(v, DECODE) & v.reg("u_regs.u_core.access_we")
                               & address(v, ADDR_STATUS) & handshake_released(v))),
    "_0105_": ("access_wdata bit 4 low", lambda v: v.inv(v.reg("u_regs.u_core.access_wdata[4]"))),
    "u_remap._2651_": ("clk-side reset released", clk_reset_released),
    "net1819": ("clk-side reset released", clk_reset_released),
    "_0906_": ("STATUS read captured", lambda v: local_read(v, ADDR_STATUS)),
    "_0904_": ("SCRATCH read captured", lambda v: local_read(v, ADDR_SCRATCH)),
    "net1610": ("table read captured", table_read),
    # A first version of the table took this net for the bottom limit of
    # I. It is the sign of the rounded sum instead, so it fails here, and
    # make check-nets-demo keeps that failure in view.
    "u_ola._0776_": ("sum_valid low, or I below -2048",
                     lambda v: v.inv(v.reg("u_ola.sum_valid")) | below_i(v)),
    "_0921_": ("ID read, or bit 8 of a SCRATCH or table read",
               lambda v: local_read(v, ADDR_ID)
               | (local_read(v, ADDR_SCRATCH) & v.reg("u_regs.u_core.scratch[8]"))
               | (table_read(v) & v.reg("u_remap.tbl_rdata[8]"))),
}

# Nets that the change cuts from a flip-flop's D and reads whole: their
# function is the revision-2 next value of that flip-flop.
CUT = {
    "_0917_": "u_regs.u_core.cross_rdata[4]",
    "_0924_": "u_regs.u_core.cross_rdata[9]",
}


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def tapped_nets(table):
    nets = []
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["kind"] != "spare":
                continue
            for item in row["connections"].split():
                pin, net = item.split("=", 1)
                if pin in ("Y", "QN", "Q") or net.startswith(("eco3_", "spare_")):
                    continue
                if net not in nets:
                    nets.append(net)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    for path in (arguments.table, arguments.netlist):
        if not os.path.isfile(path):
            print("FAIL  input  %s is missing" % path)
            return 1
    netlist = netcone.Netlist(arguments.netlist, netcone.read_functions(LIB_DIR))
    failures = 0
    nets = tapped_nets(arguments.table)
    for net in nets:
        if net in CUT:
            loads = netlist.loads.get(net, [])
            flop = [inst for inst, pin in loads if pin == "D" and inst.startswith(CUT[net] + "$")]
            ok = len(loads) == 1 and len(flop) == 1
            print("%s  %-14s D of %s alone in revision 2" % ("pass" if ok else "FAIL", net, CUT[net]))
            failures += not ok
            continue
        if net not in REFERENCE or net not in netlist.driver:
            print("FAIL  %-14s no function to compare with, or no driver" % net)
            failures += 1
            continue
        text, function = REFERENCE[net]
        order, leaves = netlist.cone([net])
        if len(leaves) > MAX_LEAVES:
            print("FAIL  %-14s %d leaves, more than %d" % (net, len(leaves), MAX_LEAVES))
            failures += 1
            continue
        patterns, count, _ = netcone.patterns(leaves, limit=MAX_LEAVES)
        mask = (1 << count) - 1
        values = netlist.evaluate(order, patterns, mask)
        reference = Values(netlist, leaves, patterns, mask)
        try:
            expected = function(reference)
        except KeyError as missing:
            print("FAIL  %-14s leaf %s not in its cone" % (net, missing))
            failures += 1
            continue
        differ = bin(values[net] ^ expected).count("1")
        ok = differ == 0
        print("%s  %-14s %s: %d leaves, %d patterns, %d differ" % (
            "pass" if ok else "FAIL", net, text, len(leaves), count, differ))
        failures += not ok
    print("net check: %d nets, %d failed" % (len(nets), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
