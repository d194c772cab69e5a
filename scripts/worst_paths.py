#!/usr/bin/env python3
"""Worst timing paths and limit items of a sign-off run, for the hand-off record.

Reads the sign-off command's timing reports, one folder for each mode and
corner (TIMING/MODE/CORNER/setup.rpt, hold.rpt, max_slew.rpt,
max_capacitance.rpt), and prints the N worst setup and N worst hold paths
over all of them, with the stage that sets each path (the data path's
largest single delay) and the clock arrivals at both ends, the worst slack
of each path group, then the worst slew and load items. It judges nothing: a missing report, a path it cannot
read or an empty report stops it with exit status 2.
"""
import argparse
import glob
import os
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
TIMED = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(.*\S)\s*$")
LIMIT = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$")


class CannotRun(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def rows(lines):
    """(time, delay, pin, cell) for each pin row of a path section."""
    found = []
    for line in lines:
        match = ROW.match(line)
        if match:
            found.append((float(match.group(5)), float(match.group(4)), match.group(7), match.group(8) or ""))
    return found


def parse_path(block, where):
    head = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        # a group's name may hold a space ("path delay"); a start or end is one word
        word = r"(\S.*?)\s*$" if key == "Path Group" else r"(\S+)"
        match = re.search(r"^%s: %s" % (key, word), block, re.M)
        if not match:
            raise CannotRun(f"{where}: a path without '{key}'")
        head[key] = match.group(1)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival_end = block.find("data arrival time")
    required_end = block.find("data required time")
    if not slack or arrival_end < 0 or required_end < 0:
        raise CannotRun(f"{where}: path to {head['Endpoint']} without slack or arrival and required times")
    arrival = rows(block[:arrival_end].splitlines())
    required = rows(block[arrival_end:required_end].splitlines())
    if not arrival:
        raise CannotRun(f"{where}: path to {head['Endpoint']} has no pin rows")
    # a set_max_delay path has a bound in place of a capturing edge
    edge = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)", block[arrival_end:], re.M)
    bound = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(max|min)_delay\s*$", block[arrival_end:], re.M)
    if not edge and not bound:
        raise CannotRun(f"{where}: path to {head['Endpoint']} without a capturing clock edge or a delay bound")

    start = head["Startpoint"]
    # the launching pin: the port itself, or the start instance's first pin (its clock pin)
    first = next((i for i, row in enumerate(arrival) if row[2] == start or instance_of(row[2]) == start), None)
    if first is None:
        raise CannotRun(f"{where}: start {start} not found in its path")
    port_start = arrival[first][2] == start
    # an input port's launch is its -reference_pin's clock arrival, the row before it, where there is one
    if port_start:
        launch = arrival[first - 1][0] if first else None
    else:
        launch = arrival[first][0]
    data = arrival[first:] if port_start else arrival[first + 1:]
    if not data:
        raise CannotRun(f"{where}: path from {start} has no data stages")
    end = head["Endpoint"]
    capture_rows = [row for row in required if instance_of(row[2]) == end]
    capture = capture_rows[0][0] - float(edge.group(2)) if capture_rows and edge else None
    stage = max(data, key=lambda row: row[1])
    return {
        "group": head["Path Group"],
        "slack": float(slack.group(1)),
        "from": data[0][2],
        "to": arrival[-1][2],
        "data": arrival[-1][0] - (launch if launch is not None else 0.0),
        "launch": launch,
        "capture": capture,
        "stage": f"{stage[2]} ({stage[3]}) {stage[1]:.3f}" if stage[3] else f"{stage[2]} {stage[1]:.3f}",
    }


def read_paths(path, where):
    if not os.path.isfile(path):
        raise CannotRun(f"missing report {path}")
    text = open(path).read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise CannotRun(f"{path}: no path")
    return [parse_path(block, where) for block in blocks]


def read_limit(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing report {path}")
    items = []
    for line in open(path):
        match = LIMIT.match(line.strip())
        if match:
            items.append((float(match.group(4)), match.group(1), float(match.group(2)), float(match.group(3)), match.group(5)))
    if not items and open(path).read().strip():
        # a report with a header and no item row is unread, not clean
        raise CannotRun(f"{path}: no item row read")
    return items


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="the sign-off run's timing folder (MODE/CORNER/*.rpt)")
    parser.add_argument("-n", type=int, default=5)
    args = parser.parse_args()
    try:
        folders = sorted(d for d in glob.glob(os.path.join(args.timing, "*", "*")) if os.path.isdir(d))
        if not folders:
            raise CannotRun(f"no MODE/CORNER folder under {args.timing}")
        found = {"setup": [], "hold": []}
        limits = {"slew": [], "load": []}
        for folder in folders:
            mode, corner = folder.split(os.sep)[-2:]
            for check in found:
                for path in read_paths(os.path.join(folder, f"{check}.rpt"), f"{mode}/{corner}/{check}"):
                    found[check].append(dict(path, mode=mode, corner=corner))
            for kind, name in (("slew", "max_slew.rpt"), ("load", "max_capacitance.rpt")):
                for item in read_limit(os.path.join(folder, name)):
                    limits[kind].append((mode, corner) + item)
    except CannotRun as error:
        print(f"worst_paths: cannot run: {error}", file=sys.stderr)
        return 2

    print(f"worst paths over {len(folders)} mode and corner reports in {args.timing}")
    for check in ("setup", "hold"):
        print(f"\n{args.n} worst {check} paths")
        for path in sorted(found[check], key=lambda p: p["slack"])[: args.n]:
            print(f"  {path['slack']:+.3f} ns  {path['mode']} {path['corner']}  group {path['group']}")
            print(f"      from {path['from']}")
            print(f"      to   {path['to']}")
            print(f"      data path {ns(path['data'])} ns, clock at launch {ns(path['launch'])}, at capture {ns(path['capture'])}")
            print(f"      largest stage {path['stage']} ns")
    for check in ("setup", "hold"):
        print(f"\nworst {check} slack of each path group")
        worst = {}
        for path in found[check]:
            if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                worst[path["group"]] = path
        for group, path in sorted(worst.items(), key=lambda item: item[1]["slack"]):
            print(f"  {group:<14} {path['slack']:+.3f} ns  {path['mode']} {path['corner']}  to {path['to']}")
    for kind in ("slew", "load"):
        print(f"\nworst {kind} item of each report (limit, value, slack)")
        for mode, corner, slack, pin, limit, value, state in sorted(limits[kind], key=lambda item: item[2]):
            print(f"  {mode} {corner}  {pin}  {limit:.4g} {value:.4g} {slack:+.4g} {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
