#!/usr/bin/env bash
# Release 1.3: both levels built to GDS, sign-off of each, and the project's
# own checks on the final layouts. Prints one line per step and a closing count.

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
# The top and every rule that reaches its placement take the partition's
# final views, never views written again from the placed partition.
export RX_PAIR_ABSTRACT_SOURCE=6_final
# RELEASE=1 runs each level's sign-off with --release, where nothing may
# be open.
release=()
[ "${RELEASE:-0}" = 1 ] && release=(--release)
# RECORD=1 writes each level's figures to runs/signoff.csv (signoff's
# --record), for a run whose figures are to be the new record; the file is
# then committed. Without it, the check 'record' compares the run with the
# committed figures.
# signoff refuses --record in a release run, which compares with the
# committed record, so the two are not taken together.
if [ "${RECORD:-0}" = 1 ]; then
    if [ "${RELEASE:-0}" = 1 ]; then
        echo "FAIL RECORD=1 with RELEASE=1: a release compares with the committed record; record in a run of its own" >&2
        exit 1
    fi
    release+=(--record)
fi

out=build/signoff
mkdir -p "$out/logs"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s, log $out/logs/$name.log)"
        tail -n 15 "$out/logs/$name.log"
        failed=$((failed + 1))
    fi
}

# SIGNOFF PASS signs a level off. OPEN (every miss pending) lets the next
# steps run but still counts as a failure here.
# The verdict is read from the run's own output, since the step's log is
# named after the step and not after the configuration.
sign_off() {
    local name=$1
    local verdict=$out/$name.verdict
    signoff run "signoff/$name.toml" "${release[@]}" -j "$threads" --out "$out/$name" | tee "$verdict"
    local status=${PIPESTATUS[0]}
    [ $status -eq 0 ] && tail -n 1 "$verdict" | grep -q "^SIGNOFF PASS"
}

# Release 1.3: the partition implemented again by release 1.2's flow from
# release 1.3's RTL, with a capture-clock delay round after its ECO rounds;
# the top built by its own flow from release 1.3's top RTL on release 1.0's
# final partition views, with the 1.3 partition's GDS merged in. Release
# 1.0's partition and top and release 1.1's final partition are built only
# as far as release 1.3 needs them: 1.0's final partition views for the
# top's flow, 1.0's routed top for the top's frozen check, and 1.1's
# partition for the partition's frozen check. Their own sign-offs, and
# release 1.2's, are left to their own configurations (tags v1.0 to v1.2).
# The own checks below read the 1.3 layouts and the two 1.3 sign-off runs.
pair_config=rx_pair_release_1_3
top_config=viterbo_rx_release_1_3
pair_results=build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair/eco5
pair_views=build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair/views
top_results=build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/release_1_3
export PAIR_SIGNOFF=$out/$pair_config TOP_SIGNOFF=$out/$top_config
export TOP_DB=$top_results/6_final.odb PAIR_VIEWS=$pair_views
# the flat and bus checks read the top's 1.3 constraints, which add the
# core-ready synchronizer's crossing to release 1.0's
export TOP_SDC_FILE=constraints/viterbo_rx_release_1_3.sdc
views=(MEMORY_CLOCK_DB="$pair_results/6_final.odb" MEMORY_CLOCK_SPEF="$PAIR_SIGNOFF/parasitics"
       LOW_POWER_CLOCK_SPEF="$PAIR_SIGNOFF/parasitics"
       HANDOFF_PAIR_GDS="$pair_results/6_final.gds" HANDOFF_PAIR_VIEWS="$pair_views"
       HANDOFF_PAIR_SIGNOFF="$PAIR_SIGNOFF" HANDOFF_TOP_DB="$top_results/6_final.odb"
       HANDOFF_TOP_GDS="$top_results/6_final.gds" HANDOFF_TOP_SIGNOFF="$TOP_SIGNOFF"
       HANDOFF_PAIR_CONFIG=signoff/$pair_config.toml HANDOFF_TOP_CONFIG=signoff/$top_config.toml
       PICTURE_TOP_GDS="$top_results/6_final.gds" PICTURE_PAIR_GDS="$pair_results/6_final.gds")

# background step, waited for by name
wait_step() {
    local name=$1 pid=$2 start=$3
    if wait "$pid"; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s, log $out/logs/$name.log)"
        tail -n 15 "$out/logs/$name.log"
        failed=$((failed + 1))
    fi
}

# The 1.3 tree (and release 1.2's, whose gating cases the 1.3 benches read)
step release-1-3-tree make --no-print-directory release-1-3-tree
# Release 1.3's partition from its RTL through its tree, routing, release
# 1.2's four ECO rounds and its own delay round, beside release 1.0's
# partition; then release 1.0's final views, and from them 1.0's top (for
# the frozen check) beside 1.3's top, with 1.1's ECO partition meanwhile
release_start=$SECONDS
make --no-print-directory rx_pair-release-1-3 NUM_CORES="$threads" > "$out/logs/rx_pair-release-1-3-layout.log" 2>&1 &
release_pid=$!
step rx_pair-layout make --no-print-directory rx_pair-eco NUM_CORES="$threads"
step rx_pair-final-views make --no-print-directory rx_pair-abstract NUM_CORES="$threads"
top_start=$SECONDS
make --no-print-directory viterbo_rx-eco NUM_CORES="$threads" > "$out/logs/viterbo_rx-layout.log" 2>&1 &
top_pid=$!
make --no-print-directory viterbo_rx-release-1-3-route NUM_CORES="$threads" > "$out/logs/viterbo_rx-release-1-3-layout.log" 2>&1 &
release_top_pid=$!
step rx_pair-signal-quality make --no-print-directory rx_pair-signal-quality NUM_CORES="$threads"
wait_step rx_pair-release-1-3-layout "$release_pid" "$release_start"
# the tree's mean flop arrival and memory lead after the tree stage, on the
# flow's estimate less its offset from sign-off's extraction
step rx_pair-tree-clock make --no-print-directory rx_pair-release-1-3-clock NUM_CORES="$threads"
step rx_pair-signoff sign_off $pair_config
# signoff's drc on the partition with the kit's extra rules on, which its
# own sign-off leaves out over 10,000 cells. It reads only the partition's
# final layout and took about 45 minutes on release 1.2's (run R5), so it
# runs beside the top's steps and is waited for at the end.
extra_start=$SECONDS
tests/drc/pair_extra.sh --config $pair_config -j "$threads" --out build/drc/rx_pair_signoff > "$out/logs/rx_pair-extra-drc.log" 2>&1 &
extra_pid=$!
# the tree's mean flop arrival and memory lead on sign-off's extraction,
# against release 1.1's
step rx_pair-clock make --no-print-directory rx_pair-release-1-3-clock-final "${views[@]}" NUM_CORES="$threads"
# the partition's own port paths keep 0.020 ns of hold at every corner
step rx_pair-port-margins make --no-print-directory rx_pair-release-1-3-ports "${views[@]}" NUM_CORES="$threads"
step rx_pair-port-margins-fail-on-bad-input make --no-print-directory rx_pair-release-1-3-ports-demo "${views[@]}" NUM_CORES="$threads"
step rx_pair-views make --no-print-directory rx_pair-release-1-3-views NUM_CORES="$threads"
wait_step viterbo_rx-layout "$top_pid" "$top_start"
wait_step viterbo_rx-release-1-3-layout "$release_top_pid" "$top_start"
step viterbo_rx-merge make --no-print-directory viterbo_rx-release-1-3 NUM_CORES="$threads"
step viterbo_rx-signoff sign_off $top_config
# antennas of the merged top by the kit's deck read strictly, beside the
# own checks (about 15 minutes on one core)
antenna_start=$SECONDS
make --no-print-directory antenna-strict ANTENNA_GDS="$top_results/6_final.gds" \
    ANTENNA_PARTITION_ODB="$pair_results/6_final.odb" > "$out/logs/antenna-strict.log" 2>&1 &
antenna_pid=$!

# own checks on the final netlists and layouts
step rx_pair-scan tests/scan/run.sh --out "$out/scan/rx_pair" rx_pair "$pair_results/6_final.odb"
step viterbo_rx-scan tests/scan/run.sh --out "$out/scan/viterbo_rx" viterbo_rx "$top_results/6_final.odb" "$pair_results/6_final.odb"
step scan-fails-on-bad-input tests/scan/run.sh --demo-broken --out "$out/scan/demo" rx_pair "$pair_results/6_final.odb"
step reset-x build/eco/release_1_3/tests/reset/run.sh --out "$PWD/$out/reset"
step latency python3 tests/latency/check.py --log "$TOP_SIGNOFF/bench/run.test=workload.log"
step flat-timing make --no-print-directory release-1-3-flat-timing NUM_CORES="$threads"
step flat-summary make --no-print-directory release-1-3-flat-summary NUM_CORES="$threads"
step flat-summary-fails-on-bad-input make --no-print-directory release-1-3-flat-summary-demo NUM_CORES="$threads"
step flat-budgets make --no-print-directory release-1-3-flat-budgets NUM_CORES="$threads"
step flat-budgets-fails-on-bad-input make --no-print-directory release-1-3-flat-budgets-demo NUM_CORES="$threads"
step clock-insertion make --no-print-directory release-1-3-flat-insertion NUM_CORES="$threads"
step flat-fails-on-bad-input make --no-print-directory release-1-3-flat-demo NUM_CORES="$threads"
step flat-skew make --no-print-directory release-1-3-flat-skew NUM_CORES="$threads"
step flat-skew-fails-on-bad-input make --no-print-directory release-1-3-flat-skew-demo NUM_CORES="$threads"
step bus-routes make --no-print-directory bus-routes NUM_CORES="$threads"
step bus-segments make --no-print-directory bus-segments NUM_CORES="$threads"
step bus-cycles make --no-print-directory bus-cycles NUM_CORES="$threads"
step bus-fails-on-bad-input make --no-print-directory bus-check-demo NUM_CORES="$threads"
step rx_pair-memory-clock make --no-print-directory rx_pair-memory-clock "${views[@]}" NUM_CORES="$threads"
step rx_pair-utilization make --no-print-directory rx_pair-utilization UTILIZATION_DB="$pair_results/6_final.odb"
step viterbo_rx-utilization make --no-print-directory viterbo_rx-utilization TOP_UTILIZATION_DB="$top_results/6_final.odb"
step viterbo_rx-floorplan make --no-print-directory viterbo_rx-floorplan-check TOP_FLOORPLAN_DB="$top_results/6_final.odb" NUM_CORES="$threads"
step viterbo_rx-floorplan-fails-on-bad-input make --no-print-directory viterbo_rx-check-demo TOP_FLOORPLAN_DB="$top_results/6_final.odb" NUM_CORES="$threads"

step pictures make --no-print-directory viterbo_rx-gds-picture rx_pair-picture "${views[@]}"
step pictures-fail-on-bad-input make --no-print-directory pictures-demo "${views[@]}"
step handoff make --no-print-directory handoff "${views[@]}"
step handoff-fails-on-bad-input make --no-print-directory handoff-demo "${views[@]}"

step antenna-strict-fails-on-bad-input make --no-print-directory antenna-strict-demo
wait_step antenna-strict "$antenna_pid" "$antenna_start"
wait_step rx_pair-extra-drc "$extra_pid" "$extra_start"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
