#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# targets of the specification
UTILIZATION = 0.53
ASPECT_RATIO = 1.6
BAND_DENSITY = 0.70
CHANNEL_MIN_UM = 120.0
CHAINS = {"clk": 6, "axi_aclk": 1, "tck": 1}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
WEST_PINS = ["rx_*"]
EAST_PINS = ["live_*", "dsc_*", "dec_*", "rpl_*"]
BANK_ORIENTS = ["N", "FS", "N", "FS"]

SETTINGS = ["cell_lef", "macro_lefs", "macro_masters", "bank_master", "halo_x", "halo_y", "row_height",
            "signal_layers", "scan_chains", "utilization", "aspect_ratio", "band_density_max", "sync_first_stage",
            "clock_buffers"]


def read_settings(path):
    script = "source %s\n" % path
    script += "foreach name {%s} { puts \"$name\\t[regsub -all {\\s+} [string trim [set $name]] { }]\" }\n" % " ".join(SETTINGS)
    env = dict(os.environ)
    env.setdefault("LAYOUT_DIR", ".")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        sys.exit("check_floorplan: cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def tcl_words(text):
    return [a or b for a, b in tcl_list(text)]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text):
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "route_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        entry = {"master": master, "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["at"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    for words in statements(section("PINS")):
        name = words[0]
        pin = {"net": None, "use": None, "ports": []}
        layer, box = None, None
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                box = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "FIRM") and layer:
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                pin["ports"].append((layer, x, y, box))
        design["pins"][name] = pin
    for words in statements(section("NETS")):
        name = words[0]
        connections = []
        joined = " ".join(words[1:])
        for comp, pin in re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0]):
            connections.append((comp, pin))
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", joined):
            design["route_layers"].add(layer)
        design["nets"][name] = connections
    for layer in re.findall(r"(?:ROUTED|NEW|LAYER) (\S+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def matches(name, patterns):
    bare = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s  %-14s %s" % ("pass" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="holds a placed brx layout to its floorplan and scan targets")
    parser.add_argument("def_file", help="placed DEF, with scan chains stitched")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--signoff", default="signoff/brx.toml", help="sign-off configuration whose supply sources must lie on the pins")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + tcl_words(settings["macro_lefs"])
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    report = Report()
    components = design["components"]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    row_height = float(settings["row_height"])

    macros = {name: c for name, c in components.items() if c["master"] in tcl_words(settings["macro_masters"])}
    cells = {name: c for name, c in components.items() if name not in macros}
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    report.check("views", not missing, "every master has a LEF size" if not missing else "no LEF for %s" % missing)
    if missing:
        return report
    unplaced = [name for name, c in components.items() if c["at"] is None]
    report.check("placed", not unplaced, "%d components, %d unplaced" % (len(components), len(unplaced)))
    if unplaced:
        return report

    # outline and utilization
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", utilization <= UTILIZATION + 0.005 and float(settings["utilization"]) == UTILIZATION,
                 "%.1f%% of the %.0f um2 core (cells %.0f um2, macros %.0f um2), floorplan aims at %.0f%%"
                 % (100 * utilization, core_area, cell_area, macro_area, 100 * float(settings["utilization"])))
    aspect = die_width / die_height
    report.check("outline", abs(aspect - ASPECT_RATIO) < 0.01 and die_width > die_height,
                 "die %.2f x %.2f um, %.3f:1" % (die_width, die_height, aspect))

    # macros: inside the core, apart, and turned so that their pin edges face their logic
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    illegal = [name for name, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6
               or macros[name]["status"] not in ("FIXED", "FIRM")
               or any(round(v * 1000) % 5 for v in macros[name]["at"])]
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    report.check("macros", not illegal and not overlapping,
                 "%d macros fixed, inside the core, on grid and apart" % len(macros) if not illegal and not overlapping
                 else "illegal %s, overlapping %s" % (illegal[:3], overlapping[:3]))

    banks = sorted((n for n, c in macros.items() if c["master"] == settings["bank_master"]),
                   key=lambda n: (-boxes[n][1], boxes[n][0]))
    if len(banks) != 8:
        report.check("field", False, "%d history banks, expected 8" % len(banks))
        return report
    rows = [banks[2 * i:2 * i + 2] for i in range(4)]
    wrong = [(n.replace("\\", ""), macros[n]["orient"]) for i, row in enumerate(rows) for n in row
             if macros[n]["orient"] != BANK_ORIENTS[i] or abs(boxes[n][1] - boxes[row[0]][1]) > 1e-6]
    field = (min(b[0] for n, b in boxes.items() if n in banks), min(boxes[n][1] for n in banks),
             max(b[2] for n, b in boxes.items() if n in banks), max(boxes[n][3] for n in banks))
    others = [n for n in macros if n not in banks]
    south = [n for n in others if boxes[n][3] <= field[1]]
    north = [n for n in others if boxes[n][1] >= field[3]]
    stray = [n for n in others if n not in south and n not in north]
    wrong += [(n.replace("\\", ""), macros[n]["orient"]) for n in south if macros[n]["orient"] != "FS"]
    wrong += [(n.replace("\\", ""), macros[n]["orient"]) for n in north if macros[n]["orient"] != "N"]
    report.check("orientation", not wrong and not stray,
                 "rows 1 to 4 %s, %d south band FS, %d north band N" % ("/".join(BANK_ORIENTS), len(south), len(north))
                 if not wrong and not stray else "wrong %s, outside the bands %s" % (wrong[:4], stray))

    row_bottom = [boxes[row[0]][1] for row in rows]
    row_top = [boxes[row[0]][3] for row in rows]
    street = ((row_top[2] + row_bottom[1]) / 2)
    report.check("street", abs(street - die_height / 2) <= row_height,
                 "street %.2f to %.2f, center %.2f against H/2 = %.2f"
                 % (row_top[2], row_bottom[1], street, die_height / 2))
    channel_a = row_bottom[0] - row_top[1]
    channel_b = row_bottom[2] - row_top[3]
    report.check("channels", min(channel_a, channel_b) >= CHANNEL_MIN_UM,
                 "channel A %.2f um, channel B %.2f um" % (channel_a, channel_b))

    # keep-outs: no cell in a macro's halo, no row under it
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    keepouts = {n: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for n, b in boxes.items()}
    intruders = [(cell, macro) for cell, c in cells.items() for macro, k in keepouts.items()
                 if overlap(box_of(c, masters), k) > 1e-6]
    covered = [r for r in design["rows"] for k in keepouts.values()
               if overlap((r[0], r[1], r[0] + r[2], r[1] + row_height), k) > 1e-6]
    report.check("keep-outs", halo_x > 0 and halo_y > 0 and not intruders and not covered,
                 "halo %.2f x %.2f um, no cell or row inside" % (halo_x, halo_y) if not intruders and not covered
                 else "%d cells and %d rows inside halos, first %s" % (len(intruders), len(covered), intruders[:1]))

    # pins by side
    wrong = []
    supply = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = pin["ports"]
            continue
        for layer, x, y, _ in pin["ports"]:
            if layer not in SIGNAL_LAYERS:
                wrong.append((name, layer))
            if matches(name, WEST_PINS):
                ok = abs(x - die[0]) < 1.0 and y < field[1]
            elif matches(name, EAST_PINS):
                ok = abs(x - die[2]) < 1.0
            else:
                ok = abs(y - die[3]) < 1.0
            if not ok:
                wrong.append((name, x, y))
    report.check("pin sides", not wrong,
                 "%d signal pins: rx_* west below the field, streams east, the rest north, none south"
                 % (len(design["pins"]) - len(supply)) if not wrong else "misplaced %s" % wrong[:4])
    taps = [(die_width / 4, 0), (3 * die_width / 4, 0), (die_width / 4, die_height), (3 * die_width / 4, die_height),
            (die_width / 2, die_height / 2)]
    bad = []
    for net in ("VDD", "VSS"):
        ports = supply.get(net, [])
        if len(ports) != 5 or any(p[0] != SUPPLY_LAYER for p in ports):
            bad.append((net, len(ports)))
            continue
        for tx, ty in taps:
            if not any(abs(x - tx) <= 20 and abs(y - ty) <= 20 for _, x, y, _ in ports):
                bad.append((net, tx, ty))
    report.check("supply pins", not bad, "five %s pins each for VDD and VSS at W/4, 3W/4 on both edges and at the center"
                 % SUPPLY_LAYER if not bad else "missing %s" % bad[:4])

    # the sign-off drop analysis feeds each rail at the sources that its configuration names, which must be these pins
    with open(args.signoff, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    astray = []
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if len(points) != 5:
            astray.append((net, len(points)))
        for layer, x, y in points:
            if layer != SUPPLY_LAYER or not any(px + b[0] <= x <= px + b[2] and py + b[1] <= y <= py + b[3]
                                                  for _, px, py, b in supply.get(net, [])):
                astray.append((net, x, y))
    report.check("supply sources", not astray, "the five sources of each rail in %s lie on its pins" % args.signoff
                 if not astray else "sources off the pins %s" % astray[:4])

    # density by band: cell area over the row area inside each band
    regions = {
        "south band": (core[0], core[1], core[2], field[1]),
        "channel B": (core[0], row_top[3], field[2] + halo_x, row_bottom[2]),
        "street": (core[0], row_top[2], field[2] + halo_x, row_bottom[1]),
        "channel A": (core[0], row_top[1], field[2] + halo_x, row_bottom[0]),
        "east": (field[2] + halo_x, field[1], core[2], field[3]),
        "north band": (core[0], field[3], core[2], core[3]),
    }
    densities = {}
    for region, area in regions.items():
        rows_area = sum(overlap((r[0], r[1], r[0] + r[2], r[1] + row_height), area) for r in design["rows"])
        used = 0.0
        for c in cells.values():
            b = box_of(c, masters)
            cx, cy = (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
            if area[0] <= cx < area[2] and area[1] <= cy < area[3]:
                used += (b[2] - b[0]) * (b[3] - b[1])
        densities[region] = used / rows_area if rows_area else 0.0
    limit = min(BAND_DENSITY, float(settings["band_density_max"]))
    report.check("band density", max(densities.values()) <= limit,
                 ", ".join("%s %.0f%%" % (r, 100 * d) for r, d in densities.items()) + ", limit %.0f%%" % (100 * limit))

    # scan chains, traced through the nets
    pins_of = defaultdict(dict)
    net_of_port = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            if comp == "PIN":
                net_of_port[pin] = net
            else:
                pins_of[comp][pin] = net
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            if comp != "PIN" and masters.get(components.get(comp, {}).get("master"), {}).get("pins", {}).get(pin) == "INPUT":
                loads[net].append((comp, pin))
    drivers = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("ports") is not None and pin.startswith(("scan_out",)) is False:
                    drivers.setdefault(net, ("PIN", pin))
            elif masters.get(components.get(comp, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (comp, pin)
    clock_cells = tcl_words(settings["clock_buffers"])

    def clock_of(comp):
        net = pins_of[comp].get("CLK")
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1], "fall" if inverted else "rise"
            master = components[driver[0]]["master"]
            if not any(fnmatch.fnmatchcase(master, p) for p in clock_cells):
                return None
            if "inv" in master:
                inverted = not inverted
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and p in pins_of[driver[0]]]
            net = pins_of[driver[0]].get("CLK" if "gcp" in master else (inputs[0] if inputs else ""))
        return None

    scan_flops = {name for name, c in cells.items() if "SCD" in masters[c["master"]]["pins"]}
    expected = {}
    for clock, chains in zip(tcl_words(settings["scan_chains"])[0::2], tcl_words(settings["scan_chains"])[1::2]):
        for chain in chains.split():
            expected[int(chain)] = clock
    counted = {clock: len([c for c, k in expected.items() if k == clock]) for clock in CHAINS}
    found = {}
    problems = []
    on_chain = set()
    for chain in sorted(expected):
        net = net_of_port.get("scan_in[%d]" % chain)
        order = []
        while net is not None:
            if ("PIN", "scan_out[%d]" % chain) in design["nets"].get(net, []):
                break
            stages = [comp for comp, pin in loads.get(net, []) if pin == "SCD"]
            if len(stages) != 1 or stages[0] in on_chain:
                problems.append("chain %d breaks after %d flops" % (chain, len(order)))
                order = None
                break
            order.append(stages[0])
            on_chain.add(stages[0])
            net = pins_of[stages[0]].get("Q")
        if not order:
            if order is not None:
                problems.append("chain %d is empty" % chain)
            continue
        edges = [clock_of(flop) for flop in order]
        domains = {c[0] for c in edges if c}
        if None in edges or domains != {expected[chain]}:
            problems.append("chain %d on %s, expected %s" % (chain, sorted(domains) + [None] * (None in edges),
                                                              expected[chain]))
            found[chain] = (expected[chain], len(order))
            continue
        falling = [i for i, edge in enumerate(edges) if edge[1] == "fall"]
        if falling and falling != list(range(len(order) - len(falling), len(order))):
            problems.append("chain %d has falling-edge flops before rising ones" % chain)
        last = order[-1]
        if matches(last, [settings["sync_first_stage"]]):
            problems.append("chain %d ends on the synchronizer stage %s" % (chain, last))
        else:
            readers = [(c, p) for c, p in loads.get(pins_of[last].get("Q"), []) if p != "SCD"]
            source = drivers.get(pins_of[last].get("D"))
            for _ in range(16):
                if source is None or source[0] == "PIN":
                    break
                master = components[source[0]]["master"]
                if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    break
                source = drivers.get(pins_of[source[0]].get("A"))
            if (len(readers) == 1 and readers[0][1] == "D" and readers[0][0] in scan_flops
                    and clock_of(readers[0][0]) == clock_of(last) and source is not None
                    and (source[0] == "PIN" or components[source[0]]["master"].startswith("sg13g2_tie")
                         or (source[0] in scan_flops and clock_of(source[0]) != clock_of(last)))):
                problems.append("chain %d ends on the synchronizer first stage %s" % (chain, last))
        found[chain] = (expected[chain], len(order))
    left = scan_flops - on_chain
    if left:
        problems.append("%d scan flops on no chain, first %s" % (len(left), sorted(left)[0]))
    if counted != CHAINS:
        problems.append("chains by domain %s, expected %s" % (counted, CHAINS))
    report.check("scan chains", not problems,
                 "%d chains: %s" % (len(found), ", ".join("%d %s %d" % (k, v[0], v[1]) for k, v in sorted(found.items())))
                 if not problems else "; ".join(problems[:4]))

    # routing layers
    low, _, high = settings["signal_layers"].partition("-")
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = set(layers[layers.index(low):layers.index(high) + 1]) if low in layers and high in layers else set()
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer, _, _, _ in pin["ports"]}
    bad_layers = ((allowed | design["route_layers"] | pin_layers) - SIGNAL_LAYERS) | ({"TopMetal2"} & design["special_layers"])
    report.check("routing layers", allowed and not bad_layers,
                 "signals on %s, supply up to %s, nothing on TopMetal2" % (settings["signal_layers"], SUPPLY_LAYER)
                 if allowed and not bad_layers else "outside the allowed layers: %s" % sorted(bad_layers or ["none set"]))
    return report


if __name__ == "__main__":
    result = main()
    print("%d passed, %d failed" % (result.passed, result.failed))
    sys.exit(1 if result.failed else 0)
