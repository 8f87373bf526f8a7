#!/usr/bin/env python3
"""Hold irq and bist_fail to their 12 ns clock-to-out budget in the func and bist SDC files."""
import re
import sys

BUDGET_NS = -2.385


def check(path):
    text = open(path).read()
    variables = dict(re.findall(r"^set (\w+) \[list -clock (\w+)\]", text, re.M))
    found = False
    for line in text.splitlines():
        if not line.startswith("set_output_delay") or "-max" not in line:
            continue
        if "irq" not in line or "bist_fail" not in line:
            continue
        value = float(re.search(r"-max\s+(-?[0-9.]+)", line).group(1))
        if value < BUDGET_NS - 1e-6 or value > BUDGET_NS + 1e-6:
            print(f"check_core_outputs: FAIL {path}: irq and bist_fail at {value} ns, budget {BUDGET_NS} ns")
            return False
        found = True
    if not found or "clk" not in variables.values():
        print(f"check_core_outputs: FAIL {path}: no -max output delay on irq and bist_fail against clk")
        return False
    return True


if __name__ == "__main__":
    paths = sys.argv[1:] or ["constraints/musselshell_func.sdc", "constraints/musselshell_bist.sdc"]
    results = [check(path) for path in paths]
    if all(results):
        print("check_core_outputs: PASS")
    sys.exit(0 if all(results) else 1)
