#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

# layers of the specification: signals and grid below, TopMetal2 for the chip alone
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_PINS = 5
TOLERANCE = 0.005

SETTINGS = ["top", "pin_layer_horizontal", "pin_layer_vertical", "west_pins", "east_pins", "north_pins"]


def cannot_run(message):
    print("check_lef: cannot run: %s" % message)
    print("check_lef: FAIL (not checked)")
    sys.exit(2)


def read_settings(path):
    script = "source %s\n" % path
    script += "foreach name {%s} { puts \"$name\\t[regsub -all {\\s+} [string trim [set $name]] { }]\" }\n" % " ".join(SETTINGS)
    env = dict(os.environ)
    env.setdefault("LAYOUT_DIR", ".")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        cannot_run("settings not read from %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        cannot_run("%s sets no %s" % (path, ", ".join(missing)))
    return settings


def read_lef(path, top):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    found = False
    pin = None
    layer = None
    in_obs = False
    in_macro = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                in_macro = words[1] == top
                found = found or in_macro
                continue
            if not in_macro:
                continue
            try:
                if keyword == "END" and len(words) > 1 and words[1] == top:
                    in_macro = False
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin = {"direction": None, "use": None, "ports": []}
                    macro["pins"][words[1]] = pin
                elif keyword == "OBS":
                    in_obs = True
                    pin = None
                elif keyword == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif keyword == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if in_obs:
                        macro["obstructions"].setdefault(layer, []).append(box)
                    elif pin is not None:
                        pin["ports"].append((layer, box))
                elif keyword == "END" and in_obs and len(words) == 1:
                    in_obs = False
            except (IndexError, ValueError):
                cannot_run("line %d of %s not parsed: %s" % (number, path, line.strip()))
    if not found:
        cannot_run("no MACRO %s in %s" % (top, path))
    if macro["size"] is None:
        cannot_run("MACRO %s in %s has no SIZE" % (top, path))
    return macro


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        cannot_run("%s has no units, die area or pins" % path)
    scale = float(units.group(1))
    design = {"die": [float(value) / scale for value in die.groups()], "pins": {}}
    for chunk in pins.group(1).split(";"):
        words = chunk.split()
        if not words or words[0] != "-":
            continue
        pin = {"direction": None, "use": None, "ports": []}
        box = None
        layer = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                box = [float(words[index + k]) / scale for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and layer:
                if words[index + 5] != "N":
                    cannot_run("pin %s of %s is turned %s" % (words[1], path, words[index + 5]))
                x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                pin["ports"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        design["pins"][words[1]] = pin
    return design


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())


def same_box(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, ok, detail):
        print("check_lef: %-14s %s  %s" % (name, "pass" if ok else "MISS", detail))
        if not ok:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("def_file", metavar="def", help="final DEF of the block")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.settings):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            cannot_run("no file %s" % path)

    settings = read_settings(args.settings)
    top = settings["top"]
    macro = read_lef(args.lef, top)
    design = read_def(args.def_file)
    report = Report()
    print("check_lef: %s against %s" % (args.lef, args.def_file))

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    size_ok = abs(macro["size"][0] - width) <= TOLERANCE and abs(macro["size"][1] - height) <= TOLERANCE
    report.check("size", size_ok and macro["origin"] == (0.0, 0.0) and (x0, y0) == (0.0, 0.0),
                 "%.3f x %.3f um, the die of the DEF is %.3f x %.3f um" % (macro["size"] + (width, height)))

    # the same pins, with the same direction and use
    missing = sorted(set(design["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design["pins"]))
    differ = sorted(name for name in set(design["pins"]) & set(macro["pins"])
                    if (design["pins"][name]["direction"], design["pins"][name]["use"] or "SIGNAL")
                    != (macro["pins"][name]["direction"], macro["pins"][name]["use"] or "SIGNAL"))
    report.check("pin names", not missing and not extra and not differ,
                 "%d pins, as in the DEF" % len(macro["pins"]) if not missing and not extra and not differ
                 else "missing %s, extra %s, direction or use differs %s" % (missing[:3], extra[:3], differ[:3]))

    # signal pins: on the edge and layer that the floorplan gives their side, where the DEF has them
    sides = {"west": (settings["west_pins"], settings["pin_layer_horizontal"]),
             "east": (settings["east_pins"], settings["pin_layer_horizontal"]),
             "north": (settings["north_pins"], settings["pin_layer_vertical"])}
    counts = {side: 0 for side in sides}
    wrong = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, (patterns, _) in sides.items() if matches(name, patterns)), None)
        if side is None:
            wrong.append("%s has no side" % name)
            continue
        layer = sides[side][1]
        expected = design["pins"].get(name, {"ports": []})["ports"]
        if len(pin["ports"]) != 1:
            wrong.append("%s has %d shapes" % (name, len(pin["ports"])))
            continue
        pin_layer, box = pin["ports"][0]
        touches = {"west": abs(box[0]) <= TOLERANCE, "east": abs(box[2] - width) <= TOLERANCE,
                   "north": abs(box[3] - height) <= TOLERANCE}[side]
        if pin_layer != layer or not touches:
            wrong.append("%s on %s at (%.2f %.2f), %s edge on %s expected" % (name, pin_layer, box[0], box[1], side, layer))
        elif not any(port_layer == pin_layer and same_box(port_box, box) for port_layer, port_box in expected):
            wrong.append("%s at (%.2f %.2f) is not where the DEF has it" % (name, box[0], box[1]))
        else:
            counts[side] += 1
    report.check("signal pins", not wrong,
                 ", ".join("%d %s on %s" % (counts[side], side, sides[side][1]) for side in sides) + ", none south"
                 if not wrong else "%d wrong, first %s" % (len(wrong), "; ".join(wrong[:3])))

    # supply pins: five each on TopMetal1, where the DEF has them
    bad = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        expected = [port for port in design["pins"].get(name, {"ports": []})["ports"]]
        layers = {layer for layer, _ in pin["ports"]}
        unmatched = [box for layer, box in pin["ports"]
                     if not any(port_layer == layer and same_box(port_box, box) for port_layer, port_box in expected)]
        if len(pin["ports"]) != SUPPLY_PINS or layers != {SUPPLY_LAYER} or unmatched:
            bad.append("%s: %d shapes on %s, %d not in the DEF" % (name, len(pin["ports"]), sorted(layers), len(unmatched)))
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    report.check("supply pins", not bad and supplies == ["VDD", "VSS"],
                 "VDD and VSS, %d shapes each on %s, as in the DEF" % (SUPPLY_PINS, SUPPLY_LAYER)
                 if not bad and supplies == ["VDD", "VSS"] else "; ".join(bad) or "supply pins %s" % supplies)

    # obstructions: every layer of the block closed over the die, nothing on the chip's layers
    thin = []
    for layer in BLOCKED_LAYERS:
        covered = sum(area(box) for box in macro["obstructions"].get(layer, []))
        if covered < 0.999 * width * height:
            thin.append("%s %.1f%%" % (layer, 100.0 * covered / (width * height)))
    report.check("obstructions", not thin,
                 "%s closed over the die" % ", ".join(BLOCKED_LAYERS) if not thin else "not closed: %s" % ", ".join(thin))
    used = set(macro["obstructions"]) | {layer for pin in macro["pins"].values() for layer, _ in pin["ports"]}
    report.check("chip layers", not used & set(CHIP_LAYERS),
                 "no shape on %s" % " or ".join(CHIP_LAYERS) if not used & set(CHIP_LAYERS)
                 else "shapes on %s" % sorted(used & set(CHIP_LAYERS)))

    if report.misses:
        print("check_lef: FAIL (%d misses)" % report.misses)
        sys.exit(1)
    print("check_lef: PASS")


if __name__ == "__main__":
    main()
