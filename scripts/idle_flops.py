#!/usr/bin/env python3
"""Count the flip-flops of a mapped netlist that sit on an ungated clock, by clock root."""
import re
import sys
from collections import Counter

GATE_CELLS = {"sg13g2_slgcp_1"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main(path):
    text = open(path).read()
    driver = {}
    flops = []
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell in GATE_CELLS:
            driver[pins["GCLK"]] = ("gate", pins["CLK"])
        elif cell.startswith("sg13g2_mux2"):
            driver[pins["X"]] = ("mux", pins["A0"])
        elif cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv"):
            output = pins.get("X", pins.get("Y"))
            if output is not None:
                driver[output] = ("buffer", pins["A"])
        if re.match(r"sg13g2_s?dfr", cell) or re.match(r"sg13g2_dfr", cell):
            flops.append((name, pins.get("CLK")))
    if not flops:
        print("idle_flops: FAIL no flip-flop found in", path)
        return 1

    ungated = Counter()
    gated = 0
    for name, net in flops:
        behind_gate = False
        seen = 0
        while net in driver and seen < 50:
            kind, source = driver[net]
            if kind == "gate":
                behind_gate = True
            net = source
            seen += 1
        if net is None:
            print("idle_flops: FAIL flip-flop without a clock:", name)
            return 1
        if behind_gate:
            gated += 1
        else:
            ungated[net] += 1

    print(f"flip-flops: {len(flops)}, behind a clock gate: {gated}, on an ungated clock: {sum(ungated.values())}")
    for root, count in ungated.most_common():
        print(f"  {root}: {count}")
    print("idle_flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
