#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_ORDER = ["north", "west", "east", "south"]


def cannot_run(message):
    print("pin_table: cannot run: %s" % message)
    sys.exit(2)


def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        cannot_run("%s has no units, die area or pins" % path)
    scale = float(units.group(1))
    die = [float(value) / scale for value in die.groups()]
    pins = []
    for chunk in section.group(1).split(";"):
        words = chunk.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = None
        box = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [float(words[index + k]) / scale for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and layer:
                x = float(words[index + 2]) / scale + (box[0] + box[2]) / 2
                y = float(words[index + 3]) / scale + (box[1] + box[3]) / 2
                pins.append({"name": name, "direction": direction, "use": use, "layer": layer, "x": x, "y": y,
                             "width": box[2] - box[0], "height": box[3] - box[1]})
    if not pins:
        cannot_run("no pins in %s" % path)
    return die, pins


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 5.0 else "inside"


def base_and_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(die, pins):
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = base_and_bit(pin["name"])
        edge = edge_of(pin, die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        group = groups.setdefault((base, edge, pin["layer"], pin["direction"]), {"bits": [], "along": []})
        if bit is not None:
            group["bits"].append(bit)
        group["along"].append(along)
    rows = []
    for (base, edge, layer, direction), group in groups.items():
        name = base if not group["bits"] else "%s[%d:%d]" % (base, max(group["bits"]), min(group["bits"]))
        low, high = min(group["along"]), max(group["along"])
        span = "%.2f" % low if len(group["along"]) == 1 else "%.2f to %.2f" % (low, high)
        rows.append((EDGE_ORDER.index(edge) if edge in EDGE_ORDER else 9, low, edge, name, direction.lower(), layer,
                     str(len(group["along"])), span))
    return [row[2:] for row in sorted(rows)]


def supply_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        rows.append((pin["name"], pin["layer"], "%.2f" % pin["x"], "%.2f" % pin["y"],
                     "%.1f x %.1f" % (pin["width"], pin["height"])))
    return sorted(rows, key=lambda row: (row[0], float(row[3]), float(row[2])))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--update", metavar="RST", help="replace the table between the markers of this document")
    parser.add_argument("--marker", default="pin table", help="the markers' name, for a second table in one document")
    args = parser.parse_args()
    begin, end = ".. %s begin" % args.marker, ".. %s end" % args.marker

    die, pins = read_pins(args.def_file)
    signals = signal_rows(die, pins)
    inside = [row for row in signals if row[0] == "inside"]
    if inside:
        cannot_run("signal pins away from every edge: %s" % [row[1] for row in inside][:4])
    lines = [begin, ""]
    lines += rst_table(["edge", "ports", "direction", "layer", "pins", "centres along the edge (um)"], signals)
    lines += ["", "Supply pins, centres and sizes in um:", ""]
    lines += rst_table(["net", "layer", "x", "y", "size"], supply_rows(die, pins))
    lines += ["", end]
    text = "\n".join(lines) + "\n"

    if not args.update:
        sys.stdout.write(text)
        return
    try:
        with open(args.update) as handle:
            document = handle.read()
    except OSError as error:
        cannot_run(str(error))
    pattern = re.compile(r"^%s\n.*?^%s\n" % (re.escape(begin), re.escape(end)), re.M | re.S)
    if len(pattern.findall(document)) != 1:
        cannot_run("%s has not exactly one pair of lines '%s' and '%s'" % (args.update, begin, end))
    with open(args.update, "w") as handle:
        handle.write(pattern.sub(lambda match: text, document))
    print("pin_table: %d signal groups and %d supply pins from %s written to %s"
          % (len(signals), sum(1 for pin in pins if pin["use"] in ("POWER", "GROUND")), args.def_file, args.update))


if __name__ == "__main__":
    main()
