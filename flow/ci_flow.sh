#!/usr/bin/env bash
# usage: flow/ci_flow.sh LEVEL (brx or brx_l3)
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: flow/ci_flow.sh LEVEL}
case $level in
    brx) layout=build/layout ;;
    brx_l3) layout=build/l3/layout ;;
    *) echo "ci_flow: unknown level $level"; exit 2 ;;
esac
start=$SECONDS

# synthesis and layout through global placement and scan stitching
make LEVEL=$level ci-flow

# the stitched netlist against the RTL, with scan held off
make LEVEL=$level equiv

# constraints and taps of the placed layout, every mode and corner
signoff run signoff/$level.toml --early $layout/scan_stitch.def

# floorplan and scan targets
make LEVEL=$level check-floorplan

echo "$level: flow checks took $((SECONDS - start)) s"
