#!/usr/bin/env bash
# Core-reset handshake of a tree's viterbo_rx in Verilator, one run per case: run.sh TREE [--out DIR]

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "CORE RESET FAIL $*"
    exit 2
}

tree=""
out=$root/build/core_reset
while [ $# -gt 0 ]; do
    case $1 in
        --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) [ -z "$tree" ] || fail "one tree only"; tree=$1; shift ;;
    esac
done
[ -n "$tree" ] || fail "usage: run.sh TREE [--out DIR]"
[ -d "$tree" ] || tree=$root/$tree
rtl=$(cd "$tree" 2> /dev/null && pwd)/rtl
[ -d "$rtl/lib" ] && [ -d "$rtl/pair" ] && [ -d "$rtl/top" ] || fail "no RTL in $tree/rtl"
mkdir -p "$out" || fail "can't make $out"
out=$(cd "$out" && pwd)

# tools and models
for tool in verilator make timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing model $model"
done

rm -rf "$out/obj" "$out"/case_*.log "$out"/case_*.status

# compile
if ! timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --top-module core_reset_tb -Mdir "$out/obj" "$here/core_reset_tb.sv" \
        "$rtl"/lib/*.sv "$rtl"/pair/*.sv "$rtl"/top/*.sv "${models[@]}" > "$out/compile.log" 2>&1 ||
        [ ! -x "$out/obj/Vcore_reset_tb" ]; then
    grep -E '%Error' "$out/compile.log" | head -n 10
    fail "compilation failed ($out/compile.log)"
fi

# four cases at a time
cases=(1 2 3 4 5 6 7 8 9 10)
for number in "${cases[@]}"; do
    (timeout 600 "$out/obj/Vcore_reset_tb" "+case=$number" > "$out/case_$number.log" 2>&1
     echo $? > "$out/case_$number.status") &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
done
wait

# verdicts
failed=0
for number in "${cases[@]}"; do
    log=$out/case_$number.log
    status=$(cat "$out/case_$number.status" 2> /dev/null || echo missing)
    summary=$(sed -n "s/^CORE RESET CASE $number //p" "$log" | tail -n 1)
    count=$(sed -n "s/^CORE RESET DONE case $number failures \([0-9][0-9]*\)$/\1/p" "$log" | tail -n 1)
    if [ "$status" = 124 ]; then
        echo "FAIL case $number: time-out after 600 s ($log)"
        failed=$((failed + 1))
    elif [ "$status" != 0 ] || [ -z "$count" ]; then
        echo "FAIL case $number: run not complete, exit $status ($log)"
        failed=$((failed + 1))
    elif [ "$count" -ne 0 ]; then
        echo "FAIL case $number $summary"
        grep '^CORE RESET FAIL' "$log" | head -n 3 | sed 's/^CORE RESET FAIL /  /'
        failed=$((failed + 1))
    else
        echo "PASS case $number $summary"
    fi
done

if [ $failed -ne 0 ]; then
    echo "CORE RESET FAIL $failed of ${#cases[@]} cases (${SECONDS} s)"
    exit 1
fi
echo "CORE RESET PASS ${#cases[@]} of ${#cases[@]} cases (${SECONDS} s)"
