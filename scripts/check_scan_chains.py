#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

CHAINS = 4
BALANCE = 0.05

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
INPUT_PAD = re.compile(r"sg13g2_IOPad(In|IO)\w*$")
OUTPUT_PAD = re.compile(r"sg13g2_IOPad\w*Out\w*$")
BOND_PAD = re.compile(r"bondpad_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")

# register name of the first stage in ec_sync and ec_reset_sync
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[\d+\])?$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>.)
""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "name" and value in ("endmodule", "endcelldefine"):
            if statement:
                yield statement
            yield [(kind, value)]
            statement = []
            continue
        statement.append((kind, value))
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
    if statement:
        yield statement


def constant_bits(literal):
    if "'" not in literal:
        width, digits, base = 32, literal, 10
    else:
        size, rest = literal.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(width))]


class Expression:
    def __init__(self, items, netlist):
        self.items = items
        self.position = 0
        self.netlist = netlist

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def bits(self):
        kind, value = self.take()
        if value == "{":
            if self.items[self.position + 1][1] == "{" and self.items[self.position][0] == "number":
                count = int(self.take()[1])
                self.take()
                inner = self.bits_list()
                self.take()
                self.take()
                return inner * count
            result = self.bits_list()
            self.take()
            return result
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek() == ":":
                self.take()
                low = int(self.take()[1])
                self.take()
                step = 1 if high >= low else -1
                return ["%s[%d]" % (value, i) for i in range(high, low - step, -step)]
            self.take()
            return ["%s[%d]" % (value, high)]
        span = self.netlist.ranges.get(value)
        if span is None:
            return [value]
        high, low = span
        step = 1 if high >= low else -1
        return ["%s[%d]" % (value, i) for i in range(high, low - step, -step)]

    def bits_list(self):
        result = self.bits()
        while self.peek() == ",":
            self.take()
            result += self.bits()
        return result


def parse(path):
    text = re.sub(r"^\s*`.*$", "", open(path).read(), flags=re.M)
    modules = []
    netlist = None
    for statement in statements(text):
        head = statement[0][1]
        if head == "module":
            netlist = Netlist()
            modules.append(netlist)
            continue
        if netlist is None or head in ("endmodule", "endcelldefine", "timescale"):
            continue
        if head in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
            declare(netlist, statement)
        elif head == "assign":
            split = [i for i, item in enumerate(statement) if item[1] == "="][0]
            left = Expression(statement[1:split], netlist).bits_list()
            right = Expression(statement[split + 1:-1], netlist).bits_list()
            for a, b in zip(reversed(left), reversed(right)):
                netlist.alias[netlist.find(a)] = netlist.find(b)
        elif statement[0][0] == "name" and len(statement) > 2:
            try:
                instance(netlist, statement)
            except (IndexError, ValueError):
                raise SystemExit("check_scan_chains: cannot read the statement '%s'"
                                 % " ".join(value for _, value in statement[:12]))
    if len(modules) != 1:
        raise SystemExit("check_scan_chains: %s holds %d modules, one flat module is needed" % (path, len(modules)))
    return modules[0]


def declare(netlist, statement):
    items = statement[1:-1]
    span = None
    if items and items[0][1] in ("wire", "reg"):
        items = items[1:]
    if items and items[0][1] == "[":
        span = (int(items[1][1]), int(items[3][1]))
        items = items[5:]
    for kind, value in items:
        if kind != "name":
            continue
        bits = [value]
        if span is not None:
            netlist.ranges[value] = span
            step = 1 if span[0] >= span[1] else -1
            bits = ["%s[%d]" % (value, i) for i in range(span[0], span[1] - step, -step)]
        if statement[0][1] in ("input", "output", "inout"):
            for bit in bits:
                netlist.ports[bit] = statement[0][1]


def instance(netlist, statement):
    cell = statement[0][1]
    position = 1
    if statement[position][1] == "#":
        depth = 0
        while True:
            value = statement[position][1]
            position += 1
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
    name = statement[position][1]
    body = statement[position + 2:-2]
    pins = {}
    index = 0
    while index < len(body):
        if body[index][1] != ".":
            index += 1
            continue
        pin = body[index + 1][1]
        depth = 0
        start = index + 3
        end = start
        while True:
            value = body[end][1]
            if value == "(":
                depth += 1
            elif value == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        if end > start:
            bits = Expression(body[start:end], netlist).bits_list()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        index = end + 1
    netlist.instances[name] = (cell, pins)


def kit_outputs(cells):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("check_scan_chains: PDK_ROOT is not set, the kit's cell models give the pin directions")
    reference = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(reference, "sg13g2_io", "verilog", "sg13g2_io.v")]
    for cell in cells:
        model = os.path.join(reference, "sg13g2_sram", "verilog", cell + ".v")
        if os.path.exists(model):
            files.append(model)
    outputs = defaultdict(set)
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = outputs[match.group(1)]
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                names = re.sub(r"\[[^]]*\]|\b(wire|reg)\b", " ", declaration.group(1))
                pins.update(re.findall(r"\w+", names))

    # bond pads are layout cells with one pin on the pad net
    for cell in cells:
        if BOND_PAD.match(cell):
            outputs[cell] = set()
    missing = sorted(cell for cell in cells if cell not in outputs)
    if missing:
        raise SystemExit("check_scan_chains: no kit model for " + ", ".join(missing))
    return outputs


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        cells = {cell for cell, _ in netlist.instances.values()}
        outputs = kit_outputs(cells)
        self.outputs = outputs
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = netlist.find(net)
                pins[pin] = net
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_memo = {}
        self.port_of = {netlist.find(port): port for port in netlist.ports}

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def pad_port(self, name):
        net = self.pin(name, "pad")
        return self.port_of.get(net, net)

    def source(self, net):
        parity = buffers = inverters = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, parity, buffers, inverters
            cell = self.cell(driver[0])
            if BUFFER.match(cell):
                buffers += 1
            elif INVERTER.match(cell):
                inverters += 1
                parity ^= 1
            else:
                return driver, parity, buffers, inverters
            net = self.pin(driver[0], "A")
        return None, parity, buffers, inverters

    # clock tree named after its pad, with '~' for an inverted clock
    def clock(self, net):
        if net is None:
            return "unconnected"
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = "loop"
        driver, parity, _, _ = self.source(net)
        if driver is None:
            tree = "undriven" if not net.startswith("1'b") else "constant"
        else:
            name, pin = driver
            cell = self.cell(name)
            if INPUT_PAD.match(cell) and pin == "p2c":
                tree = self.pad_port(name)
            elif CLOCK_GATE.match(cell):
                tree = self.clock(self.pin(name, "CLK"))
            elif MUX.match(cell) and "clock_mux" in name:
                # a test clock mux names its tree after the functional input
                tree = self.clock(self.pin(name, "A0"))
            else:
                tree = "%s %s/%s" % (cell, name, pin)
        if parity:
            tree = inverse(tree)
        self.clock_memo[net] = tree
        return tree


def trace(design, start, out_pads):
    sinks = []
    frontier = [(start, 0, 0)]
    seen = set()
    while frontier:
        net, buffers, inverters = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            cell = design.cell(name)
            if BUFFER.match(cell) and pin == "A":
                frontier.append((design.pin(name, "X"), buffers + 1, inverters))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((design.pin(name, "Y"), buffers, inverters + 1))
            elif SCAN_FLOP.match(cell) and pin == "SCD":
                sinks.append((name, "flop", buffers, inverters))
            elif LOCKUP.match(cell) and pin == "D":
                sinks.append((name, "lockup", buffers, inverters))
            elif name in out_pads and pin == "c2p":
                sinks.append((name, "output", buffers, inverters))
    return sinks


def inverse(tree):
    return tree[1:] if tree.startswith("~") else "~" + tree


def follow(design, pad, out_pads, errors, label):
    chain = {"input": pad, "flops": [], "lockups": [], "buffers": 0, "inverters": 0, "crossings": [],
             "end": None, "trees": [], "half_periods": 0}
    net = design.pin(pad, "p2c")
    visited = set()
    previous_tree = None
    pending_lockups = []
    while True:
        sinks = trace(design, net, out_pads) if net is not None else []
        if not sinks:
            errors.append("%s is broken after %s: no SCD pin, lockup latch or scan_out pad follows"
                          % (label, chain["flops"][-1] if chain["flops"] else pad))
            return chain
        if len(sinks) > 1:
            errors.append("%s forks after %s into %s" % (
                label, chain["flops"][-1] if chain["flops"] else pad, ", ".join(s[0] for s in sinks)))
            return chain
        name, kind, buffers, inverters = sinks[0]
        chain["buffers"] += buffers
        chain["inverters"] += inverters
        if name in visited:
            errors.append("%s loops back to %s" % (label, name))
            return chain
        visited.add(name)
        if kind == "output":
            chain["end"] = name
            if previous_tree is not None and previous_tree.startswith("~"):
                errors.append("%s ends on the falling-edge flip-flop %s, so scan_out changes after the "
                              "falling edge of clk" % (label, chain["flops"][-1]))
            return chain
        if kind == "lockup":
            chain["lockups"].append(name)
            pending_lockups.append(name)
            net = design.pin(name, "Q")
            continue
        tree = design.clock(design.pin(name, "CLK"))

        # a flip-flop adds half a period after one on the other edge, a full period otherwise
        if previous_tree is None:
            chain["half_periods"] += 1 if tree.startswith("~") else 2
        else:
            chain["half_periods"] += 2 if tree.startswith("~") == previous_tree.startswith("~") else 1

        # lockup latches
        if previous_tree is not None and tree.lstrip("~") != previous_tree.lstrip("~"):
            chain["crossings"].append("%s>%s" % (previous_tree, tree))
            gated = [lockup for lockup in pending_lockups
                     if design.clock(design.pin(lockup, "GATE_N")) == previous_tree]
            if not gated and tree.startswith("~") == previous_tree.startswith("~"):
                errors.append("%s passes from %s to %s at %s without a lockup latch on %s"
                              % (label, previous_tree, tree, name, previous_tree))
        # A latch ahead of a flip-flop on the other edge opens at that flip-flop's capture edge, so the
        # flip-flop takes the bit that the latch held and shifts as a whole stage.
        for lockup in pending_lockups:
            if design.clock(design.pin(lockup, "GATE_N")).startswith("~") != tree.startswith("~"):
                chain["half_periods"] += 2

        if tree not in chain["trees"]:
            chain["trees"].append(tree)
        previous_tree = tree
        pending_lockups = []
        chain["flops"].append(name)
        net = design.pin(name, "Q")


# A spare flip-flop of the metal-fix clusters has every input on a tie cell and its outputs open, so it holds no
# state that a pattern could load or observe, and it stays out of the chains. Once a fix connects it, it counts as a
# flip-flop without scan again.
def spare_flop(design, name):
    if not name.startswith("spare_"):
        return False
    cell, pins = design.netlist.instances[name]
    if any(pin not in pins for pin in ("D", "CLK", "RESET_B")):
        return False
    for pin, net in pins.items():
        if pin in design.outputs[cell]:
            if design.loads.get(net):
                return False
            continue
        driver = design.driver.get(net)
        if not (net in ("1'b0", "1'b1") or (driver is not None and TIE.match(design.cell(driver[0])))):
            return False
    return True


def register_name(instance_name):
    return instance_name.split("$")[0]


def check(path, report):
    netlist = parse(path)
    design = Design(netlist)
    errors = []

    # scan pads by port
    in_pads, out_pads = {}, {}
    for name, (cell, pins) in netlist.instances.items():
        port = design.pad_port(name) if "pad" in pins else None
        if port is None:
            continue
        match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
        if match and INPUT_PAD.match(cell) and match.group(1) == "in":
            in_pads[int(match.group(2))] = name
        elif match and OUTPUT_PAD.match(cell) and match.group(1) == "out":
            out_pads[int(match.group(2))] = name
    if len(in_pads) != CHAINS or len(out_pads) != CHAINS:
        errors.append("%d scan_in and %d scan_out pads, %d chains expected"
                      % (len(in_pads), len(out_pads), CHAINS))

    # chains
    chains = {}
    for index in sorted(in_pads):
        label = "chain %d" % index
        chain = follow(design, in_pads[index], set(out_pads.values()), errors, label)
        expected = out_pads.get(index)
        if chain["end"] is not None and chain["end"] != expected:
            errors.append("%s ends on %s, expected %s" % (label, chain["end"], expected))
        chains[index] = chain

    # every flip-flop in one chain
    owner = defaultdict(list)
    for index, chain in chains.items():
        for flop in chain["flops"]:
            owner[flop].append(index)
    scan_flops = [n for n, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [n for n, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell)]
    spare_flops = [n for n in plain_flops if spare_flop(design, n)]
    plain_flops = [n for n in plain_flops if n not in spare_flops]
    lockups = {n for chain in chains.values() for n in chain["lockups"]}
    stray_latches = [n for n, (cell, _) in netlist.instances.items() if LATCH.match(cell) and n not in lockups]
    unchained = [n for n in scan_flops if n not in owner]
    shared = [n for n, indices in owner.items() if len(indices) > 1]
    if plain_flops:
        errors.append("%d flip-flops without scan, e.g. %s" % (len(plain_flops), plain_flops[0]))
    if unchained:
        errors.append("%d scan flip-flops in no chain, e.g. %s" % (len(unchained), ", ".join(unchained[:3])))
    if shared:
        errors.append("%d flip-flops in more than one chain, e.g. %s" % (len(shared), shared[0]))
    if stray_latches:
        errors.append("%d latches outside the chains, e.g. %s" % (len(stray_latches), stray_latches[0]))
    if not scan_flops:
        errors.append("no scan flip-flop in the netlist")

    # scan enable and clocks of every scan flip-flop
    wrong_enable = []
    unclocked = []
    for name in scan_flops:
        driver, parity, _, _ = design.source(design.pin(name, "SCE"))
        if driver is None or parity or design.pad_port(driver[0]) != "scan_en":
            wrong_enable.append(name)
        tree = design.clock(design.pin(name, "CLK"))
        if tree.lstrip("~") not in netlist.ports:
            unclocked.append("%s (%s)" % (name, tree))
    if wrong_enable:
        errors.append("%d scan flip-flops whose SCE is not the scan_en pad, e.g. %s"
                      % (len(wrong_enable), wrong_enable[0]))
    if unclocked:
        errors.append("%d scan flip-flops with no clock from a pad, e.g. %s" % (len(unclocked), unclocked[0]))

    # balance
    lengths = [len(chain["flops"]) for chain in chains.values()]
    if lengths and max(lengths) > (1 + BALANCE) * min(lengths):
        errors.append("chain lengths %d to %d differ by more than %d%%"
                      % (min(lengths), max(lengths), round(BALANCE * 100)))

    # synchroniser first stages
    first_stages = sorted(n for n in scan_flops + plain_flops if FIRST_STAGE.search(register_name(n)))
    if not first_stages:
        errors.append("no synchroniser first stage (register stage1) found, the name rule matches nothing")
    for index, chain in chains.items():
        if chain["flops"] and chain["flops"][-1] in first_stages:
            errors.append("chain %d ends on the synchroniser first stage %s" % (index, chain["flops"][-1]))

    # report
    print("netlist %s: %d instances, %d scan flip-flops, %d lockup latches, %d spare flip-flops outside the chains"
          % (path, len(netlist.instances), len(scan_flops), len(lockups), len(spare_flops)))
    print("%-6s %-10s %-12s %7s %7s %8s %8s %10s %-9s %s" % ("chain", "input", "output", "flops", "shift",
                                                           "lockups", "buffers", "inverters", "polarity",
                                                           "crossings"))
    for index, chain in sorted(chains.items()):
        print("%-6d %-10s %-12s %7d %7d %8d %8d %10d %-9s %s" % (
            index, "scan_in[%d]" % index, "scan_out[%d]" % index if chain["end"] else "-",
            len(chain["flops"]), chain["half_periods"] // 2, len(chain["lockups"]), chain["buffers"],
            chain["inverters"],
            "inverted" if chain["inverters"] % 2 else "direct", " ".join(chain["crossings"]) or "none"))
    for index, chain in sorted(chains.items()):
        if chain["flops"]:
            print("chain %d: first %s, last %s, clock trees %s"
                  % (index, chain["flops"][0], chain["flops"][-1], " ".join(chain["trees"])))
    print("synchroniser first stages: %s" % (" ".join(first_stages) or "none"))

    if report:
        with open(report, "w") as handle:
            json.dump({"netlist": path,
                       "chains": {str(i): {"length": len(c["flops"]),
                                           "shift_cycles": c["half_periods"] // 2,
                                           "inverted": c["inverters"] % 2 == 1,
                                           "complete": c["end"] is not None,
                                           "lockups": len(c["lockups"]),
                                           "flops": c["flops"]} for i, c in chains.items()},
                       "cells": {n: design.cell(n) for c in chains.values() for n in c["flops"]},
                       "errors": errors}, handle, indent=1)

    for error in errors:
        print("FAIL: " + error)
    print("scan chains: %s" % ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write the traced chains to this file")
    arguments = parser.parse_args()
    return check(arguments.netlist, arguments.json)


if __name__ == "__main__":
    sys.exit(main())
