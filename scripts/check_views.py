#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "bist", "capture")
COMPARED = ("tdm_sout", "tdm_rout", "spi_miso")
SIGNAL_PORTS = 24
BOND_PADS = 48
SUPPLY_PADS = {"VDD": 8, "VSS": 8, "IOVDD": 4, "IOVSS": 4}
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22

# Sign-off times the ports with the 5% late derate and an sg13g2_buf_4 driving the clock pad, which the timing
# model leaves out (write_timing_model sets the derate aside, and flow/views.tcl the driver). The model's
# clock-to-out is scaled by the derate before it is compared, and the tolerance covers the driver, which adds about
# 0.3 ns at slow. The clock-to-out of neighbouring corners differs by more than 1.5 ns.
LATE_DERATE = 1.05
TOLERANCE_NS = 0.5


def view_files():
    files = ["musselshell.gds", "musselshell.lef", "musselshell.v", "musselshell_pg.v"]
    for corner in CORNERS:
        files += ["musselshell_%s.lib" % corner, "musselshell_%s.spef" % corner]
    files += ["musselshell_%s.sdc" % mode for mode in MODES]
    return files


def run_session(views, work, step, corner, extra, label=None):
    log = os.path.join(work, "check_views_%s_%s.log" % (label or step, corner))
    environment = dict(os.environ, VIEW_DIR=views, CHECK_STEP=step, CHECK_CORNER=corner, CHECK_LOG=log, **extra)
    command = ["openroad", "-exit", "-no_init", "-threads", os.environ.get("NUM_CORES", "2"),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, "openroad %s %s did not run: %s" % (step, corner, error)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line[len("check_views: "):] for line in result.stdout.splitlines() if line.startswith("check_views: ")]
    failed = result.returncode != 0 or re.search(r"^(Error|\[ERROR)", result.stdout + result.stderr, re.M)
    if failed:
        return lines, "openroad %s %s failed (exit %d), see %s" % (step, corner, result.returncode, log)
    return lines, None


def read_gds(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, "%s has %d top cells" % (path, len(tops))
    top = tops[0]
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    box = top.dbbox()
    return {"top": top.name, "width": box.width(), "height": box.height(), "layers": len(used),
            "cells": layout.cells(), "sealring": EDGE_SEAL in used,
            "fill": sum(1 for layer, datatype in used if datatype == FILL_DATATYPE)}, None


def signoff_clock_to_out(folder, corner, port, clock_edge):
    path = os.path.join(folder, "timing", "func", CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        return None, "no sign-off timing at %s" % path
    periods, uncertainty, output_delay, slacks = {}, {}, {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) >= 3:
                periods[fields[1]] = float(fields[2])
            elif fields[:3] == ["sdc", "set_clock_uncertainty", "-setup"]:
                uncertainty[fields[4]] = float(fields[3])
            elif fields[:2] == ["sdc", "set_output_delay"] and "-max" in fields and fields[-1] == "ports:" + port:
                output_delay = {"clock": fields[fields.index("-clock") + 1].split(":", 1)[1], "ns": float(fields[2])}
            elif fields[:2] == ["slack", "max"] and len(fields) >= 6 and fields[3] == "1" and fields[5] == port:
                slacks.append(float(fields[4]))
    if not slacks:
        return None, "%s gives no setup slack at %s" % (path, port)
    if not output_delay or output_delay["clock"] not in periods:
        return None, "%s gives no output delay of %s against a known clock" % (path, port)
    clock = output_delay["clock"]
    period = periods[clock]
    launch = period / 2 if clock_edge == "fall" else 0.0
    required = period - output_delay["ns"] - uncertainty.get(clock, 0.0)
    return required - min(slacks) - launch, None


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back and compare the timing model "
                                                 "with sign-off.")
    parser.add_argument("views", help="the views folder, build/views")
    parser.add_argument("signoff", help="the sign-off run folder whose timing the views must match")
    parser.add_argument("--work", default=None, help="folder for the sessions' logs")
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work or os.path.join(views, "check"))
    os.makedirs(work, exist_ok=True)
    failures = []

    # presence
    for name in view_files():
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append("missing or empty view %s" % path)
        else:
            print("view %-28s %12d bytes" % (name, os.path.getsize(path)))
    if failures:
        return finish(failures)

    # gds, read by klayout
    gds, error = read_gds(os.path.join(views, "musselshell.gds"))
    if error:
        failures.append(error)
    else:
        print("gds: top %s, %.1f x %.1f um, %d cells, %d layers in use, %d fill layers, seal ring %s"
              % (gds["top"], gds["width"], gds["height"], gds["cells"], gds["layers"], gds["fill"],
                 "found" if gds["sealring"] else "missing"))
        if gds["top"] != "musselshell":
            failures.append("gds top cell is %s, not musselshell" % gds["top"])
        if not gds["sealring"]:
            failures.append("gds has no seal ring shapes (EdgeSeal 39/0)")
        if gds["fill"] == 0:
            failures.append("gds has no fill shapes (datatype 22)")

    # board load of sign-off's SDC, in pF
    load_pf = None
    first = os.path.join(arguments.signoff, "timing", "func", CORNERS["slow"], "sta.tsv")
    if os.path.exists(first):
        with open(first) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["sdc", "set_load", "-pin_load"] and fields[-1] == "ports:" + COMPARED[0]:
                    load_pf = float(fields[3]) / 1000.0
    if load_pf is None:
        failures.append("no board load of %s found in %s" % (COMPARED[0], first))
        return finish(failures)

    # lef and liberty, read by openroad
    model = {}
    for corner in CORNERS:
        lines, error = run_session(views, work, "model", corner, {"CHECK_LOAD_PF": "%g" % load_pf})
        if error:
            failures.append(error)
        for line in lines or []:
            fields = line.split()
            if fields[0] == "liberty" and len(fields) == 7:
                _, _, kind, port, clock, clock_edge, value = fields
                model.setdefault(corner, {}).setdefault(kind, {})[(port, clock, clock_edge)] = float(value)
            elif fields[0] == "lef" and corner == "slow":
                print(line)
                if fields[1] == "pin":
                    model.setdefault("pins", {})[fields[2]] = fields[3:]
    pins = model.get("pins", {})
    shapes = {name: fields[2].split(",") if len(fields) > 2 else [] for name, fields in pins.items()}
    signal = [name for name, fields in pins.items() if fields[1] == "SIGNAL"]
    print("lef: %d signal pins, %d supply pins, %d pin shapes"
          % (len(signal), len(pins) - len(signal), sum(len(found) for found in shapes.values())))
    if len(signal) != SIGNAL_PORTS:
        failures.append("lef has %d signal pins, not %d" % (len(signal), SIGNAL_PORTS))
    if sum(len(found) for found in shapes.values()) != BOND_PADS:
        failures.append("lef has %d pin shapes, not one on each of %d bond pads"
                        % (sum(len(found) for found in shapes.values()), BOND_PADS))
    for name, count in SUPPLY_PADS.items():
        if len(shapes.get(name, [])) != count:
            failures.append("lef pin %s has %d shapes, not %d" % (name, len(shapes.get(name, [])), count))

    # every corner's model, port by port
    for corner in CORNERS:
        arcs = model.get(corner, {})
        counts = ", ".join("%d %s" % (len(arcs.get(kind, {})), kind) for kind in ("clock_to_out", "setup", "hold"))
        print("liberty %s: %s arcs" % (corner, counts))
        for kind in ("clock_to_out", "setup", "hold"):
            for (port, clock, clock_edge), value in sorted(arcs.get(kind, {}).items()):
                print("  %-4s %-13s %-12s %-8s %-4s %8.3f ns" % (corner, kind, port, clock, clock_edge, value))
        if len(arcs.get("clock_to_out", {})) == 0 or len(arcs.get("setup", {})) == 0:
            failures.append("liberty %s has no clock-to-out or no setup arc" % corner)

    # clock-to-out against sign-off's port timing
    print("%-5s %-9s %-5s %10s %10s %10s %s" % ("corner", "port", "edge", "model", "x derate", "sign-off",
                                                 "verdict"))
    for corner in CORNERS:
        for port in COMPARED:
            found = [(key, value) for key, value in model.get(corner, {}).get("clock_to_out", {}).items()
                     if key[0] == port]
            if len(found) != 1:
                failures.append("liberty %s has %d clock-to-out arcs at %s, not one" % (corner, len(found), port))
                continue
            (_, _, clock_edge), value = found[0]
            reference, error = signoff_clock_to_out(arguments.signoff, corner, port, clock_edge)
            if error:
                failures.append(error)
                continue
            derated = value * LATE_DERATE
            agrees = abs(derated - reference) <= TOLERANCE_NS
            print("%-5s %-9s %-5s %10.3f %10.3f %10.3f %s" % (corner, port, clock_edge, value, derated, reference,
                                                            "agrees" if agrees else "differs"))
            if not agrees:
                failures.append("%s clock-to-out of %s: model %.3f ns (%.3f ns derated), sign-off %.3f ns"
                                % (corner, port, value, derated, reference))

    # netlists and parasitics, read by openroad
    for corner in CORNERS:
        lines, error = run_session(views, work, "netlist", corner,
                                   {"CHECK_NETLIST": "musselshell.v", "CHECK_SPEF": "musselshell_%s.spef" % corner})
        if error:
            failures.append(error)
        for line in lines or []:
            print(line)
            fields = line.split()
            if fields[0] == "spef" and (int(fields[3]) or int(fields[5])):
                failures.append("%s leaves %s loaded drivers inside the pad ring unannotated and %s partly annotated"
                                % (fields[1], fields[3], fields[5]))
    lines, error = run_session(views, work, "netlist", "typ", {"CHECK_NETLIST": "musselshell_pg.v"}, "supplies")
    if error:
        failures.append(error)
    for line in lines or []:
        print(line)
    return finish(failures)


def finish(failures):
    for failure in failures:
        print("FAIL: " + failure)
    print("check_views: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
