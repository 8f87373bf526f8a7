import json
import os
import re
import sys

found, expected, netlist_path, work = sys.argv[1:5]
netlist = json.load(open(found))
reference = json.load(open(expected))

# chains to compare
chains = reference["chains"]
broken = [index for index in sorted(chains) if not chains[index]["complete"]]
if len(chains) != 4 or broken:
    sys.exit("prepare: %s has %d chains, incomplete: %s" % (reference["netlist"], len(chains),
                                                          " ".join(broken) or "none"))
shifts = [chains[str(index)]["shift_cycles"] for index in range(4)]
invert = sum(1 << index for index in range(4) if chains[str(index)]["inverted"])
bits = max(shifts) + 8
with open(os.path.join(work, "parameters"), "w") as handle:
    handle.write("-Pscan_shift_tb.BITS=%d -Pscan_shift_tb.INVERT=%d" % (bits, invert))
    for index, shift in enumerate(shifts):
        handle.write(" -Pscan_shift_tb.SHIFT%d=%d" % (index, shift))
    handle.write("\n")

# clock-to-output delay
# the kit's models have no delay, so a flip-flop behind a deeper clock tree would take its neighbour's
# new output in the same time step. Each scan flip-flop's Q is given 1 ns in a copy of the netlist.
flops = set(netlist["cells"])
instance = re.compile(r"(sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.S)
output = re.compile(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)")
delays = []


def delay(match):
    name = match.group(2).strip().lstrip("\\")
    if name not in flops:
        return match.group(0)
    body = match.group(3)
    pin = output.search(body)
    if pin is None:
        return match.group(0)
    wire = "scan_shift_q_%d" % len(delays)
    delays.append((wire, "  assign #1 %s = %s;\n" % (pin.group(1).rstrip() + " ", wire)))
    body = body[:pin.start()] + ".Q(%s)" % wire + body[pin.end():]
    return match.group(1) + body + match.group(4)


text = instance.sub(delay, open(netlist_path).read())
header = text.index(";", text.index("module")) + 1
end = text.rindex("endmodule")
with open(os.path.join(work, "shift_netlist.v"), "w") as handle:
    handle.write(text[:header] + "\n" + "".join("  wire %s;\n" % wire for wire, _ in delays))
    handle.write(text[header:end] + "".join(assign for _, assign in delays) + text[end:])
if len(delays) != len(flops):
    sys.exit("prepare: %d of %d chain flip-flops found in %s" % (len(delays), len(flops), netlist_path))
print("prepare: %d bits a chain, shifts %s, %d flip-flops delayed"
      % (bits, " ".join(str(shift) for shift in shifts), len(delays)))
