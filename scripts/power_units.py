#!/usr/bin/env python3
import argparse
import json
import re
import sys

# unit of each instance, by its hierarchical name; the first match wins
UNITS = [
    ("lane {0}", r"g_lane\[(\d+)\]\."),
    ("history slices and banks", r"g_bank\[\d+\]\."),
    ("front end", r"u_(rx_in|chan_pfb|chan_fft|live_out)\."),
    ("detector", r"u_det\."),
    ("acquisition", r"u_acq\."),
    ("scheduler and replay", r"u_(canc_sched|replay)\."),
    ("other macros", r"u_sram_\w+\."),
    ("registers, BIST and TAP", r"u_(axi_regs|mbist|jtag_tap|rst_\w+)\."),
    ("clock tree", r"(clkbuf_|clkload|macro_clock_delay)"),
    ("repair and port buffers", r"(rebuffer|fanout|hold|load_slew|input|output|split|wire|max_)"),
]


def unit_of(name):
    for label, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "other top-level cells"


def read_instances(path):
    totals = {}
    count = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit("%s: unexpected header %s" % (path, header))
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            try:
                watts = float(fields[column])
            except ValueError:
                raise SystemExit("%s:%d: no power in '%s'" % (path, number, fields[column]))
            unit = unit_of(fields[0])
            totals[unit] = totals.get(unit, 0.0) + watts
            count[unit] = count.get(unit, 0) + 1
    return totals, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("report", help="report.json of the same run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    totals, count = read_instances(args.instances)
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise SystemExit("%s: no power_mw figure" % args.report)
    reported = figures["power_mw"]
    summed = 1000 * sum(totals.values())

    # the instances must add up to the run's own figure
    if abs(summed - reported) > 0.001 * reported:
        raise SystemExit("instances add up to %.3f mW, the run reports %.3f mW" % (summed, reported))

    print("unit,instances,power_mw,share_pct%s" % (",level" if args.label else ""))
    for unit, watts in sorted(totals.items(), key=lambda item: -item[1]):
        row = "%s,%d,%.3f,%.1f" % (unit, count[unit], 1000 * watts, 100000 * watts / summed)
        print(row + ("," + args.label if args.label else ""))
    print("total,%d,%.3f,100.0%s" % (sum(count.values()), summed, ("," + args.label if args.label else "")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
