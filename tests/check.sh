#!/usr/bin/env bash
# Landing checks of release 1.3 at both levels; prints one line per check and a closing count.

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

# Release trees
# Release 1.1's tree holds the cases that the locked main bench reads, and
# releases 1.2 and 1.3 are made on top of it.
check eco-tree make --no-print-directory eco-tree
check low-power-tree make --no-print-directory low-power-tree
check release-1-3-tree make --no-print-directory release-1-3-tree
tree_1_1=build/eco/signal_quality
tree=build/eco/low_power
tree_1_3=build/eco/release_1_3

# 1.2 RTL equivalence
# The 1.2 RTL is proved equal to 1.1's with the clock gates taken as
# enables, and the same proof runs on a copy with a wrong enable.
check low-power-equivalence tests/formal/equivalence.sh "$tree_1_1" "$tree" "$out/equivalence"
check low-power-equivalence-fails-on-bad-input tests/formal/equivalence.sh --demo "$tree" "$out/equivalence-demo"

# Bench, coverage and mutants of both 1.3 levels, and bench and coverage of
# release 1.2's (tag v1.2), beside the flow
(
    check rx_pair-function signoff_run "$out/rx_pair-function.signoff" signoff/rx_pair_release_1_3.toml \
        --only lock,design,bench,coverage,mutants -j 4 --out "$out/rx_pair-function"
    check viterbo_rx-function signoff_run "$out/viterbo_rx-function.signoff" signoff/viterbo_rx_release_1_3.toml \
        --only lock,design,bench,coverage,mutants -j 4 --out "$out/viterbo_rx-function"
    check rx_pair-1-2-function signoff_run "$out/rx_pair-1-2-function.signoff" signoff/rx_pair_low_power.toml \
        --only lock,design,bench,coverage -j 4 --out "$out/rx_pair-1-2-function"
    check viterbo_rx-1-2-function signoff_run "$out/viterbo_rx-1-2-function.signoff" signoff/viterbo_rx_low_power.toml \
        --only lock,design,bench,coverage -j 4 --out "$out/viterbo_rx-1-2-function"
) > "$out/function.summary" 2>&1 &
function_job=$!

# Interface statements on release 1.3's tree
check interface "$tree_1_3/tests/interface/run_checks.sh"
check interface-fails-on-bad-input "$tree_1_3/tests/interface/run_checks.sh" --demo-bad

# Four-state reset of both levels, and a copy with one reset removed
check reset-x "$tree_1_3/tests/reset/run.sh" --out "$PWD/$out/reset"
check reset-x-fails-on-bad-input "$tree_1_3/tests/reset/run.sh" --out "$PWD/$out/reset-demo" --demo-bad

# Release 1.3 RTL
# The top's core-reset handshake and the partition's restart after a false
# lock, each tested at the top's ports on the 1.3 tree. Release 1.2's tree
# is the bad input of both tests: it must build, and fail on the faults.
fails_on_release_1_2() {
    local log=$1 failing=$2 passing=$3
    shift 3
    "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 1 ] && grep -qE "$failing" "$log" && { [ -z "$passing" ] || ! grep -qE "$passing" "$log"; }
}
check core-reset tests/core_reset/run.sh "$tree_1_3" --out "$PWD/$out/core-reset"
check core-reset-fails-on-release-1-2 fails_on_release_1_2 "$out/core-reset-1-2.run" "^FAIL case [1-4] " "" \
    tests/core_reset/run.sh "$tree" --out "$PWD/$out/core-reset-1-2"
check start-up tests/start_up/run.sh "$tree_1_3" --out "$PWD/$out/start-up"
check start-up-fails-on-release-1-2 fails_on_release_1_2 "$out/start-up-1-2.run" "^FAIL start_up_" "^(PASS start_up_|FAIL control_)" \
    tests/start_up/run.sh "$tree" --out "$PWD/$out/start-up-1-2"
check start-up-fails-on-bad-input tests/start_up/run.sh "$tree_1_3" --demo-bad --out "$PWD/$out/start-up-demo"

# 1.3 partition through global placement
# Its own flow synthesizes the 1.3 RTL and places it with release 1.2's
# hooks, and the placement check reads the release's three constraint files.
pair_placed=build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair/base
check rx_pair-place make --no-print-directory rx_pair-release-1-3-place NUM_CORES=4
check rx_pair-placement-check make --no-print-directory rx_pair-release-1-3-ci NUM_CORES=4
check rx_pair-placement-check-fails-on-bad-input make --no-print-directory rx_pair-release-1-3-ci-demo NUM_CORES=4
check rx_pair-floorplan-check make --no-print-directory rx_pair-release-1-3-floorplan-check NUM_CORES=4
check rx_pair-floorplan-check-fails-on-bad-input make --no-print-directory rx_pair-release-1-3-check-demo NUM_CORES=4
check rx_pair-early signoff_run "$out/rx_pair-early.signoff" signoff/rx_pair_release_1_3.toml \
    --early "$pair_placed/3_place.odb" -j 4 --out "$out/rx_pair-early"

# Scan shift through the placed chains, and a cut chain that it must find
check rx_pair-scan tests/scan/run.sh --out "$out/rx_pair-scan" rx_pair "$pair_placed/3_place.odb"
check rx_pair-scan-fails-on-cut-chain tests/scan/run.sh --demo-broken --out "$out/rx_pair-scan-demo" rx_pair \
    "$pair_placed/3_place.odb"

# 1.3 top on the placed 1.3 partition's views
# The top's own flow synthesizes the 1.3 top RTL with its constraints in a
# work folder of its own. Its --early run reads the placed top, the
# configuration's constraints, the design file and the partition's three
# timing views from the configuration's pair folder, so the placed views
# are copied there. Without them it reads the partition's ports from the
# RTL and leaves the paths through it unjudged.
placed_views() {
    make --no-print-directory rx_pair-release-1-3-placed-views NUM_CORES=4 &&
        mkdir -p "$out/rx_pair-placed/views" &&
        cp "$pair_placed"/rx_pair_{slow,typ,fast}.lib "$out/rx_pair-placed/views/"
}
check rx_pair-placed-views placed_views
top=(TOP_WORK=build/viterbo_rx_release_1_3 TOP_RTL="$tree_1_3/rtl" TOP_SDC=constraints/viterbo_rx_release_1_3.sdc
     RX_PAIR_VIEWS="$PWD/$pair_placed")
check viterbo_rx-synth make --no-print-directory viterbo_rx-synth "${top[@]}" NUM_CORES=4
check viterbo_rx-place make --no-print-directory viterbo_rx-place "${top[@]}" NUM_CORES=4
check viterbo_rx-floorplan-check make --no-print-directory viterbo_rx-floorplan-check "${top[@]}" NUM_CORES=4
check viterbo_rx-floorplan-check-fails-on-bad-input make --no-print-directory viterbo_rx-check-demo "${top[@]}" NUM_CORES=4
check viterbo_rx-early signoff_run "$out/viterbo_rx-early.signoff" signoff/viterbo_rx_release_1_3.toml \
    --early build/viterbo_rx_release_1_3/results/ihp-sg13g2/viterbo_rx/base/3_place.odb -D pair="$out/rx_pair-placed" \
    -j 4 --out "$out/viterbo_rx-early"

wait $function_job
cat "$out/function.summary"

# Per-pair latency from the top's workload run
workload_log="$out/viterbo_rx-function/bench/run.test=workload.log"
check latency python3 tests/latency/check.py --log "$workload_log"
check latency-fails-on-bad-input python3 tests/latency/check.py --log "$workload_log" --demo-bad
# count the check lines only, not signoff's own lines in the failure logs
passed=$((passed + $(grep -c "^PASS [^ ]" "$out/function.summary")))
failed=$((failed + $(grep -c "^FAIL [^ ]" "$out/function.summary")))
[ -s "$out/function.summary" ] || failed=$((failed + 1))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
