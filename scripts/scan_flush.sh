#!/usr/bin/env bash
set -u

netlist=${1:-build/layout/brx_final.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
out=${SCAN_OUT:-build/own/scan}
top=brx

fail() {
    echo "scan_flush: cannot run: $1"
    echo "scan_flush: FAIL (not checked)"
    exit 2
}

# the simulator's command line ends where the bench's top module follows
[ -n "${OWN_SIM_GATES:-}" ] || fail "no simulator given; run it through make, which sets OWN_SIM_GATES from tools/"
[ -s "$netlist" ] || fail "no netlist $netlist"

# kit models of the cells and the macros
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(grep -o 'RM_IHPSG13_1P_[0-9x]*_c[0-9]_bm_bist' "$netlist" | sort -u); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
for model in "${models[@]}"; do
    [ -s "$model" ] || fail "no model $model"
done

mkdir -p "$out"
python3 tests/scan/bench_ports.py "$netlist" "$top" > "$out/scan_flush_ports.svh" || fail "ports of $top not read from $netlist"

# a chain's delay in shift cycles: its length, less one when it ends on falling-edge flops,
# because the bench samples scan_out just before the rising edge
plusargs=()
if [ -s "$chains" ]; then
    while IFS=$'\t' read -r chain clock length falling rest; do
        [[ $chain =~ ^[0-9]+$ ]] || continue
        [[ $length =~ ^[0-9]+$ && $falling =~ ^[0-9]+$ ]] || fail "unreadable line for chain $chain in $chains"
        plusargs+=("+delay$chain=$((length - (falling > 0 ? 1 : 0)))")
    done < "$chains"
    [ ${#plusargs[@]} -eq 8 ] || fail "$chains lists ${#plusargs[@]} chains, not 8"
    echo "scan_flush: chain lengths from $chains"
else
    plusargs+=("+longest=${SCAN_LONGEST:-8192}")
    echo "scan_flush: no chain report at $chains, so each chain's delay is measured, up to ${SCAN_LONGEST:-8192} cycles"
fi

echo "scan_flush: $netlist, shift mode, every chain from scan_in to scan_out"
$OWN_SIM_GATES scan_flush_tb -I "$out" tests/scan/scan_flush_tb.sv "$netlist" "${models[@]}" "${plusargs[@]}" \
    > "$out/scan_flush.log" 2>&1
status=$?
grep -E '^(scan flush|SCAN FLUSH)|ERROR|[Ee]rror' "$out/scan_flush.log" | head -40

if [ $status -ne 0 ] || ! grep -qx 'SCAN FLUSH PASS' "$out/scan_flush.log"; then
    echo "scan_flush: FAIL (simulator exit $status), see $out/scan_flush.log"
    exit 1
fi
echo "scan_flush: PASS"
