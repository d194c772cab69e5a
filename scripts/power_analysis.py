#!/usr/bin/env python3
"""Where the power of a sign-off power run goes, for the power recovery of a level.

Reads a sign-off run's power/instances.tsv (power by instance), its activity/activity.tcl (toggle rate and
share of time high of each pin, from the workload's window), the level's synthesized netlist (which clock
gate drives which registers, before the flow adds buffers), its final netlist and its final DEF, and prints:

  kinds      power by unit and by kind (internal, switching, leakage)
  macros     each macro's reads and writes over the window, from its enables' share of time high
  clock      the clock tree split into clock gates, tree buffers by level, wire and pins (the buffers'
             switching) and the registers (internal power of flip-flops, by gated and ungated clock),
             the share of registers behind a gate, and each gate's enable duty over the window
  repair     repair buffers by cause (instance name given by the repair step), by the unit that they serve
             and by region of the die
  nets       the twenty nets of highest switching power, by their drivers

Every figure is read from these files; a missing file, section or column fails the script.
"""
import argparse
import collections
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0] if "/" in __file__ else ".")
from power_units import unit_of  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")

# repair buffers by the name that the repair step gives them
CAUSES = [
    ("hold", r"hold\d"),
    ("setup (rebuffering)", r"rebuffer\d"),
    ("setup (split loads)", r"split\d"),
    ("slew", r"load_slew\d"),
    ("capacitance and long wires", r"(max_cap|wire)\d"),
    ("fanout", r"fanout\d"),
    ("ports", r"(input|output)\d"),
]


def fail(message):
    raise SystemExit("power_analysis: " + message)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != want:
            fail("%s: header %s, expected %s" % (path, header, want))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d fields" % (path, number, len(fields)))
            try:
                rows[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError:
                fail("%s:%d: unreadable power" % (path, number))
    if not rows:
        fail("%s: no instances" % path)
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail("%s:%d: unparsed line" % (path, number))
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("%s: no activity of clk" % path)
    return activity


INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """instances as name -> (cell, {pin: net}), with escaped names unescaped"""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)}
        cells[name.strip().lstrip("\\")] = (cell, connections)
    if not cells:
        fail("%s: no instances read" % path)
    return cells


def read_def_places(path):
    places = {}
    die = None
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            else:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (float(match.group(3)), float(match.group(4)))
    if die is None or units is None or not places:
        fail("%s: no die, units or placed components" % path)
    return places, [value / units for value in die], units


def table(title, header, rows):
    print()
    print(title)
    print(",".join(header))
    for row in rows:
        print(",".join(str(value) for value in row))


def mw(watts):
    return "%.3f" % (1000.0 * watts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run with power/ and activity/")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--period-ns", type=float, default=8.333)
    args = parser.parse_args()

    rows = read_instances(args.run + "/power/instances.tsv")
    activity = read_activity(args.run + "/activity/activity.tcl")
    synth = read_netlist(args.synth)
    final = read_netlist(args.netlist)
    places, die, units = read_def_places(args.def_file)
    clock_rate = activity["clk"][0]
    total = sum(row[4] for row in rows.values())
    print("power_analysis: %d instances, %.3f mW; clk toggles %.4g per second" % (len(rows), 1000 * total, clock_rate))

    # power by unit and kind
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, whole) in rows.items():
        entry = kinds[unit_of(name)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += whole
    table("kinds: power by unit and kind, mW", ["unit", "instances", "internal", "switching", "leakage", "total"],
          [[unit, e[0], mw(e[1]), mw(e[2]), mw(e[3]), mw(e[4])] for unit, e in sorted(kinds.items(), key=lambda i: -i[1][4])])

    # macros: accesses from the enables' share of time high, over the window's cycles
    cycles = None
    macro_rows = []
    for name, (cell, internal, switching, leakage, whole) in sorted(rows.items()):
        if not cell.startswith("RM_"):
            continue
        try:
            men = activity[name + ".A_MEN"][1]
            wen = activity[name + ".A_WEN"][1]
            ren = activity[name + ".A_REN"][1]
        except KeyError as missing:
            fail("no activity of %s" % missing)
        macro_rows.append([name, cell, "%.1f" % (100 * men), "%.1f" % (100 * ren), "%.1f" % (100 * wen), mw(internal), mw(whole)])
    table("macros: share of cycles with the macro enabled, reading and writing (%), and power, mW",
          ["macro", "cell", "enabled_pct", "read_pct", "write_pct", "internal", "total"], macro_rows)

    # clock gates of the synthesized netlist and the registers behind each
    gate_of_net = {}
    for name, (cell, pins) in synth.items():
        if GATE.match(cell):
            gate_of_net[pins.get("GCLK", "")] = name
    behind = collections.defaultdict(list)
    ungated = []
    for name, (cell, pins) in synth.items():
        if FLOP.match(cell):
            gate = gate_of_net.get(pins.get("CLK", ""))
            if gate:
                behind[gate].append(name)
            else:
                ungated.append(name)
    registers = sum(len(names) for names in behind.values()) + len(ungated)

    def flop_power(names):
        found = [rows[name] for name in names if name in rows]
        if len(found) != len(names):
            fail("%d registers of the synthesized netlist have no power row" % (len(names) - len(found)))
        return sum(row[1] for row in found), sum(row[2] for row in found), len(found)

    clock = collections.OrderedDict()
    gates_internal = sum(row[1] + row[3] for name, row in rows.items() if GATE.match(row[0]))
    gates_switching = sum(row[2] for name, row in rows.items() if GATE.match(row[0]))
    leaf = [row for name, row in rows.items() if re.match(r"clkbuf_leaf", name)]
    upper = [row for name, row in rows.items() if re.match(r"(clkbuf_|macro_clock_delay|axi_aclk_balance)", name) and "leaf" not in name]
    clock["clock gates, internal and leakage"] = (len(gate_of_net), gates_internal)
    clock["clock gates' outputs, wire and pins"] = (len(gate_of_net), gates_switching)
    clock["leaf buffers, internal and leakage"] = (len(leaf), sum(row[1] + row[3] for row in leaf))
    clock["leaf nets, wire and register clock pins"] = (len(leaf), sum(row[2] for row in leaf))
    clock["upper buffers, internal and leakage"] = (len(upper), sum(row[1] + row[3] for row in upper))
    clock["upper nets, wire and pins"] = (len(upper), sum(row[2] for row in upper))
    gated_internal, _, gated_count = flop_power([name for names in behind.values() for name in names])
    ungated_internal, _, ungated_count = flop_power(ungated)
    clock["registers behind a gate, internal (clock pin and data)"] = (gated_count, gated_internal)
    clock["registers on the free clock, internal (clock pin and data)"] = (ungated_count, ungated_internal)
    table("clock: the tree and the registers' internal power, mW", ["part", "instances", "power"],
          [[part, count, mw(watts)] for part, (count, watts) in clock.items()])
    print("registers behind a gate: %d of %d (%.1f%%)" % (registers - len(ungated), registers,
                                                          100.0 * (registers - len(ungated)) / registers))

    # free-clock registers by unit, with those whose output did not move in the window
    free = collections.defaultdict(lambda: [0, 0, 0.0])
    for name in ungated:
        cell, internal, switching, leakage, whole = rows[name]
        entry = free[unit_of(name)]
        entry[0] += 1
        entry[1] += 1 if switching < 5e-8 else 0
        entry[2] += internal
    table("free: registers on the free clock by unit, those whose output switches under 0.05 uW, and their internal power, mW",
          ["unit", "registers", "idle_outputs", "internal"],
          [[unit, e[0], e[1], mw(e[2])] for unit, e in sorted(free.items(), key=lambda i: -i[1][2])])

    gate_rows = []
    for gate, names in sorted(behind.items()):
        pin = gate + ".GCLK"
        if pin not in activity:
            fail("no activity of %s" % pin)
        duty = activity[pin][0] / clock_rate
        internal, _, count = flop_power(names)
        gate_rows.append([gate, count, "%.1f" % (100 * duty), mw(internal)])
    table("gates: registers behind each clock gate, its enable duty (gated clock's edges over the clock's, %) and the registers' internal power, mW",
          ["gate", "registers", "duty_pct", "internal"], gate_rows)

    # repair buffers by cause, unit served and region
    loads = collections.defaultdict(list)
    for name, (cell, pins) in final.items():
        for pin, net in pins.items():
            if pin in ("A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "SCD", "SCE", "GATE", "CLK", "RESET_B") or pin.startswith("A_"):
                loads[net].append(name)

    def served(name, depth=0):
        cell, pins = final[name]
        net = pins.get("X") or pins.get("Y")
        for load in loads.get(net, []):
            if BUFFER.match(final[load][0]) and depth < 40 and not unit_of(load).startswith(("lane", "history", "front", "detector", "acq", "sched", "other mac", "registers")):
                found = served(load, depth + 1)
                if found:
                    return found
            else:
                unit = unit_of(load)
                if unit != "other top-level cells":
                    return unit
        return "port"

    by_cause = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_region = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, whole) in rows.items():
        cause = None
        for label, pattern in CAUSES:
            if re.match(pattern, name):
                cause = label
                break
        if cause is None:
            continue
        entry = by_cause[cause]
        entry[0] += 1
        entry[1] += internal + leakage
        entry[2] += switching
        if name not in final:
            fail("repair buffer %s is not in the final netlist" % name)
        unit = served(name)
        by_unit[(cause, unit)][0] += 1
        by_unit[(cause, unit)][1] += whole
        if name not in places:
            fail("repair buffer %s has no place in the DEF" % name)
        x, y = places[name]
        column = min(2, int(3 * x / units / die[0]))
        row = min(2, int(3 * y / units / die[1]))
        region = ["south", "middle", "north"][row] + " " + ["west", "centre", "east"][column]
        by_region[(cause, region)][0] += 1
        by_region[(cause, region)][1] += whole
    table("repair: buffers by cause, mW", ["cause", "buffers", "internal_and_leakage", "switching"],
          [[cause, e[0], mw(e[1]), mw(e[2])] for cause, e in sorted(by_cause.items(), key=lambda i: -(i[1][1] + i[1][2]))])
    table("repair_units: buffers by cause and the unit of the first cell that they feed, mW", ["cause", "unit", "buffers", "total"],
          [[cause, unit, e[0], mw(e[1])] for (cause, unit), e in sorted(by_unit.items(), key=lambda i: (i[0][0], -i[1][1]))])
    table("repair_regions: buffers by cause and ninth of the die, mW", ["cause", "region", "buffers", "total"],
          [[cause, region, e[0], mw(e[1])] for (cause, region), e in sorted(by_region.items(), key=lambda i: (i[0][0], -i[1][1]))])

    # nets of highest switching power, by their drivers
    def net_table(title, top):
        net_rows = []
        for switching, name in top:
            cell, pins = final.get(name, ("", {}))
            net = pins.get("X") or pins.get("Y") or pins.get("Q") or pins.get("GCLK") or "-"
            toggles = activity.get(name + ".X", activity.get(name + ".Y", activity.get(name + ".Q", (float("nan"), 0))))[0]
            net_rows.append([net, name, rows[name][0], len(loads.get(net, [])),
                             "%.3f" % (toggles / clock_rate) if not math.isnan(toggles) else "-", "%.1f" % (1e6 * switching)])
        table(title, ["net", "driver", "cell", "fanout", "toggles_per_clock", "switching_uw"], net_rows)

    ranked = sorted(((row[2], name) for name, row in rows.items()), reverse=True)
    net_table("nets: the twenty nets of highest switching power (uW), with driver, fanout and toggles per clock", ranked[:20])
    signal = [item for item in ranked if not re.match(r"(clkbuf_|macro_clock_delay|axi_aclk_balance)", item[1])
              and not GATE.match(rows[item[1]][0])]
    net_table("signal_nets: the same for nets outside the clock trees", signal[:20])
    return 0


if __name__ == "__main__":
    sys.exit(main())
