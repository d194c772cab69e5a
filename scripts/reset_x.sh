#!/usr/bin/env bash
set -u

netlist=${1:-}
out=${RESET_X_OUT:-build/own/reset}
cycles=${RESET_X_CYCLES:-1000}
bench=tests/reset_x_tb.sv

fail() {
    echo "reset_x: cannot run: $1"
    echo "reset_x: FAIL (not checked)"
    exit 2
}

# each simulator command line ends where the bench's top module follows
[ -n "${OWN_SIM:-}" ] || fail "no simulator given; run it through make, which sets OWN_SIM from tools/"
[ -z "$netlist" ] || [ -n "${OWN_SIM_GATES:-}" ] || fail "no gate-level simulator given (OWN_SIM_GATES)"
[ -z "$netlist" ] || [ -s "$netlist" ] || fail "no netlist $netlist"

# kit models: the rtl instantiates kit cells in its wrappers, the netlist is made of them
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
macros=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 512x64 256x48 256x32 256x16 64x64; do
    macros+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done

# rtl: the files that design.json names, else every file in rtl/
if [ -n "${RESET_X_RTL:-}" ]; then
    read -r -a rtl <<< "$RESET_X_RTL"
elif [ -s design.json ]; then
    read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
        || fail "design.json lists no files"
else
    rtl=(rtl/*.sv)
fi
for file in "${rtl[@]}" "${cells[@]}" "${macros[@]}" "$bench"; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# the level's defines for the rtl (make passes the lane count); none gives the RTL's default
read -r -a defines <<< "${SIM_DEFINES:-}"

status=0
run() {
    local name=$1
    local log=$out/$name.log
    shift
    echo "reset_x: $name: all inputs known, rst_n, axi_aresetn and trst_n asserted then released, $cycles cycles of clk"
    "$@" +cycles="$cycles" > "$log" 2>&1
    local result=$?
    grep -E '^(reset_x|RESET X)|reset_x:' "$log" | head -24
    local others
    others=$(grep -E 'ERROR|[Ee]rror' "$log" | grep -vc 'reset_x:')
    if [ "$others" -gt 0 ]; then
        echo "reset_x: $name: $others other errors, the first:"
        grep -E 'ERROR|[Ee]rror' "$log" | grep -v 'reset_x:' | head -5
    fi
    if [ $result -ne 0 ] || ! grep -qx 'RESET X PASS' "$log"; then
        echo "reset_x: $name: FAIL (simulator exit $result), see $log"
        status=1
    else
        echo "reset_x: $name: PASS"
    fi
}

run rtl $OWN_SIM reset_x_tb "${defines[@]}" -I rtl "$bench" "${rtl[@]}" "${cells[@]}" "${macros[@]}"
if [ -n "$netlist" ]; then
    run netlist $OWN_SIM_GATES reset_x_tb "$bench" "$netlist" "${cells[@]}" "${macros[@]}"
else
    echo "reset_x: no netlist given, so only the rtl was simulated"
fi

[ $status -eq 0 ] && echo "reset_x: PASS" || echo "reset_x: FAIL"
exit $status
