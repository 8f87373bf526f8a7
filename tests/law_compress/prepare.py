import re
import sys

# Writes the forces and reads of the gate harness from the netlist's own register instances and nets. Icarus
# evaluates the value of a force once, so the bench calls drive again for every input.
source, target = sys.argv[1:3]
text = open(source).read()

instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
register = re.compile(r"^(u_suppressor\.(out_sample|out_channel|out_valid)|u_dt_seq\.(law_q|state|sout_code))"
                      r"(?:\[(\d+)\])?\$")
pin = r"\.%s\(\s*(\\\S+\s|\w+(?:\[\d+\])?)\s*\)"

wanted = {
    "out_sample": range(2, 16),
    "out_channel": range(5),
    "out_valid": [None],
    "law_q": range(32),
    "state": range(2),
    "sout_code": range(8),
}
found = {name: {} for name in wanted}

for match in instance.finditer(text):
    name = match.group(2).lstrip("\\")
    named = register.match(name)
    if not named or not re.search(pin % "Q", match.group(3)):
        continue
    bit = None if named.group(4) is None else int(named.group(4))
    group = named.group(2) or named.group(3)
    if bit in found[group]:
        sys.exit("prepare: two registers for %s[%s] in %s" % (group, bit, source))
    connection = re.search(pin % ("D" if group == "sout_code" else "Q"), match.group(3))
    if not connection:
        sys.exit("prepare: %s has no plain net on its pin" % name)
    found[group][bit] = connection.group(1).strip()

for group, bits in wanted.items():
    if sorted(found[group], key=str) != sorted(bits, key=str):
        sys.exit("prepare: registers of %s found for bits %s in %s" % (group, sorted(found[group], key=str), source))


def net(name):
    return "dut." + (name + " " if name.startswith("\\") else name)


with open(target, "w") as handle:
    handle.write("// written by tests/law_compress/prepare.py from %s\n" % source)
    handle.write("task automatic drive;\n")
    for bit, name in sorted(found["out_sample"].items()):
        handle.write("    force %s = sample[%d];\n" % (net(name), bit))
    for bit, name in sorted(found["out_channel"].items()):
        handle.write("    force %s = channel[%d];\n" % (net(name), bit))
    handle.write("    force %s = 1'b1;\n" % net(found["out_valid"][None]))
    for bit, name in sorted(found["law_q"].items()):
        handle.write("    force %s = law;\n" % net(name))
    for bit, name in sorted(found["state"].items()):
        handle.write("    force %s = state[%d];\n" % (net(name), bit))
    handle.write("endtask\n\n")
    reads = [net(found["sout_code"][bit]) for bit in range(7, -1, -1)]
    handle.write("assign code = {%s};\n" % ", ".join(reads))

print("prepare: %d sample, %d channel, 1 valid, %d law and %d state outputs forced, %d sout_code D pins read"
      % (len(found["out_sample"]), len(found["out_channel"]), len(found["law_q"]), len(found["state"]),
         len(found["sout_code"])))
