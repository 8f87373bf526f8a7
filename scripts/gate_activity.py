#!/usr/bin/env python3
"""Clock gate activity of the top-level bench: monitor generation and table."""
import argparse
import json
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_2"
PAD_ROOTS = {"pad_s_clk": "clk", "pad_w_tdm_clk": "tdm_clk", "pad_n_spi_sclk": "spi_sclk"}
ROOT_NETS = {"clk": "clk_pad", "tdm_clk": "tdm_clk_pad", "spi_sclk": "spi_sclk_pad"}
FLOP_CELLS = {"$dff", "$adff"}
DUT = "musselshell_tb.dut"
COUNTING = "musselshell_tb.u_gate_activity_window.counting"


class Fail(Exception):
    pass


def reference_path(name, net):
    hdlname = net.get("attributes", {}).get("hdlname")
    return ".".join(hdlname.split(" ")) if hdlname else name


def cell_scope(name):
    if not name.startswith("$flatten\\"):
        return ""
    scope = name[len("$flatten\\"):]
    scope = scope[:scope.rfind(".$")] if ".$" in scope else scope
    return scope.replace("\\", "")


def load_design(path):
    design = json.load(open(path))
    module = design["modules"].get("musselshell")
    if module is None:
        raise Fail(f"no module musselshell in {path}")
    return module


def bit_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        path = reference_path(name, net)
        offset = net.get("offset", 0)
        width = len(net["bits"])
        upto = net.get("upto", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if upto else position)
                names[bit].append((path, index, net))
    return names


def source_file(item):
    return item.get("attributes", {}).get("src", "").split(":")[0]


def signal_references(bits, scope, source, names):
    """Verilog references that cover the bits of one register, whole signals or one slice where possible."""
    prefix = scope + "." if scope else ""
    options = []
    paths = {path for path, _, _ in names.get(bits[0], [])}
    for path in paths:
        indices = []
        for bit in bits:
            found = [index for candidate, index, _ in names.get(bit, []) if candidate == path]
            if not found:
                break
            indices.append(found[0])
        if len(indices) != len(bits) or indices != list(range(indices[0], indices[0] + len(bits))):
            continue
        net = next(net for candidate, _, net in names[bits[0]] if candidate == path)
        whole = net["bits"] == bits
        reference = path if whole else (f"{path}[{indices[-1]}:{indices[0]}]" if len(bits) > 1
                                        else f"{path}[{indices[0]}]")
        rank = (not path.startswith(prefix), source_file(net) != source, not whole, path.count("."), len(path))
        options.append((rank, reference))
    if options:
        return [(min(options)[1], len(bits))]
    references = []
    for bit in bits:
        if bit not in names:
            raise Fail(f"register bit {bit} in {scope or 'top'} has no name")
        path, index, _ = sorted(names[bit], key=lambda entry: (entry[0].count("."), len(entry[0])))[0]
        references.append((f"{path}[{index}]", 1))
    return references


def build_groups(module):
    cells = module["cells"]
    names = bit_names(module)

    # clock drivers
    driver = {}
    gates = {}
    for name, cell in cells.items():
        connections = cell["connections"]
        if cell["type"] == GATE_CELL:
            instance = reference_path(name, cell).rsplit(".", 1)[0]
            gates[instance] = cell
            driver[connections["GCLK"][0]] = ("gate", instance)
        elif cell["type"] == MUX_CELL:
            driver[connections["X"][0]] = ("mux", connections["A0"][0])
        elif cell["type"] == "sg13g2_IOPadIn" and name in PAD_ROOTS:
            driver[connections["p2c"][0]] = ("root", PAD_ROOTS[name])
    if not gates:
        raise Fail("no clock gate in the elaboration")

    def source(bit):
        seen = 0
        while bit in driver and seen < 8:
            kind, value = driver[bit]
            if kind in ("gate", "root"):
                return kind, value
            bit = value
            seen += 1
        return None, None

    def root_of(instance):
        kind, value = source(gates[instance]["connections"]["CLK"][0])
        while kind == "gate":
            kind, value = source(gates[value]["connections"]["CLK"][0])
        if kind != "root":
            raise Fail(f"clock gate {instance} has no clock root")
        return value

    groups = {}
    for instance, cell in gates.items():
        kind, value = source(cell["connections"]["CLK"][0])
        groups[instance] = {
            "name": instance,
            "kind": "gate",
            "root": root_of(instance),
            "parent": value if kind == "gate" else None,
            "edge": f"{DUT}.{instance}.gclk",
            "polarity": 1,
            "flops": 0,
            "registers": [],
            "macros": [],
        }

    def ungated(root, polarity):
        name = f"{root} (ungated{'' if polarity else ', falling edge'})"
        if name not in groups:
            groups[name] = {
                "name": name,
                "kind": "ungated",
                "root": root,
                "parent": None,
                "edge": f"{DUT}.{ROOT_NETS[root]}",
                "polarity": polarity,
                "flops": 0,
                "registers": [],
                "macros": [],
            }
        return groups[name]

    def group_of(clock_bit, polarity, what):
        kind, value = source(clock_bit)
        if kind == "gate":
            if not polarity:
                raise Fail(f"{what} takes the falling edge of gate {value}")
            return groups[value]
        if kind == "root":
            return ungated(value, polarity)
        raise Fail(f"{what} has a clock that reaches no gate and no clock pad")

    # flip-flops
    for name, cell in cells.items():
        if cell["type"] not in FLOP_CELLS:
            continue
        polarity = int(cell["parameters"]["CLK_POLARITY"], 2)
        scope = cell_scope(name)
        group = group_of(cell["connections"]["CLK"][0], polarity, f"flip-flop {name}")
        bits = cell["connections"]["Q"]

        group["flops"] += len(bits)
        group["registers"].extend(signal_references(bits, scope, source_file(cell), names))

    # memories written in a clocked process are flip-flops too
    written = {}
    for name, cell in cells.items():
        if cell["type"].startswith("$memwr"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            polarity = int(cell["parameters"]["CLK_POLARITY"], 2)
            group = group_of(cell["connections"]["CLK"][0], polarity, f"memory {memory}")
            if written.setdefault(memory, group["name"]) != group["name"]:
                raise Fail(f"memory {memory} is written on two clocks")
    for memory, group_name in written.items():
        entry = module["memories"][memory]
        path = reference_path(memory, entry)
        group = groups[group_name]
        group["flops"] += entry["width"] * entry["size"]
        start = entry.get("start_offset", 0)
        group["registers"].extend((f"{path}[{start + index}]", entry["width"]) for index in range(entry["size"]))

    # macros behind each gate, whose accesses are the work of that gate
    for name, cell in cells.items():
        if not cell["type"].startswith("RM_IHPSG13_"):
            continue
        clocks = {cell["connections"][pin][0] for pin in cell["connections"] if pin.endswith("_CLK")}
        for bit in clocks:
            kind, value = source(bit)
            if kind != "gate":
                raise Fail(f"macro {name} is clocked without a gate")
            pins = [pin for pin in ("A_MEN", "B_MEN") if pin in cell["connections"]]
            bist = [pin.replace("_MEN", "_BIST_MEN") for pin in pins]
            groups[value]["macros"].append({"instance": reference_path(name, cell), "men": pins, "bist_men": bist})

    for group in groups.values():
        group["registers"] = sorted(set(group["registers"]))
        if sum(width for _, width in group["registers"]) != group["flops"]:
            raise Fail(f"registers of {group['name']} do not add up to its {group['flops']} flip-flops")
    return groups


def write_monitor(groups, path):
    lines = ["module gate_activity_monitor;", ""]
    for root, net in ROOT_NETS.items():
        lines += [
            f"    longint unsigned cycles_{root} = 0;",
            "",
            f"    always @(posedge {DUT}.{net})",
            f"        if ({COUNTING})",
            f"            cycles_{root} <= cycles_{root} + 1;",
            "",
        ]
    finals = []
    for number, group in enumerate(sorted(groups.values(), key=lambda group: group["name"])):
        tag = f"g{number}"
        settle = "negedge" if group["polarity"] else "posedge"
        active = "posedge" if group["polarity"] else "negedge"
        registers = group["registers"]
        lines += [
            f"    // {group['name']}",
            f"    longint unsigned edges_{tag} = 0;",
            f"    longint unsigned seen_{tag} = 0;",
            f"    longint unsigned idle_{tag} = 0;",
        ]
        for index, (register, width) in enumerate(registers):
            lines += [
                f"    logic [{width - 1}:0] last_{tag}_{index};",
                f"    longint unsigned changes_{tag}_{index} = 0;",
            ]
        if group["macros"]:
            terms = []
            for macro in group["macros"]:
                base = f"{DUT}.{macro['instance']}"
                functional = " | ".join(f"{base}.{pin}" for pin in macro["men"])
                bist = " | ".join(f"{base}.{pin}" for pin in macro["bist_men"])
                terms.append(f"({base}.A_BIST_EN ? ({bist}) : ({functional}))")
            lines += [
                f"    wire access_{tag} = {' | '.join(terms)};",
                f"    logic access_before_{tag} = 1'b0;",
            ]
        lines += [
            "",
            f"    always @({active} {group['edge']})",
            f"        if ({COUNTING})",
            f"            edges_{tag} <= edges_{tag} + 1;",
            "",
        ]

        # Registers settle half a cycle after the edge, so they are compared at the other edge. A macro samples
        # its enables at the edge, so the enables held before the edge decide whether it was accessed.
        work = []
        for index, (register, width) in enumerate(registers):
            work += [
                f"            if ({DUT}.{register} != last_{tag}_{index}) begin",
                f"                changes_{tag}_{index} = changes_{tag}_{index} + 1;",
                "                changed = 1'b1;",
                "            end",
            ]
        if group["macros"]:
            work.append(f"            changed = access_before_{tag};")
        lines += [
            f"    always @({settle} {DUT}.{ROOT_NETS[group['root']]}) begin",
            "        logic changed;",
            "        changed = 1'b0;",
            f"        if (edges_{tag} != seen_{tag}) begin",
            *work,
            "            if (!changed)",
            f"                idle_{tag} = idle_{tag} + 1;",
            f"            seen_{tag} = edges_{tag};",
            "        end",
        ]
        for index, (register, width) in enumerate(registers):
            lines.append(f"        last_{tag}_{index} = {DUT}.{register};")
        if group["macros"]:
            lines.append(f"        access_before_{tag} = access_{tag};")
        lines += ["    end", ""]

        finals.append(f'        $display("GATE_ACTIVITY GROUP {group["name"]} %0d %0d", edges_{tag}, idle_{tag});')
        for index, (register, width) in enumerate(registers):
            finals.append(f'        $display("GATE_ACTIVITY REGISTER {group["name"]} {register} %0d", '
                          f'changes_{tag}_{index});')
    lines.append("    final begin")
    for root in ROOT_NETS:
        lines.append(f'        $display("GATE_ACTIVITY CLOCK {root} %0d", cycles_{root});')
    lines += finals
    lines += ['        $display("GATE_ACTIVITY END");', "    end", "", "endmodule", "",
              "bind musselshell_tb gate_activity_monitor u_gate_activity ();", ""]
    open(path, "w").write("\n".join(lines))


def netlist_flops(path, groups):
    """Flip-flops per group in a mapped netlist, found by tracing each clock pin to its gate or pad."""
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    driver = {}
    flops = []
    for cell, name, body in instance.findall(open(path).read()):
        pins = {key: net.strip() for key, net in pin.findall(body)}
        name = name.lstrip("\\")
        if cell == GATE_CELL:
            driver[pins["GCLK"]] = ("gate", name.rsplit(".", 1)[0])
        elif cell.startswith("sg13g2_mux2"):
            driver[pins["X"]] = ("buffer", pins["A0"])
        elif cell.startswith("sg13g2_buf") and "A" in pins:
            driver[pins["X"]] = ("buffer", pins["A"])
        elif cell.startswith("sg13g2_inv") and "A" in pins:
            driver[pins["Y"]] = ("inverter", pins["A"])
        elif cell == "sg13g2_IOPadIn" and name in PAD_ROOTS:
            driver[pins["p2c"]] = ("root", PAD_ROOTS[name])
        if re.match(r"sg13g2_s?df", cell):
            flops.append((name, pins.get("CLK")))
    counts = defaultdict(int)
    for name, net in flops:
        polarity = 1
        seen = 0
        while net in driver and driver[net][0] in ("buffer", "inverter") and seen < 50:
            if driver[net][0] == "inverter":
                polarity ^= 1
            net = driver[net][1]
            seen += 1
        kind, value = driver.get(net, (None, None))
        if kind == "gate" and polarity:
            counts[value] += 1
        elif kind == "root":
            counts[f"{value} (ungated{'' if polarity else ', falling edge'})"] += 1
        else:
            raise Fail(f"netlist flip-flop {name} has a clock that reaches no gate and no clock pad")
    if not flops:
        raise Fail(f"no flip-flop in {path}")
    found = {value for kind, value in driver.values() if kind == "gate"}
    gates = {name for name, group in groups.items() if group["kind"] == "gate"}
    if found != gates:
        raise Fail(f"the netlist's clock gates differ from the elaboration's: {', '.join(sorted(found ^ gates))}")
    unknown = [name for name in counts if name not in groups]
    if unknown:
        raise Fail(f"netlist clock roots not in the elaboration: {', '.join(sorted(unknown))}")
    return counts


def read_log(path, groups):
    text = open(path, errors="replace").read().splitlines()
    if not any(line == "GATE_ACTIVITY END" for line in text):
        raise Fail(f"no end line in {path}, the run did not finish")
    cycles = {}
    counts = {}
    changes = {}
    instances = set()
    for line in text:
        if not line.startswith("GATE_ACTIVITY "):
            continue
        fields = line.split(" ")
        if fields[1] == "CLOCK":
            if len(fields) != 4 or not fields[3].isdigit():
                raise Fail(f"unreadable line: {line}")
            cycles[fields[2]] = int(fields[3])
        elif fields[1] == "GROUP":
            match = re.fullmatch(r"GATE_ACTIVITY GROUP (.+) (\d+) (\d+)", line)
            if not match:
                raise Fail(f"unreadable line: {line}")
            name = match.group(1)
            if name not in groups:
                raise Fail(f"the log names a group that the elaboration does not have: {name}")
            if name in counts:
                raise Fail(f"group {name} appears twice")
            counts[name] = (int(match.group(2)), int(match.group(3)))
        elif fields[1] == "REGISTER":
            match = re.fullmatch(r"GATE_ACTIVITY REGISTER (.+) (\S+) (\d+)", line)
            if not match or match.group(1) not in groups:
                raise Fail(f"unreadable line: {line}")
            changes[(match.group(1), match.group(2))] = int(match.group(3))
        elif fields[1] == "INSTANCE":
            match = re.fullmatch(r"GATE_ACTIVITY INSTANCE " + re.escape(DUT) + r"\.(.+)\.u_gate_activity_instance", line)
            if not match:
                raise Fail(f"unreadable line: {line}")
            instances.add(match.group(1))
        elif fields[1] not in ("END", "WINDOW"):
            raise Fail(f"unreadable line: {line}")
    gates = {name for name, group in groups.items() if group["kind"] == "gate"}
    if instances != gates:
        unmatched = sorted(instances ^ gates)
        raise Fail(f"the simulator's clock gates differ from the elaboration's: {', '.join(unmatched)}")
    missing = sorted(set(groups) - set(counts))
    if missing:
        raise Fail(f"{len(missing)} groups missing from the log: {', '.join(missing)}")
    for root in ROOT_NETS:
        if root not in cycles:
            raise Fail(f"no cycle count of {root}")
    for name, (edges, idle) in counts.items():
        root_cycles = cycles[groups[name]["root"]]
        if edges > root_cycles + 1 or idle > edges:
            raise Fail(f"inconsistent counts for {name}: {edges} edges, {idle} idle, {root_cycles} cycles")
        for register, width in groups[name]["registers"]:
            if (name, register) not in changes:
                raise Fail(f"no change count of {register} in {name}")
            if changes[(name, register)] > edges:
                raise Fail(f"{register} changed more often than {name} opened")
    return cycles, counts, changes


def register_table(groups, counts, changes):
    rows = []
    for name, group in groups.items():
        edges = counts[name][0]
        for register, width in group["registers"]:
            held = edges - changes[(name, register)]
            rows.append((width * held, name, register, width, edges, changes[(name, register)]))
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))
    lines = ["group register width open changed flop-edges-without-change"]
    lines += [f"{name} {register} {width} {edges} {changed} {unchanged}"
              for unchanged, name, register, width, edges, changed in rows]
    return lines


def table(groups, cycles, counts, changes, netlist):
    rows = []
    for name, group in groups.items():
        edges, idle = counts[name]
        unchanged = sum(width * (edges - changes[(name, register)]) for register, width in group["registers"])
        root_cycles = cycles[group["root"]]
        label = name
        if group["kind"] == "gate" and group["parent"] is None and group["root"] == "clk":
            label = f"{name} (core_clk, no group gate)"
        rows.append({
            "name": label,
            "root": group["root"],
            "flops": group["flops"],
            "netlist": netlist.get(name, 0) if netlist is not None else None,
            "macros": len(group["macros"]),
            "cycles": root_cycles,
            "edges": edges,
            "idle": idle,
            "wasted": group["flops"] * idle,
            "unchanged": unchanged,
        })
    rows.sort(key=lambda row: (-row["wasted"], -row["flops"] * row["edges"], row["name"]))

    header = ["group", "clock", "flip-flops"]
    if netlist is not None:
        header.append("netlist flip-flops")
    header += ["cycles", "open", "open %", "idle edges", "idle % of open", "flops x idle", "held flop-edges"]
    lines = [header]
    for row in rows:
        flops = str(row["flops"]) if not row["macros"] else f"0 ({row['macros']} macro)"
        line = [row["name"], row["root"], flops]
        if netlist is not None:
            line.append(str(row["netlist"]))
        line += [
            str(row["cycles"]),
            str(row["edges"]),
            f"{100.0 * row['edges'] / row['cycles']:.2f}" if row["cycles"] else "-",
            str(row["idle"]),
            f"{100.0 * row['idle'] / row['edges']:.1f}" if row["edges"] else "-",
            str(row["wasted"]),
            str(row["unchanged"]),
        ]
        lines.append(line)
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    output = []
    for index, line in enumerate(lines):
        output.append("| " + " | ".join(cell.ljust(widths[column]) for column, cell in enumerate(line)) + " |")
        if index == 0:
            output.append("|" + "|".join("-" * (width + 2) for width in widths) + "|")

    core = [row for row in rows if row["root"] == "clk"]
    flop_edges = sum(row["flops"] * row["edges"] for row in core)
    wasted = sum(row["wasted"] for row in core)
    unchanged = sum(row["unchanged"] for row in core)
    output.append("")
    output.append(f"clk domain: {sum(row['flops'] for row in core)} flip-flops, {flop_edges} flip-flop clock edges, "
                  f"{wasted} of them in idle edges ({100.0 * wasted / max(flop_edges, 1):.1f}%), "
                  f"{unchanged} at a register that holds its value ({100.0 * unchanged / max(flop_edges, 1):.1f}%)")
    return output


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor")
    monitor.add_argument("design")
    monitor.add_argument("groups")
    monitor.add_argument("source")
    report = commands.add_parser("table")
    report.add_argument("groups")
    report.add_argument("log")
    report.add_argument("--netlist")
    report.add_argument("--registers")
    arguments = parser.parse_args()

    try:
        if arguments.command == "monitor":
            groups = build_groups(load_design(arguments.design))
            json.dump(groups, open(arguments.groups, "w"), indent=1)
            write_monitor(groups, arguments.source)
            gates = sum(1 for group in groups.values() if group["kind"] == "gate")
            flops = sum(group["flops"] for group in groups.values())
            print(f"gate_activity: {gates} clock gates, {flops} flip-flops in the elaboration")
        else:
            groups = json.load(open(arguments.groups))
            netlist = netlist_flops(arguments.netlist, groups) if arguments.netlist else None
            cycles, counts, changes = read_log(arguments.log, groups)
            print("\n".join(table(groups, cycles, counts, changes, netlist)))
            if arguments.registers:
                open(arguments.registers, "w").write("\n".join(register_table(groups, counts, changes)) + "\n")
    except (Fail, OSError, ValueError, KeyError) as error:
        print(f"gate_activity: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
