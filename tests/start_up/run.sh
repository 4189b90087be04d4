#!/usr/bin/env bash
# Adaptation from a core reset on a mild channel, in Verilator against a tree's rtl/.
# Usage: run.sh TREE [--out DIR] [--seeds 1,2,3,4] [--symbols N] [--demo-bad]

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

tree=""
out=""
seeds="1 2 3 4"
symbols=60000
demo=0
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --seeds) seeds=${2//,/ }; shift 2 ;;
        --symbols) symbols=$2; shift 2 ;;
        --demo-bad) demo=1; shift ;;
        -*) echo "START_UP FAIL unknown option $1"; exit 2 ;;
        *) tree=${1%/}; shift ;;
    esac
done

fail() {
    echo "START_UP FAIL $*"
    exit 1
}

[ -n "$tree" ] || fail "no source tree given"
[ -d "$tree/rtl" ] || fail "no rtl/ in $tree"
[[ $symbols =~ ^[0-9]+$ ]] && [ "$symbols" -ge 20000 ] || fail "--symbols $symbols is below 20000"
[ -n "$seeds" ] || fail "no seeds given"
for seed in $seeds; do
    [[ $seed =~ ^[0-9]+$ ]] || fail "seed $seed is not a number"
done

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

tree=$(cd "$tree" && pwd)
out=${out:-$root/build/start_up/$(basename "$tree")}

# Bad input: a copy of the tree whose deskew delays every pair's decisions by
# one cycle more than DESKEW_p asks. Every case must fail on it.
if [ $demo -eq 1 ]; then
    rm -rf "$out"
    mkdir -p "$out/bad_tree"
    cp -r "$tree/rtl" "$out/bad_tree/"
    sed -i "s/tap\[pair\] = history\[pair\]\[delay\[4\*pair +: 4\] - 4'd1\];/tap[pair] = history[pair][delay[4*pair +: 4]];/" \
        "$out/bad_tree/rtl/top/deskew.sv"
    sed -i "s/tap\[pair\] = east\[pair\];/tap[pair] = history[pair][0];/" "$out/bad_tree/rtl/top/deskew.sv"
    grep -q "tap\[pair\] = history\[pair\]\[delay\[4\*pair +: 4\]\];" "$out/bad_tree/rtl/top/deskew.sv" &&
        grep -q "tap\[pair\] = history\[pair\]\[0\];" "$out/bad_tree/rtl/top/deskew.sv" || fail "demo: the deskew mutation did not apply"
    "$0" "$out/bad_tree" --out "$out/bad" --seeds "$seeds" --symbols "$symbols" > "$out/bad.log" 2>&1
    status=$?
    tail -n 1 "$out/bad.log"
    if [ $status -ne 0 ] && grep -q "^0 passed, [1-9][0-9]* failed" "$out/bad.log" && ! grep -q "Verilator could not\|did not compile" "$out/bad.log"; then
        echo "START_UP PASS demo: every case failed on the tree with one more cycle of deskew"
        exit 0
    fi
    fail "demo: a case passed on the tree with one more cycle of deskew, or the run broke (exit $status, $out/bad.log)"
fi
sources=("$tree"/rtl/lib/*.sv "$tree"/rtl/pair/*.sv "$tree"/rtl/top/*.sv "$here/start_up_tb.sv")
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing source $source"
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
started=$SECONDS

# build, four jobs at most
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module start_up_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -I"$tree/rtl/lib" -I"$tree/rtl/pair" -I"$tree/rtl/top" \
        "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -E "^%Error" "$out/build.log" | head -n 10
    fail "Verilator could not build the bench ($out/build.log)"
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O2 OPT_GLOBAL=-O2 OBJCACHE= > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "the bench did not compile ($out/compile.log)"
fi
echo "bench built against $tree in $((SECONDS - started)) s"

# The control case keeps FFE and DFE adaptation off for its first 40,000
# symbols. It shows that the channel and the bench can pass on any tree.
cases=()
for seed in $seeds; do
    cases+=("start_up_$seed|+seed=$seed")
done
for seed in $seeds; do
    cases+=("control_$seed|+seed=$seed +training=$((symbols * 2 / 3))")
done

simulate() {
    local name=$1
    local arguments=$2
    local log=$out/$name.log
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+seed+1 +symbols=$symbols $arguments > "$log" 2>&1
    echo $? > "$out/$name.status"
}

# four simulations at a time
running=0
for entry in "${cases[@]}"; do
    simulate "${entry%%|*}" "${entry#*|}" &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2> /dev/null || echo none)
    grep "^RESULT" "$log" 2> /dev/null | sed 's/^RESULT /  /'
    if [ "$status" = 0 ] && grep -q "^START_UP PASS" "$log" && ! grep -q "^START_UP FAIL" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        reason=$(grep -m 1 -E "^(START_UP FAIL|BENCH FAIL)" "$log" 2> /dev/null)
        [ "$status" = 124 ] && reason="time-out after 300 s"
        echo "FAIL $name (exit $status) ${reason:-no verdict} ($log)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ $failed -eq 0 ]
