#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION_PCT = 53.0
UTILIZATION_POINTS = 0.5
ASPECT_RATIO = 1.6
ASPECT_SHARE = 0.02

# fill and decap do not count as placed cells
LEFT_OUT = ("SPACER", "WELLTAP", "ENDCAP")


class CannotRun(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing LEF {path}")
        name = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[0] != "END"
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif words[0] == "SIZE" and name is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def default_lefs():
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    seen = set()
    for path in sorted(glob.glob(os.path.join(platform, "RM_IHPSG13_*.lef"))) + sorted(glob.glob(os.path.join(kit, "RM_IHPSG13_*.lef"))):
        if os.path.basename(path) not in seen:
            seen.add(os.path.basename(path))
            paths.append(path)
    return paths


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing DEF {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise CannotRun(f"{path}: the die is not a rectangle ({len(points)} points)")
    die_box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    # the core is the extent of the rows
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, columns, count, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(columns), int(count), int(step_x) / scale, int(step_y) / scale))
    if not rows:
        raise CannotRun(f"{path} has no rows")

    components = []
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            components.append((words[1], words[2], status))
    return die_box, rows, components


def main():
    parser = argparse.ArgumentParser(description="utilization and aspect ratio of the outline")
    parser.add_argument("def_file", nargs="?", default="build/layout/brx_final.def")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and macros (default: the flow's)")
    args = parser.parse_args()
    try:
        return check(args)
    except CannotRun as reason:
        print(f"outline_check: cannot run: {reason}")
        print("outline_check: FAIL (not checked)")
        return 2


def check(args):
    masters, sites = read_lefs(args.lef or default_lefs())
    die, rows, components = read_def(args.def_file)
    print(f"outline_check: {args.def_file}")

    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, columns, count, step_x, step_y in rows:
        if site not in sites:
            raise CannotRun(f"no LEF size for site {site}")
        width, height = sites[site]
        core = [min(core[0], x), min(core[1], y),
                max(core[2], x + (columns - 1) * step_x + width), max(core[3], y + (count - 1) * step_y + height)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = 0.0
    macros = 0.0
    counted = 0
    unplaced = []
    unknown = set()
    for name, master, status in components:
        entry = masters.get(master)
        if entry is None or entry["size"] is None:
            unknown.add(master)
            continue
        kind = entry["class"]
        if any(word in kind for word in LEFT_OUT):
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        area = entry["size"][0] * entry["size"][1]
        if kind.startswith("BLOCK"):
            macros += area
        else:
            cells += area
            counted += 1
    if unknown:
        raise CannotRun(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    if unplaced:
        raise CannotRun(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    utilization = 100 * (cells + macros) / core_area
    aspect = die_width / die_height
    low_aspect, high_aspect = ASPECT_RATIO * (1 - ASPECT_SHARE), ASPECT_RATIO * (1 + ASPECT_SHARE)
    checks = [
        ("utilization", f"{utilization:.2f}%", f"{UTILIZATION_PCT - UTILIZATION_POINTS:g} to {UTILIZATION_PCT + UTILIZATION_POINTS:g}%",
         abs(utilization - UTILIZATION_PCT) <= UTILIZATION_POINTS),
        ("aspect ratio", f"{aspect:.4f}", f"{low_aspect:.3f} to {high_aspect:.3f}", low_aspect <= aspect <= high_aspect),
        ("long side", "east-west" if die_width > die_height else "north-south", "east-west", die_width > die_height),
    ]

    print(f"  die   {die_width:9.2f} x {die_height:8.2f} um  {die_width * die_height / 1e6:.4f} mm2  ratio {aspect:.4f}")
    print(f"  core  {core_width:9.2f} x {core_height:8.2f} um  {core_area / 1e6:.4f} mm2  ratio {core_width / core_height:.4f}")
    print(f"  standard cells {counted}, {cells / 1e6:.4f} mm2 (fill and decap left out)")
    print(f"  macros {macros / 1e6:.4f} mm2")
    failed = 0
    for name, value, bound, passed in checks:
        print(f"  {name:13s} {value:>10s}  target {bound:16s} {'pass' if passed else 'MISS'}")
        failed += not passed
    if failed:
        print(f"outline_check: FAIL ({failed} of {len(checks)})")
        return 1
    print("outline_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
