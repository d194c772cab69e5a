#!/usr/bin/env bash
set -u

netlist=${1:-build/layout/brx_final.v}
faults=${2:-tests/bist/faults.txt}
out=${BIST_OUT:-build/own/bist}
period_ns=8.333

fail() {
    echo "bist_netlist: cannot run: $1"
    echo "bist_netlist: FAIL (not checked)"
    exit 2
}

# the simulator's command line ends where the top module follows
[ -n "${OWN_SIM_BIST:-}" ] || fail "no simulator given; run it through make, which sets OWN_SIM_BIST from tools/"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$faults" ] || fail "no fault list $faults"

# kit models of the cells and the macros
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$core")
for macro in $(grep -o 'RM_IHPSG13_1P_[0-9x]*_c[0-9]_bm_bist' "$netlist" | sort -u); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
for file in "${models[@]}" tb/brx_tb.sv tests/bist/stuck_bit_tb.sv; do
    [ -s "$file" ] || fail "no file $file"
done

# the array sits in the behavioural core that every macro model instantiates
array=$(grep -o 'i_SRAM_1P_behavioral_bm_bist' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" | head -1)
[ -n "$array" ] || fail "no behavioural core instance in the macro models"
array="$array.memory"
grep -q 'reg \[P_DATA_WIDTH-1:0\] *memory' "$core" || fail "no array named memory in $core"

mkdir -p "$out"

# the level's defines for the bench (make passes the lane count); none gives the bench's default
read -r -a defines <<< "${SIM_DEFINES:-}"
status=0

# MBIST_STAT as the bench read it through the TAP at the end of the run
reported() {
    sed -n 's/^NOTE memory BIST done, MBIST_STAT \([0-9a-fA-F]\{4\}\),.*/\1/p' "$1" | tail -1
}

# clean netlist: the bench's mbist run must pass
log=$out/clean.log
echo "bist_netlist: $netlist, bench run mbist, March C- on all macros started from the TAP"
$OWN_SIM_BIST brx_tb "${defines[@]}" tb/brx_tb.sv "$netlist" "${models[@]}" +test=mbist +period_ns=$period_ns < /dev/null > "$log" 2>&1
result=$?
grep -E '^(ERROR|BENCH)|memory BIST' "$log" | head -12
stat=$(reported "$log")
if [ $result -ne 0 ] || [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -E '^(BENCH|ERROR)' | tail -1)" != "BENCH PASS" ]; then
    echo "bist_netlist: clean netlist: FAIL (simulator exit $result), see $log"
    status=1
elif [ "$stat" != "0002" ]; then
    echo "bist_netlist: clean netlist: FAIL, MBIST_STAT ${stat:-not read}, expected 0002 (done, no fail)"
    status=1
else
    echo "bist_netlist: clean netlist: PASS, MBIST_STAT $stat"
fi

# one stuck cell a run: the run must fail, and MBIST_STAT must name exactly that macro
instances=$(awk '$1 ~ /^RM_IHPSG13_1P_/ {print $1, $2}' "$netlist")
count=0
while read -r macro word bit value fail_bit rest; do
    [[ -z "${macro:-}" || $macro == \#* ]] && continue
    [[ $word =~ ^[0-9]+$ && $bit =~ ^[0-9]+$ && $value =~ ^[01]$ && $fail_bit =~ ^[0-9]+$ ]] \
        || fail "unreadable fault line: $macro $word $bit $value $fail_bit"
    count=$((count + 1))
    found=$(printf '%s\n' "$instances" | PREFIX="\\$macro." awk 'index($2, ENVIRON["PREFIX"]) == 1')
    [ "$(printf '%s\n' "$found" | grep -c .)" -eq 1 ] || fail "macro $macro is not exactly one instance of $netlist"
    read -r master instance <<< "$found"
    words=$(sed -E 's/^RM_IHPSG13_1P_([0-9]+)x([0-9]+)_.*/\1/' <<< "$master")
    width=$(sed -E 's/^RM_IHPSG13_1P_([0-9]+)x([0-9]+)_.*/\2/' <<< "$master")
    [ "$word" -lt "$words" ] && [ "$bit" -lt "$width" ] || fail "word $word bit $bit lies outside $macro ($master)"

    name=fault_$count
    mkdir -p "$out/$name"
    {
        printf '`define STUCK_CELL %s .%s[%d][%d]\n' "$instance" "$array" "$word" "$bit"
        printf "\`define STUCK_VALUE 1'b%d\n" "$value"
    } > "$out/$name/stuck_cell.svh"
    expected=$(printf '%04x' $(( (1 << fail_bit) | 6 )))
    log=$out/$name.log
    $OWN_SIM_BIST stuck_bit_tb "${defines[@]}" -I "$out/$name" tests/bist/stuck_bit_tb.sv tb/brx_tb.sv "$netlist" "${models[@]}" \
        +test=mbist +period_ns=$period_ns < /dev/null > "$log" 2>&1
    stat=$(reported "$log")
    caught=$(grep -c "memory BIST ended with MBIST_STAT" "$log")
    what="$macro word $word bit $bit stuck at $value"
    if [ -z "$stat" ]; then
        echo "bist_netlist: $what: FAIL, no MBIST_STAT read at the end of the run, see $log"
        status=1
    elif [ "$stat" != "$expected" ] || [ "$caught" -eq 0 ]; then
        echo "bist_netlist: $what: FAIL, MBIST_STAT $stat, expected $expected (done, fail, bit $fail_bit), see $log"
        status=1
    else
        echo "bist_netlist: $what: MBIST_STAT $stat, bit $fail_bit alone, the bench fails the run"
    fi
done < "$faults"
[ $count -gt 0 ] || fail "no fault in $faults"

[ $status -eq 0 ] && echo "bist_netlist: PASS" || echo "bist_netlist: FAIL"
exit $status
