#!/usr/bin/env python3
"""Design description of the ECO level: design.json with its RTL and bench taken from the patched copies."""
import json
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py DESIGN_JSON SOURCE_DIR BENCH_RUNS", file=sys.stderr)
        return 2
    design_path, source_dir, runs_path = sys.argv[1:]
    try:
        design = json.load(open(design_path))
        runs = [line.strip() for line in open(runs_path) if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        print(f"eco_design: cannot run: {error}", file=sys.stderr)
        return 2

    def moved(path):
        if not path.startswith(("rtl/", "tb/")):
            raise ValueError(f"{path} lies outside rtl/ and tb/")
        return f"{source_dir}/{path}"

    try:
        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    except (KeyError, ValueError) as error:
        print(f"eco_design: cannot run: {error}", file=sys.stderr)
        return 2
    for run in runs:
        plusarg = f"+test={run}"
        if plusarg not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(plusarg)
    json.dump(design, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
