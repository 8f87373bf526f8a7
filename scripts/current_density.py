#!/usr/bin/env python3
import argparse
import bisect
import csv
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    print(f"current_density: FAIL {text}")
    sys.exit(1)


def read_lef(path):
    """Layers in order, with their type, minimum width and DC current limit, and each via's cut count and cut layer."""
    layers = []
    via_cuts = {}
    via_layers = {}
    layer = None
    via = None
    cut_layer = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if line.startswith("LAYER ") and via is None and layer is None:
            layer = {"name": words[1], "type": None, "width": None, "limit": None}
        elif line.startswith("VIA ") and layer is None and via is None:
            via = words[1]
            via_cuts[via] = 0
        elif layer is not None:
            if words[0] == "TYPE":
                layer["type"] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and layer["width"] is None and len(words) >= 2:
                layer["width"] = float(words[1].rstrip(";"))
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layer["limit"] = float(words[2].rstrip(";"))
            elif words[0] == "END" and words[1] == layer["name"]:
                layers.append(layer)
                layer = None
        elif via is not None:
            if words[0] == "LAYER":
                cut_layer = words[1].rstrip(";").startswith(("Via", "TopVia", "Cont"))
                if cut_layer:
                    via_layers[via] = words[1].rstrip(";")
            elif words[0] == "RECT" and cut_layer:
                via_cuts[via] += 1
            elif words[0] == "END" and words[1] == via:
                via = None
    return layers, via_cuts, via_layers


def read_cells(paths, masters):
    """Size, origin and pin rectangles of the named masters, in microns, by pin and layer."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and words[1] in masters:
                    macro = {"name": words[1], "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
                continue
            if pin is None:
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    cells[macro["name"]] = macro
                    macro = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != ";"][-4:]
                macro["pins"][pin].append((layer, numbers))
    return cells


def to_die(rect, origin, size, orient, at):
    """A master's rectangle in the die, for DEF's orientations, whose placement point is the placed outline's corner."""
    x0, y0, x1, y1 = rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (at[0] + min(ax, bx), at[1] + min(ay, by), at[0] + max(ax, bx), at[1] + max(ay, by))


def read_def(path, nets):
    """Supply wires (layer, width, two points) and vias (point, definition) of the named nets, placed components, and
    the instance pins that each net joins, in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} has no UNITS")
    units = float(units.group(1))
    cuts = {}
    via_layers = {}
    extents = {}
    vias_section = re.search(r"^VIAS\b.*?^END VIAS", text, re.S | re.M)
    if vias_section:
        for statement in vias_section.group(0).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
            if layers:
                via_layers[name.group(1)] = layers.group(1)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
            count = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            if size and spacing:
                extents[name.group(1)] = (
                    (count[1] * int(size.group(1)) + (count[1] - 1) * int(spacing.group(1))) / units / 2,
                    (count[0] * int(size.group(2)) + (count[0] - 1) * int(spacing.group(2))) / units / 2)
            if rowcol:
                cuts[name.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2))
            elif "CUTSIZE" in statement:
                cuts[name.group(1)] = 1
            else:
                cuts[name.group(1)] = max(1, len(re.findall(r"\+\s*RECT\s+(?:Via|TopVia)", statement)))

    components = []
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(0).split(";") if section else []:
        placed = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                           statement, re.S)
        if placed:
            components.append((placed.group(1), placed.group(2), (int(placed.group(3)) / units,
                               int(placed.group(4)) / units), placed.group(5)))

    wires = defaultdict(list)
    vias = defaultdict(list)
    joined = {}
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in nets:
            continue
        head = re.split(r"\+", statement, maxsplit=1)[0]
        joined[name.group(1)] = [pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if pair[0] != "PIN"]
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            if len(tokens) < 2:
                continue
            layer, width = tokens[0], float(tokens[1]) / units
            points = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                    points.append(point)
                    index = tokens.index(")", index) + 1
                    continue
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if token == "+":
                    index += 2
                    continue
                if points and not token.startswith(("+", "SHAPE", "STYLE")):
                    vias[name.group(1)].append((points[-1], token))
                index += 1
            for start, end in zip(points, points[1:]):
                wires[name.group(1)].append((layer, width, start, end))
    return wires, vias, cuts, via_layers, extents, components, joined


class Shapes:
    """Wires of one layer, indexed by the centre line's coordinate across them."""

    def __init__(self):
        self.horizontal = []
        self.vertical = []

    def add(self, width, start, end):
        if start[1] == end[1]:
            self.horizontal.append((start[1], min(start[0], end[0]), max(start[0], end[0]), width))
        else:
            self.vertical.append((start[0], min(start[1], end[1]), max(start[1], end[1]), width))

    def finish(self):
        self.horizontal.sort()
        self.vertical.sort()
        self.widest = max([shape[3] for shape in self.horizontal + self.vertical], default=0.0)

    def width(self, start, end):
        """Width across a segment of the widest wire that holds it, or None."""
        if start[1] == end[1]:
            shapes, across, low, high = self.horizontal, start[1], min(start[0], end[0]), max(start[0], end[0])
        else:
            shapes, across, low, high = self.vertical, start[0], min(start[1], end[1]), max(start[1], end[1])
        first = bisect.bisect_left(shapes, (across - self.widest / 2 - 1e-6,))
        best = None
        for centre, begin, finish, width in shapes[first:]:
            if centre > across + self.widest / 2 + 1e-6:
                break
            if abs(centre - across) <= width / 2 + 1e-6 and begin - width / 2 - 1e-6 <= low \
                    and high <= finish + width / 2 + 1e-6:
                best = width if best is None else max(best, width)
        return best


class Plates:
    """Pin rectangles of placed cells on one layer, with abutting rectangles of equal width joined into one."""

    def __init__(self):
        self.rects = []

    def add(self, rect):
        self.rects.append(rect)

    def finish(self):
        joined = []
        for across, along in ((0, 1), (1, 0)):
            runs = defaultdict(list)
            for rect in self.rects:
                runs[(rect[across], rect[across + 2])].append((rect[along], rect[along + 2]))
            for (low, high), spans in runs.items():
                spans.sort()
                begin, finish = spans[0]
                for start, end in spans[1:] + [(float("inf"), float("inf"))]:
                    if start <= finish + 1e-6:
                        finish = max(finish, end)
                        continue
                    rect = [0.0] * 4
                    rect[across], rect[across + 2], rect[along], rect[along + 2] = low, high, begin, finish
                    joined.append(tuple(rect))
                    begin, finish = start, end
        self.index = defaultdict(list)
        for rect in joined:
            for i in range(int(rect[0] // 20), int(rect[2] // 20) + 1):
                for j in range(int(rect[1] // 20), int(rect[3] // 20) + 1):
                    self.index[(i, j)].append(rect)

    def width(self, start, end):
        """Narrower side of the widest rectangle that holds the whole segment, or None."""
        best = None
        for rect in self.index.get((int(start[0] // 20), int(start[1] // 20)), []):
            if all(rect[0] - 1e-6 <= x <= rect[2] + 1e-6 and rect[1] - 1e-6 <= y <= rect[3] + 1e-6
                   for x, y in (start, end)):
                side = min(rect[2] - rect[0], rect[3] - rect[1])
                best = side if best is None else max(best, side)
        return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, such as build/signoff/musselshell")
    parser.add_argument("--def", dest="def_file", help="default: RUN/layout/final.def")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", action="append", help="LEF of pad, filler or macro masters, repeatable; "
                        "default: the kit's I/O, bond pad and SRAM LEFs")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    tables = sorted((run / "ir").glob("*.current.csv"))
    def_file = Path(arguments.def_file or run / "layout" / "final.def")
    if not tables:
        fail(f"no current files in {run / 'ir'}")
    cell_lefs = arguments.cell_lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"),
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"),
        *sorted(glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))]
    for path in (def_file, Path(arguments.lef), *map(Path, cell_lefs)):
        if not path.is_file():
            fail(f"missing {path}")

    layers, lef_cuts, lef_via_layers = read_lef(arguments.lef)
    limits = {layer["name"]: layer["limit"] for layer in layers if layer["limit"] is not None}
    minimum = {layer["name"]: layer["width"] for layer in layers}
    routing = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    between = {}
    for lower, cut, upper in zip(routing, routing[1:], routing[2:]):
        if cut.startswith(("Via", "TopVia")):
            between[(lower, upper)] = between[(upper, lower)] = cut

    nets = {path.name[: -len(".current.csv")] for path in tables}
    wires, vias, def_cuts, def_via_layers, extents, components, joined = read_def(def_file, nets)
    cuts = {**lef_cuts, **def_cuts}
    via_layers = {**lef_via_layers, **def_via_layers}

    # pin shapes of pads, fillers and macros
    # The solver joins the ports of a cell pin inside the cell and writes no current for those links, so current that
    # changes layer inside a pad or filler is not judged here.
    cells = read_cells(cell_lefs, {master for _, master, _, _ in components})
    metals = {layer["name"] for layer in layers if layer["type"] == "ROUTING"}
    plates = defaultdict(lambda: defaultdict(Plates))
    for net, pairs in joined.items():
        every = {pin for instance, pin in pairs if instance == "*"}
        named = defaultdict(set)
        for instance, pin in pairs:
            if instance != "*":
                named[instance].add(pin)
        for instance, master, at, orient in components:
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in (every | named.get(instance, set())) & cell["pins"].keys():
                for layer, rect in cell["pins"][pin]:
                    if layer in metals:
                        plates[net][layer].add(to_die(rect, cell["origin"], cell["size"], orient, at))
        for layer_plates in plates[net].values():
            layer_plates.finish()

    worst = {}
    over = 0
    guessed = defaultdict(int)
    for path in tables:
        net = path.name[: -len(".current.csv")]
        shapes = defaultdict(Shapes)
        for layer, width, start, end in wires[net]:
            if start != end:
                shapes[layer].add(width, start, end)
        for layer_shapes in shapes.values():
            layer_shapes.finish()
        # The solver splits a via array into several resistors, each ending near its own part of the array. Every
        # row is given to the array whose cuts cover one of its ends, and the array's cuts share the sum.
        via_index = defaultdict(list)
        for number, (point, name) in enumerate(vias[net]):
            if name not in cuts or name not in via_layers:
                continue
            half = extents.get(name, (0.3, 0.3))
            box = (point[0] - half[0] - 0.3, point[1] - half[1] - 0.3,
                   point[0] + half[0] + 0.3, point[1] + half[1] + 0.3)
            for i in range(int(box[0] // 20), int(box[2] // 20) + 1):
                for j in range(int(box[1] // 20), int(box[3] // 20) + 1):
                    via_index[(via_layers[name], i, j)].append((box, number, name, point))
        via_current = defaultdict(float)

        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or header[6].strip() != "Current":
                fail(f"{path} does not have the columns of a node pair and a current")
            for row in reader:
                rows += 1
                try:
                    start = (float(row[1]), float(row[2]))
                    end = (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except (ValueError, IndexError):
                    fail(f"{path} line {rows + 1} is not a segment: {','.join(row)}")

                # wire: current over the width of the wire or cell pin that carries it
                # A segment on neither is judged at the layer's minimum width, which can only overstate its density.
                if row[0] == row[3]:
                    layer = row[0]
                    if layer not in limits:
                        fail(f"{layer} has no DCCURRENTDENSITY in {arguments.lef}")
                    width = shapes[layer].width(start, end) if layer in shapes else None
                    pin_width = plates[net][layer].width(start, end) if layer in plates[net] else None
                    kind = ""
                    if pin_width is not None and (width is None or pin_width > width):
                        width, kind = pin_width, ", on a cell pin"
                    if width is None:
                        width = minimum[layer]
                        guessed[layer] += 1
                    density = amperes * 1e3 / width
                    place = (f"{net} {layer} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}), {width:g} um "
                             f"wide{kind}")

                # via: current over its cuts
                else:
                    layer = between.get((row[0], row[3]))
                    if layer is None or layer not in limits:
                        fail(f"no cut layer with a DCCURRENTDENSITY joins {row[0]} and {row[3]}")
                    found = None
                    for point in (end, start):
                        for box, number, name, centre in via_index[(layer, int(point[0] // 20), int(point[1] // 20))]:
                            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                                found = (number, name, centre)
                                break
                        if found:
                            break
                    if found:
                        via_current[found] += amperes
                        continue
                    guessed[layer] += 1
                    density = amperes * 1e3
                    place = f"{net} {layer} at ({start[0]:g}, {start[1]:g}), taken as one cut"

                if density > limits[layer]:
                    over += 1
                if layer not in worst or density > worst[layer][0]:
                    worst[layer] = (density, place)
        if rows == 0:
            fail(f"{path} has no segments")
        for (number, name, centre), amperes in via_current.items():
            layer = via_layers[name]
            density = amperes * 1e3 / cuts[name]
            if density > limits[layer]:
                over += 1
            if layer not in worst or density > worst[layer][0]:
                worst[layer] = (density, f"{net} {layer} at ({centre[0]:g}, {centre[1]:g}), {name}, {cuts[name]} cuts")

    print(f"{'layer':<10} {'worst':>10} {'limit':>8} {'unit':<9} place")
    for layer in [name for name in routing if name in worst]:
        density, place = worst[layer]
        unit = "mA/um" if layer in minimum and layer not in between.values() else "mA/cut"
        print(f"{layer:<10} {density:>10.4f} {limits[layer]:>8g} {unit:<9} {place}")
    for layer, count in sorted(guessed.items()):
        print(f"note: {count} segments of {layer} lie on no wire, via or cell pin, judged at the minimum width or "
              f"as one cut")
    if over:
        fail(f"{over} wires or vias over their layer's limit")
    print("current_density: PASS")


main()
