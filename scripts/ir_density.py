#!/usr/bin/env python3
import argparse
import csv
import glob
import importlib.util
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

POWER_SCALE = 1.25
DROP_SHARE = 0.02
DENSITY_SHARE = 0.70
TAPS_PER_RAIL = 5
DEFAULT_SUPPLY = 1.2
BIN_UM = 20.0
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# node coordinates come with four decimals, shapes in database units
TOLERANCE_UM = 0.002


class CannotRun(Exception):
    pass


def read_tech_lef(path):
    layers = []
    vias = {}
    block = None
    layer = None
    via = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = words[1]
                    if words[0] == "LAYER":
                        layer = {"name": words[1], "type": None, "dc": None}
                    elif words[0] == "VIA":
                        via = {"name": words[1], "rects": defaultdict(list)}
                        current = None
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block:
                if layer:
                    layers.append(layer)
                if via:
                    vias[via["name"]] = via
                block = layer = via = None
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CannotRun(f"{path}:{number}: only the single-value DCCURRENTDENSITY AVERAGE form is read")
                layer["dc"] = float(words[2])
            elif via and words[0] == "LAYER":
                current = words[1]
            elif via and words[0] == "RECT" and current:
                x0, y0, x1, y1 = map(float, words[1:5])
                via["rects"][current].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not layers:
        raise CannotRun(f"{path} has no layers")
    return layers, vias


def read_cell_lefs(paths, wanted):
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1] if words[1] in wanted else None
                    if name:
                        masters[name] = {"size": (0.0, 0.0), "pins": {}, "use": {}}
                elif not name:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use = None
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                    x0, y0, x1, y1 = map(float, words[1:5])
                    masters[name]["pins"].setdefault(pin, []).append((layer, (x0, y0, x1, y1)))
                    masters[name]["use"][pin] = use
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def default_lefs(masters):
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13"):
            found = [path for path in (os.path.join(platform, f"{master}.lef"), os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef"))
                     if os.path.isfile(path)]
            paths += found[:1]
    return paths


def orient(box, orientation, width, height):
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation == "N":
            corners.append((x, y))
        elif orientation == "S":
            corners.append((width - x, height - y))
        elif orientation == "FN":
            corners.append((width - x, y))
        elif orientation == "FS":
            corners.append((x, height - y))
        elif orientation == "E":
            corners.append((y, width - x))
        elif orientation == "W":
            corners.append((height - y, x))
        elif orientation == "FE":
            corners.append((y, x))
        elif orientation == "FW":
            corners.append((height - y, width - x))
        else:
            raise CannotRun(f"unknown orientation {orientation}")
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [chunk.split() for chunk in match.group(1).split(";") if chunk.strip()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "vias": {},
        "components": {},
        "pins": defaultdict(list),
        "use": {},
        "wires": defaultdict(list),
        "placed_vias": defaultdict(list),
        "connections": {},
    }

    # generated and fixed vias
    for words in def_statements(text, "VIAS"):
        if words[0] != "-":
            continue
        via = {"name": words[1], "rects": defaultdict(list)}
        options = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    x0, y0, x1, y1 = (int(words[index + i]) / scale for i in (4, 5, 8, 9))
                    via["rects"][layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 11
                    continue
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                options[key] = values
                continue
            index += 1
        if "VIARULE" in options:
            bottom, cut, top = options["LAYERS"]
            cut_x, cut_y = (int(value) / scale for value in options["CUTSIZE"])
            space_x, space_y = (int(value) / scale for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) / scale for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            if "PATTERN" in options:
                raise CannotRun(f"via {via['name']} has a cut PATTERN, which is not read")
            origin_x, origin_y = (int(value) / scale for value in options.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) / scale for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
                via["rects"][layer].append((origin_x + shift_x - width / 2 - enclose_x, origin_y + shift_y - height / 2 - enclose_y,
                                            origin_x + shift_x + width / 2 + enclose_x, origin_y + shift_y + height / 2 + enclose_y))
            via["rects"][cut] = [None] * (rows * columns)
        layout["vias"][via["name"]] = via

    # placed cells and macros
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-" or "(" not in words:
            continue
        start = words.index("(")
        layout["components"][words[1]] = {
            "master": words[2], "x": int(words[start + 1]) / scale, "y": int(words[start + 2]) / scale,
            "orient": words[start + 4]}

    # supply pins, one box list per port
    for words in def_statements(text, "PINS"):
        if words[0] != "-" or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if "USE" in words:
            layout["use"].setdefault(net, words[words.index("USE") + 1])
        ports = []
        port = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word == "LAYER" and port is None):
                port = {"boxes": [], "at": None}
                ports.append(port)
                if word == "PORT":
                    index += 1
                    continue
            if word == "LAYER":
                layer = words[index + 1]
                step = 2
                if words[index + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    step = 4
                x0, y0, x1, y1 = (int(words[index + step + i]) / scale for i in (1, 2, 5, 6))
                port["boxes"].append((layer, (x0, y0, x1, y1)))
                index += step + 8
                continue
            if word in ("FIXED", "PLACED", "COVER") and port is not None:
                port["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
                index += 6
                continue
            index += 1
        for port in ports:
            if port["at"] is None:
                continue
            x, y, orientation = port["at"]
            for layer, box in port["boxes"]:
                x0, y0, x1, y1 = orient(box, orientation, 0.0, 0.0)
                layout["pins"][net].append((layer, (x + x0, y + y0, x + x1, y + y1)))

    # special wiring
    for words in def_statements(text, "SPECIALNETS"):
        if words[0] != "-":
            continue
        net = words[1]
        if "USE" in words:
            layout["use"].setdefault(net, words[words.index("USE") + 1])
        index = 2
        while index < len(words) and words[index] == "(":
            layout["connections"][(words[index + 1], words[index + 2])] = net
            index += 4
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                if words[index] == "SHIELD":
                    index += 1
                index = read_path(words, index + 1, scale, net, layout)
            else:
                index += 1
    return layout


def read_path(words, index, scale, net, layout):
    if words[index] == "RECT":
        layer = words[index + 1]
        x0, y0, x1, y1 = (int(words[index + i]) / scale for i in (3, 4, 7, 8))
        layout["wires"][(net, layer)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return index + 10
    layer = words[index]
    width = int(words[index + 1]) / scale
    index += 2
    while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    last = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        if words[index] == "(":
            values = words[index + 1:index + 4]
            end = values.index(")") if ")" in values else len(values)
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None and width > 0:
                half = width / 2
                layout["wires"][(net, layer)].append(
                    (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            index += 2 + end
            continue
        if words[index] == "MASK":
            index += 2
            continue
        name = words[index]
        columns = rows = 1
        step_x = step_y = 0.0
        if index + 1 < len(words) and words[index + 1] == "DO":
            columns, rows = int(words[index + 2]), int(words[index + 4])
            step_x, step_y = int(words[index + 6]) / scale, int(words[index + 7]) / scale
            index += 7
        for column in range(columns):
            for row in range(rows):
                layout["placed_vias"][net].append((name, last[0] + column * step_x, last[1] + row * step_y))
        index += 1
    return index


class ShapeIndex:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, key, box, item):
        for bin_x in range(int(math.floor(box[0] / BIN_UM)), int(math.floor(box[2] / BIN_UM)) + 1):
            for bin_y in range(int(math.floor(box[1] / BIN_UM)), int(math.floor(box[3] / BIN_UM)) + 1):
                self.bins[(key, bin_x, bin_y)].append((box, item))

    def at(self, key, x, y):
        return self.bins.get((key, int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), [])


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def build_indexes(layout, lef_vias, masters, routing):
    shapes = ShapeIndex()
    vias = ShapeIndex()
    for (net, layer), boxes in layout["wires"].items():
        for box in boxes:
            shapes.add((net, layer), box, box)
    for net, placed in layout["placed_vias"].items():
        for name, x, y in placed:
            via = layout["vias"].get(name) or lef_vias.get(name)
            if via is None:
                raise CannotRun(f"via {name} of {net} is defined in neither the DEF nor the technology LEF")
            metal = [layer for layer in via["rects"] if layer in routing]
            cuts = [layer for layer in via["rects"] if layer not in routing]
            if len(metal) != 2 or len(cuts) != 1:
                raise CannotRun(f"via {name} does not join two metals through one cut layer")
            pads = []
            for layer in metal:
                for box in via["rects"][layer]:
                    placed_box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                    shapes.add((net, layer), placed_box, placed_box)
                    pads.append(placed_box)
            footprint = (min(b[0] for b in pads), min(b[1] for b in pads), max(b[2] for b in pads), max(b[3] for b in pads))
            pair = tuple(sorted(metal, key=lambda layer: routing[layer]))
            entry = {"name": name, "x": x, "y": y, "cuts": len(via["rects"][cuts[0]]), "cut_layer": cuts[0], "box": footprint}
            vias.add((net,) + pair, footprint, entry)
    # supply pins of cells and macros, on the net that the DEF joins them to, else on the only net of their use
    by_use = defaultdict(list)
    for net, use in layout["use"].items():
        by_use[use].append(net)
    for instance, component in layout["components"].items():
        master = masters.get(component["master"])
        if not master:
            continue
        for pin, boxes in master["pins"].items():
            net = layout["connections"].get((instance, pin)) or layout["connections"].get(("*", pin))
            if net is None and len(by_use[master["use"][pin]]) == 1:
                net = by_use[master["use"][pin]][0]
            if net is None:
                continue
            for layer, box in boxes:
                x0, y0, x1, y1 = orient(box, component["orient"], *master["size"])
                placed_box = (x0 + component["x"], y0 + component["y"], x1 + component["x"], y1 + component["y"])
                shapes.add((net, layer), placed_box, placed_box)
    return shapes, vias


def segment_width(shapes, net, layer, x0, y0, x1, y1):
    best = None
    for box, _ in shapes.at((net, layer), x0, y0):
        if not (inside(box, x0, y0) and inside(box, x1, y1)):
            continue
        if abs(y1 - y0) < TOLERANCE_UM and abs(x1 - x0) >= TOLERANCE_UM:
            width = box[3] - box[1]
        elif abs(x1 - x0) < TOLERANCE_UM and abs(y1 - y0) >= TOLERANCE_UM:
            width = box[2] - box[0]
        else:
            width = min(box[2] - box[0], box[3] - box[1])
        best = width if best is None else max(best, width)
    if best is not None:
        return best

    # a node pair across two touching rectangles of one pin, sized by the narrower of the two
    first = [box for box, _ in shapes.at((net, layer), x0, y0) if inside(box, x0, y0)]
    second = [box for box, _ in shapes.at((net, layer), x1, y1) if inside(box, x1, y1)]
    for one in first:
        for other in second:
            if one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]:
                width = min(one[2] - one[0], one[3] - one[1], other[2] - other[0], other[3] - other[1])
                best = width if best is None else max(best, width)
    return best


# the solver puts a via's nodes on nodes that its layers already have, up to a few um from the via
def find_via(vias, net, pair, x0, y0, x1, y1, reach=5.0):
    found = None
    length = (x1 - x0) ** 2 + (y1 - y0) ** 2
    seen = set()
    for point_x, point_y in ((x0, y0), (x1, y1)):
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for _, entry in vias.at((net,) + pair, point_x + step_x * BIN_UM, point_y + step_y * BIN_UM):
                    if id(entry) in seen:
                        continue
                    seen.add(id(entry))
                    share = 0.0 if length == 0 else max(0.0, min(1.0, ((entry["x"] - x0) * (x1 - x0) + (entry["y"] - y0) * (y1 - y0)) / length))
                    distance = math.hypot(entry["x"] - x0 - share * (x1 - x0), entry["y"] - y0 - share * (y1 - y0))
                    if distance <= reach and (found is None or distance < found[0]):
                        found = (distance, entry)
    return found[1] if found else None


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    rows = []
    bad = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in columns if name not in header]
        if missing:
            raise CannotRun(f"{path}: no column {', '.join(missing)} (header: {', '.join(header) or 'empty'})")
        where = [header.index(name) for name in columns]
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                bad.append(number)
                continue
            rows.append([row[i].strip() for i in where])
    if bad:
        raise CannotRun(f"{path}: {len(bad)} lines not parsed, first at line {bad[0]}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def number(text, path, what):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{path}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{path}: {what} '{text}' is not finite")
    return value


def run_supply(folder, stem):
    log = os.path.join(folder, "ir", f"{stem}.log")
    if os.path.isfile(log):
        with open(log, errors="replace") as stream:
            found = re.findall(r"Supply voltage\s*:\s*([-0-9.eE+]+)", stream.read())
        if found:
            return float(found[-1]), log
    return None, None


def tap_name(x, y, die):
    width, height = die[2] - die[0], die[3] - die[1]
    if y > die[1] + 0.75 * height:
        edge = "north"
    elif y < die[1] + 0.25 * height:
        edge = "south"
    else:
        return "center"
    side = "W/4" if x < die[0] + width / 2 else "3W/4"
    return f"{edge} {side}"


def draw_map(path, title, label, values, die, limit, taps, segments=False):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy

    width, height = die[2] - die[0], die[3] - die[1]
    figure, axes = plt.subplots(figsize=(12, 12 * height / width + 1.5))
    top = max([limit] + [value[-1] for value in values])
    if segments:
        # each segment is drawn along its length, and a pixel shows the worst item that crosses it
        columns = 800
        rows = max(1, int(round(columns * height / width)))
        pixel = width / columns
        grid = numpy.full((rows, columns), numpy.nan)
        for x0, y0, x1, y1, value in values:
            steps = int(math.hypot(x1 - x0, y1 - y0) / pixel) + 1
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                column = min(columns - 1, max(0, int((x - die[0]) / pixel)))
                row = min(rows - 1, max(0, int((y - die[1]) / pixel)))
                if not value <= grid[row, column]:
                    grid[row, column] = value
        shown = axes.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap="inferno_r",
                            vmin=0, vmax=top, interpolation="nearest")
    else:
        shown = axes.scatter([value[0] for value in values], [value[1] for value in values], c=[value[2] for value in values],
                             s=4, marker="s", linewidths=0, cmap="inferno_r", vmin=0, vmax=top)
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    bar = figure.colorbar(shown, ax=axes, fraction=0.03)
    bar.set_label(label)
    bar.ax.axhline(limit, color="blue", linewidth=2)
    for x, y, name in taps:
        axes.plot(x, y, marker="s", color="cyan", markersize=7, markeredgecolor="black")
        axes.annotate(name, (x, y), textcoords="offset points", xytext=(6, 6), color="blue", fontsize=8)
    axes.set_title(title)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_aspect("equal")
    figure.tight_layout()
    figure.savefig(path, dpi=100)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="static drop and supply current density at 1.25 times the sign-off window's power")
    parser.add_argument("folder", nargs="?", default="build/signoff/brx", help="output folder of a whole sign-off run")
    parser.add_argument("--config", default="signoff/brx.toml", help="sign-off configuration, for the layout's DEF")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF (default: files.def of the configuration)")
    parser.add_argument("--tech-lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells or macros (default: the flow's)")
    parser.add_argument("--supply", type=float, help="supply in volts (default: the run's log, else 1.2)")
    parser.add_argument("--scale", type=float, default=POWER_SCALE, help="power of the check over the power of the run")
    parser.add_argument("--taps", type=int, default=TAPS_PER_RAIL, help="supply taps expected on each rail")
    parser.add_argument("--worst", type=int, default=10, help="items printed for each rail and check")
    parser.add_argument("--out", default="build/own/ir")
    args = parser.parse_args()

    try:
        return check(args)
    except CannotRun as reason:
        print(f"ir_density: cannot run: {reason}")
        print("ir_density: FAIL (not checked)")
        return 2


def check(args):
    ir_folder = os.path.join(args.folder, "ir")
    current_files = sorted(glob.glob(os.path.join(ir_folder, "*.current.csv")))
    if not current_files:
        raise CannotRun(f"no whole sign-off run: {ir_folder} holds no NET.current.csv")
    def_file = args.def_file
    if not def_file:
        if not os.path.isfile(args.config):
            raise CannotRun(f"no --def and no configuration {args.config}")
        with open(args.config, "rb") as stream:
            def_file = tomllib.load(stream).get("files", {}).get("def")
        if not def_file:
            raise CannotRun(f"{args.config} names no files.def")
    if not os.path.isfile(def_file):
        raise CannotRun(f"missing DEF {def_file}")
    if not os.path.isfile(args.tech_lef):
        raise CannotRun(f"missing technology LEF {args.tech_lef}")
    print(f"ir_density: run {args.folder}, layout {def_file}, limits from {args.tech_lef}")
    print(f"ir_density: currents and drops scaled by {args.scale:g}")

    layers, lef_vias = read_tech_lef(args.tech_lef)
    routing = {layer["name"]: order for order, layer in enumerate(layers) if layer["type"] == "ROUTING"}
    limits = {layer["name"]: layer["dc"] for layer in layers if layer["dc"] is not None}
    cut_between = {}
    for order, layer in enumerate(layers):
        if layer["type"] == "CUT" and 0 < order < len(layers) - 1:
            below, above = layers[order - 1]["name"], layers[order + 1]["name"]
            if below in routing and above in routing:
                cut_between[(below, above)] = layer["name"]

    layout = read_def(def_file)
    die = layout["die"]
    used = {component["master"] for component in layout["components"].values()}
    cell_lefs = args.lef or default_lefs(used)
    masters = read_cell_lefs(cell_lefs, used)
    if missing := sorted(used - masters.keys()):
        raise CannotRun(f"no LEF for {', '.join(missing[:5])}")
    shapes, vias = build_indexes(layout, lef_vias, masters, routing)
    os.makedirs(args.out, exist_ok=True)

    # the supply that the run used, from its log, else as given
    supply, source = args.supply, "given"
    for current_file in current_files:
        net = os.path.basename(current_file)[:-len(".current.csv")]
        if layout["use"].get(net) not in ("POWER", "GROUND"):
            raise CannotRun(f"{net} is not a POWER or GROUND net in {def_file}")
        logged, log = run_supply(args.folder, net)
        if layout["use"][net] == "POWER" and logged and not args.supply:
            supply, source = logged, log
    if supply is None:
        supply, source = DEFAULT_SUPPLY, "typical corner; the run's logs give none"
    print(f"ir_density: supply {supply:g} V ({source}), drop limit {100 * DROP_SHARE:g}% = {1e3 * DROP_SHARE * supply:.1f} mV")

    failures = []
    not_checked = []
    maps = importlib.util.find_spec("matplotlib") is not None
    if not maps:
        not_checked.append("maps: matplotlib is not installed (python3 -m pip install matplotlib)")
    summary = []
    tap_rows = []
    totals = {}
    for current_file in current_files:
        net = os.path.basename(current_file)[:-len(".current.csv")]
        use = layout["use"][net]
        voltage_file = os.path.join(ir_folder, f"{net}.voltage.csv")
        rail = supply if use == "POWER" else 0.0

        drops = []
        for row in read_rows(voltage_file, VOLTAGE_COLUMNS):
            volts = number(row[5], voltage_file, "voltage")
            drops.append((args.scale * abs(rail - volts), row[0].replace("\\", ""), number(row[3], voltage_file, "x"),
                          number(row[4], voltage_file, "y")))
        drops.sort(reverse=True)
        worst_drop = drops[0]
        drop_limit = DROP_SHARE * supply
        verdict = "pass" if worst_drop[0] <= drop_limit else "MISS"
        print(f"\n{net}: static drop {1e3 * worst_drop[0]:.2f} mV ({100 * worst_drop[0] / supply:.2f}% of {supply:g} V), "
              f"limit {1e3 * drop_limit:.1f} mV: {verdict}")
        for value, instance, x, y in drops[:args.worst]:
            print(f"  {1e3 * value:8.3f} mV  {instance}  ({x:.1f}, {y:.1f})")
        if verdict != "pass":
            failures.append(f"{net} drop {100 * worst_drop[0] / supply:.2f}%")
        summary.append((net, "drop_pct", 100 * worst_drop[0] / supply, 100 * DROP_SHARE))

        # current density of every segment and via
        items = []
        unsized = []
        nodes = defaultdict(list)
        for row in read_rows(current_file, CURRENT_COLUMNS):
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = (number(row[i], current_file, "location") for i in (1, 2, 4, 5))
            amperes = number(row[6], current_file, "current")
            if amperes < 0:
                amperes = -amperes
            milliamperes = 1e3 * args.scale * amperes
            nodes[(layer0, round(x0, 4), round(y0, 4))].append((layer1, x1, y1, milliamperes))
            nodes[(layer1, round(x1, 4), round(y1, 4))].append((layer0, x0, y0, milliamperes))
            if layer0 not in routing or layer1 not in routing:
                raise CannotRun(f"{current_file}: layer {layer0 if layer0 not in routing else layer1} is no routing layer")
            if milliamperes == 0:
                continue
            if layer0 == layer1:
                if layer0 not in limits:
                    raise CannotRun(f"{layer0} has no DCCURRENTDENSITY in {args.tech_lef}")
                width = segment_width(shapes, net, layer0, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unsized.append(f"{layer0} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {milliamperes:.4f} mA")
                    continue
                density = milliamperes / width
                limit = DENSITY_SHARE * limits[layer0]
                items.append((density / limit, layer0, (x0 + x1) / 2, (y0 + y1) / 2, milliamperes,
                              f"{width:.2f} um", f"{density:.4f} mA/um", f"{limit:.3f} mA/um", (x0, y0, x1, y1)))
            else:
                pair = tuple(sorted((layer0, layer1), key=lambda layer: routing[layer]))
                cut = cut_between.get(pair)
                if cut is None:
                    raise CannotRun(f"{current_file}: a via joins {pair[0]} and {pair[1]}, which are not adjacent")
                if cut not in limits:
                    raise CannotRun(f"{cut} has no DCCURRENTDENSITY in {args.tech_lef}")
                via = find_via(vias, net, pair, x0, y0, x1, y1)
                if via is None:
                    unsized.append(f"{cut} ({x0:.3f}, {y0:.3f}), {milliamperes:.4f} mA, no via in the DEF")
                    continue
                per_cut = milliamperes / via["cuts"]
                limit = DENSITY_SHARE * limits[cut]
                items.append((per_cut / limit, cut, via["x"], via["y"], milliamperes,
                              f"{via['cuts']} cuts", f"{per_cut:.4f} mA/cut", f"{limit:.3f} mA/cut", (via["x"], via["y"]) * 2))
        items.sort(reverse=True)
        over = [item for item in items if item[0] > 1]
        worst = items[0] if items else None
        print(f"{net}: current density of {len(items)} segments and vias, limit {100 * DENSITY_SHARE:g}% of the LEF's: "
              + (f"worst {100 * worst[0] * DENSITY_SHARE:.1f}% of the DC limit, {len(over)} over" if worst else "nothing carries current")
              + (": MISS" if over else ": pass" if worst and not unsized else ""))
        for ratio, layer, x, y, milliamperes, size, density, limit, _ in items[:args.worst]:
            print(f"  {100 * ratio * DENSITY_SHARE:6.1f}% of DC  {layer:9s} ({x:.2f}, {y:.2f})  {milliamperes:.4f} mA over {size}: {density}, limit {limit}")
        if over:
            failures.append(f"{net} current density: {len(over)} items over")
        if unsized:
            not_checked.append(f"{net}: {len(unsized)} items carrying current match no shape in the DEF")
            for line in unsized[:args.worst]:
                print(f"  not sized: {line}")
        if worst:
            summary.append((net, "density_pct_of_dc", 100 * worst[0] * DENSITY_SHARE, 100 * DENSITY_SHARE))
        per_layer = defaultdict(float)
        for item in items:
            per_layer[item[1]] = max(per_layer[item[1]], item[0])
        for layer in sorted(per_layer, key=lambda name: [layer["name"] for layer in layers].index(name)):
            print(f"  worst on {layer}: {100 * per_layer[layer] * DENSITY_SHARE:.1f}% of DC")

        # tap currents: what leaves each pin box on its own layer
        taps = layout["pins"].get(net, [])
        print(f"{net}: {len(taps)} supply taps")
        if len(taps) != args.taps:
            failures.append(f"{net} has {len(taps)} taps, not {args.taps}")
        total = 0.0
        tap_points = []
        for layer, box in taps:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            inner = {key for key in nodes if key[0] == layer and inside(box, key[1], key[2])}
            if not inner:
                not_checked.append(f"{net}: no grid node under the tap at ({x:.1f}, {y:.1f}) on {layer}")
                continue
            leaving = 0.0
            for key in inner:
                for other_layer, other_x, other_y, milliamperes in nodes[key]:
                    if (other_layer, round(other_x, 4), round(other_y, 4)) not in inner:
                        leaving += milliamperes
            total += leaving
            name = tap_name(x, y, die)
            tap_points.append((x, y, name))
            tap_rows.append((net, name, layer, x, y, leaving))
        for row in [row for row in tap_rows if row[0] == net]:
            share = 100 * row[5] / total if total else 0.0
            print(f"  {row[1]:12s} {row[2]} ({row[3]:.1f}, {row[4]:.1f}): {row[5]:.3f} mA, {share:.1f}%")
        print(f"  total {total:.3f} mA")
        totals[net] = total

        if not maps:
            continue
        draw_map(os.path.join(args.out, f"{net}_drop.png"),
                 f"{net}: static drop at {args.scale:g} x the window's power (limit {1e3 * drop_limit:.1f} mV)",
                 "drop (mV)", [(x, y, 1e3 * value) for value, _, x, y in drops], die, 1e3 * drop_limit, tap_points)
        draw_map(os.path.join(args.out, f"{net}_density.png"),
                 f"{net}: current density at {args.scale:g} x the window's power, share of the DC limit (limit {100 * DENSITY_SHARE:g}%)",
                 "share of the DC limit (%)", [item[8] + (100 * item[0] * DENSITY_SHARE,) for item in items],
                 die, 100 * DENSITY_SHARE, tap_points, segments=True)
        print(f"{net}: maps {args.out}/{net}_drop.png and {net}_density.png")

    # every rail carries the same current, so their tap sums must agree
    if len(totals) > 1:
        low, high = min(totals.values()), max(totals.values())
        if high > 0 and (high - low) / high > 0.05:
            not_checked.append(f"tap currents differ between rails: {', '.join(f'{n} {v:.3f} mA' for n, v in totals.items())}")

    with open(os.path.join(args.out, "taps.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "tap", "layer", "x_um", "y_um", "current_ma"])
        for row in tap_rows:
            writer.writerow([row[0], row[1], row[2], f"{row[3]:.2f}", f"{row[4]:.2f}", f"{row[5]:.4f}"])
    with open(os.path.join(args.out, "summary.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "figure", "value", "limit"])
        for row in summary:
            writer.writerow([row[0], row[1], f"{row[2]:.3f}", f"{row[3]:g}"])
    print(f"\nir_density: wrote {args.out}/taps.csv and summary.csv")

    for line in not_checked:
        print(f"ir_density: not checked: {line}")
    for line in failures:
        print(f"ir_density: miss: {line}")
    if failures or not_checked:
        print("ir_density: FAIL")
        return 1
    print("ir_density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
