import re
import sys

# The kit's models have no delay, so a register behind a deeper clock tree would take its neighbour's new output in
# the same time step. Every flip-flop, latch and macro output is given 1 ns in a copy of the netlist.
source, target = sys.argv[1:3]
text = open(source).read()

instance = re.compile(r"^(\s*)((sg13g2_s?df|sg13g2_dl[lh])\w*|RM_IHPSG13_\w+)(\s+(\\\S+|\w+)\s*\()(.*?)(\)\s*;)",
                      re.S | re.M)
output = re.compile(r"\.(Q|Q_N|A_DOUT|B_DOUT)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", re.S)
wires = []
assigns = []
counts = {}


def delay(match):
    body = match.group(6)

    def replace(pin):
        connection = pin.group(2).strip()
        width = connection.count(",") + 1 if connection.startswith("{") else 1
        if ":" in connection:
            sys.exit("prepare: bus range in %s of %s" % (pin.group(1), match.group(5)))
        wire = "overrun_delay_%d" % len(wires)
        wires.append("  wire [%d:0] %s;\n" % (width - 1, wire))
        assigns.append("  assign #1 %s = %s;\n" % (connection + " ", wire))
        return ".%s(%s)" % (pin.group(1), wire)

    body, replaced = output.subn(replace, body)
    counts[match.group(2)] = counts.get(match.group(2), 0) + replaced
    return match.group(1) + match.group(2) + match.group(4) + body + match.group(7)


text = instance.sub(delay, text)
header = text.index(";", text.index("module")) + 1
end = text.rindex("endmodule")
with open(target, "w") as handle:
    handle.write(text[:header] + "\n" + "".join(wires))
    handle.write(text[header:end] + "".join(assigns) + text[end:])

if not any(cell.startswith("sg13g2_") for cell in counts) or not any(cell.startswith("RM_") for cell in counts):
    sys.exit("prepare: no flip-flop or macro outputs found in %s" % source)
print("prepare: %d outputs delayed (%s)" % (len(wires), ", ".join("%s %d" % item for item in sorted(counts.items()))))
