#!/usr/bin/env bash
# Landing checks of both levels; prints one line per check and a closing count.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/check
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run one named check, keep its log, and count it. A check that cannot run fails.
check() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (last lines of $out/$name.log follow)"
        tail -n 25 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# signoff's verdict line must be PARTIAL or better for a run with --only or --early
signoff_run() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)" "$log"
}

for tool in signoff openroad yosys verilator python3 iverilog vvp; do
    check "tool-$tool" command -v "$tool"
done

check model-cases python3 model/gen_cases.py --verify

# release 1.1: the frozen sources with the ECO's patches, and its cases
check eco-tree make --no-print-directory eco-tree
tree=build/eco/signal_quality

# release 1.2: its RTL proved equal to 1.1's with the clock gates as
# enables, and the same proof on a copy with a wrong enable
check low-power-tree make --no-print-directory low-power-tree
check low-power-equivalence tests/formal/equivalence.sh "$tree" build/eco/low_power "$out/equivalence"
check low-power-equivalence-fails-on-bad-input tests/formal/equivalence.sh --demo build/eco/low_power "$out/equivalence-demo"

# function at both levels on release 1.1's RTL and bench, and the 1.2
# partition's main and gating benches, beside the partition flow
(
    check rx_pair-function signoff_run "$out/rx_pair-function.signoff" signoff/rx_pair_eco.toml \
        --only lock,design,bench,coverage,mutants -j 4 --out "$out/rx_pair-function"
    check viterbo_rx-function signoff_run "$out/viterbo_rx-function.signoff" signoff/viterbo_rx_eco.toml \
        --only lock,design,bench,coverage,mutants -j 4 --out "$out/viterbo_rx-function"
    check rx_pair-low-power-function signoff_run "$out/rx_pair-low-power-function.signoff" signoff/rx_pair_low_power.toml \
        --only lock,design,bench,coverage -j 4 --out "$out/rx_pair-low-power-function"
) > "$out/function.summary" 2>&1 &
function_job=$!

# interface statements, and the same benches on a copy of the RTL with two faults
check interface "$tree/tests/interface/run_checks.sh"
check interface-fails-on-bad-input "$tree/tests/interface/run_checks.sh" --demo-bad

# four-state reset of both levels, and the same run on a copy with one reset removed
check reset-x "$tree/tests/reset/run.sh" --out "$PWD/$out/reset"
check reset-x-fails-on-bad-input "$tree/tests/reset/run.sh" --out "$PWD/$out/reset-demo" --demo-bad

# partition through global placement, with its own checks
check rx_pair-place make --no-print-directory rx_pair-place NUM_CORES=4
check rx_pair-placement-check make --no-print-directory rx_pair-ci NUM_CORES=4
check rx_pair-floorplan-check make --no-print-directory rx_pair-floorplan-check NUM_CORES=4
check rx_pair-floorplan-check-fails-on-bad-input make --no-print-directory rx_pair-check-demo NUM_CORES=4
check rx_pair-early signoff_run "$out/rx_pair-early.signoff" signoff/rx_pair.toml \
    --early build/rx_pair/results/ihp-sg13g2/rx_pair/base/3_place.odb -j 4 --out "$out/rx_pair-early"

# scan shift through the placed partition's chains, and a cut chain that it must find
check rx_pair-scan tests/scan/run.sh --out "$out/rx_pair-scan" rx_pair \
    build/rx_pair/results/ihp-sg13g2/rx_pair/base/3_place.odb
check rx_pair-scan-fails-on-cut-chain tests/scan/run.sh --demo-broken --out "$out/rx_pair-scan-demo" rx_pair \
    build/rx_pair/results/ihp-sg13g2/rx_pair/base/3_place.odb

# top level from its synthesized netlist
check viterbo_rx-synth make --no-print-directory viterbo_rx-synth NUM_CORES=4
check viterbo_rx-place make --no-print-directory viterbo_rx-place NUM_CORES=4
check viterbo_rx-floorplan-check make --no-print-directory viterbo_rx-floorplan-check NUM_CORES=4
check viterbo_rx-floorplan-check-fails-on-bad-input make --no-print-directory viterbo_rx-check-demo NUM_CORES=4
check viterbo_rx-early signoff_run "$out/viterbo_rx-early.signoff" signoff/viterbo_rx.toml \
    --early build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/base/1_2_yosys.v -j 4 --out "$out/viterbo_rx-early"

wait $function_job
cat "$out/function.summary"

# per-pair latency from the top's workload run
workload_log="$out/viterbo_rx-function/bench/run.test=workload.log"
check latency python3 tests/latency/check.py --log "$workload_log"
check latency-fails-on-bad-input python3 tests/latency/check.py --log "$workload_log" --demo-bad
# count the check lines only, not signoff's own lines in the failure logs
passed=$((passed + $(grep -c "^PASS [^ ]" "$out/function.summary")))
failed=$((failed + $(grep -c "^FAIL [^ ]" "$out/function.summary")))
[ -s "$out/function.summary" ] || failed=$((failed + 1))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
