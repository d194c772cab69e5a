#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

start=$SECONDS

# synthesis and layout through global placement and scan stitching
make ci-flow

# the stitched netlist against the RTL, with scan held off
make equiv

# constraints and taps of the placed layout, every mode and corner
signoff run signoff/brx.toml --early build/layout/scan_stitch.def

# floorplan and scan targets
python3 scripts/check_floorplan.py build/layout/scan_stitch.def

echo "flow checks took $((SECONDS - start)) s"
