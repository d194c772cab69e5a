#!/usr/bin/env python3
import re
import sys

BENCH = ["clk", "axi_aclk", "tck", "rst_n", "axi_aresetn", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out"]


def ports(path, top):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"bench_ports: no module {top} in {path}")
    found = {}
    for statement in match.group(1).split(";"):
        words = statement.replace(",", " , ").split()
        if words and words[0] in ("input", "output", "inout"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", " ".join(words[1:])):
                if name not in ("wire", "logic", "reg", "signed"):
                    found[name] = words[0]
    return found


def main():
    path, top = sys.argv[1], sys.argv[2]
    found = ports(path, top)
    missing = [name for name in BENCH if name not in found]
    if missing:
        sys.exit(f"bench_ports: {top} in {path} has no port {', '.join(missing)}")
    lines = []
    for name, direction in found.items():
        if name in BENCH:
            lines.append(f"    .{name}({name})")
        elif direction == "input":
            lines.append(f"    .{name}('0)")
        else:
            lines.append(f"    .{name}()")
    print(",\n".join(lines))


if __name__ == "__main__":
    main()
