#!/usr/bin/env bash
# Read-back of the hand-off views of both levels in one folder

set -uo pipefail
cd "$(dirname "$0")/../.."

folder=${1:?usage: check.sh HANDOFF_FOLDER}
threads=${THREADS:-2}
logs=$folder/check
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

for name in KIT_LEFS SLOW_KIT TYP_KIT FAST_KIT SLACK_DIR PYTHON_EXE; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL $name is not set"
        exit 1
    fi
done
for tool in openroad sta "$PYTHON_EXE"; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool is not on PATH"
        exit 1
    fi
done

# One check; it passes only with its verdict line, whatever its status.
run_check() {
    local name=$1 verdict=$2
    shift 2
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    grep -E "^(FAIL|$verdict) " "$logs/$name.log"
    if [ $status -eq 0 ] && grep -qE "^$verdict .* PASS$|^$verdict \S+ PASS " "$logs/$name.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, log $logs/$name.log"
        failed=$((failed + 1))
    fi
}

pair=$folder/rx_pair
top=$folder/viterbo_rx
memory=RM_IHPSG13_2P_256x32_c2_bm_bist

# GDS
run_check gds_rx_pair GDS "$PYTHON_EXE" flow/handoff/check_gds.py --gds "$pair/rx_pair.gds" \
    --lef "$pair/rx_pair.lef" --top rx_pair --expect $memory=4
run_check gds_viterbo_rx GDS "$PYTHON_EXE" flow/handoff/check_gds.py --gds "$top/viterbo_rx.gds" \
    --lef "$top/viterbo_rx.lef" --top viterbo_rx --partition rx_pair \
    --expect rx_pair=4 --expect $memory=18

# LEF
for level in rx_pair viterbo_rx; do
    views=$folder/$level
    lefs=$KIT_LEFS
    partition=
    if [ $level = viterbo_rx ]; then
        lefs="$KIT_LEFS $pair/rx_pair.lef"
        partition="rx_pair 4"
    fi
    run_check abstract_$level ABSTRACT env DESIGN=$level NETLIST="$views/$level.v" LEF_FILES="$lefs" \
        ABSTRACT="$views/$level.lef" SLOW_VIEW="$views/${level}_slow.lib" \
        TYP_VIEW="$views/${level}_typ.lib" FAST_VIEW="$views/${level}_fast.lib" PARTITION="$partition" \
        openroad -exit -no_splash -threads "$threads" flow/handoff/check_layout.tcl
done

# Liberty, netlist, SPEF and SDC
for level in rx_pair viterbo_rx; do
    views=$folder/$level
    for corner in slow typ fast; do
        kit=${corner^^}_KIT
        libraries=${!kit}
        partition=
        if [ $level = viterbo_rx ]; then
            libraries="$libraries $pair/rx_pair_$corner.lib"
            partition="rx_pair 4"
        fi
        for mode in func shift; do
            run_check timing_${level}_${corner}_$mode VIEWS env DESIGN=$level CORNER=$corner SIGNOFF_MODE=$mode \
                LIB_FILES="$libraries" VIEW="$views/${level}_$corner.lib" NETLIST="$views/$level.v" \
                SPEF="$views/${level}_$corner.spef" SDC="$views/${level}_$mode.sdc" \
                SLACK="$SLACK_DIR/${level}_$mode.slack" PARTITION="$partition" REPORT_DIR="$logs" \
                sta -no_splash -exit -threads "$threads" flow/handoff/check_timing.tcl
        done
    done
done

echo "handoff read-back: $passed passed, $failed failed"
[ $failed -eq 0 ]
