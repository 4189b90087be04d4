#!/usr/bin/env bash
# Long buses of the routed top: routes, station segments and cycle counts

set -uo pipefail
cd "$(dirname "$0")/../.."

task=${1:-}

top_db=${TOP_DB:-build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.odb}
top=${TOP_SIGNOFF:-build/signoff/viterbo_rx}
pair=${PAIR_SIGNOFF:-build/signoff/rx_pair}
pair_views=${PAIR_VIEWS:-build/rx_pair/results/ihp-sg13g2/rx_pair/base}
doc=${BUS_PLAN:-doc/bus_plan.rst}
out=${BUS_OUT:-build/bus}
threads=${NUM_CORES:-2}
corner=slow_1p08V_125C

# Standard cells and memories at the slow corner, as the partition flow sets
# them in SLOW_LIB_FILES
platform_libs=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib
memory_libs=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
slow_libs=${SLOW_LIB_FILES:-$platform_libs/sg13g2_stdcell_$corner.lib $memory_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib}

for tool in openroad sta python3 signoff; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool is not on PATH"
        exit 1
    fi
done

# a tool run whose log must end in its verdict line
verdict() {
    local log=$1 pattern=$2
    shift 2
    "$@" > "$log" 2>&1
    local status=$?
    grep -E "^(FAIL|BUS|PASS|Error|demo:)" "$log"
    if [ $status -ne 0 ] || ! grep -qE "$pattern" "$log"; then
        echo "FAIL $(basename "$log" .log): exit $status, log $log"
        return 1
    fi
}

routes() {
    local folder=$out/routes
    mkdir -p "$folder"
    verdict "$folder/openroad.log" "^BUS ROUTES [0-9]+ bits traced" \
        env LAYOUT_DB="$top_db" REPORT_DIR="$folder" \
        openroad -no_splash -exit -threads "$threads" tests/bus/routes.tcl || return 1
    python3 tests/bus/routes.py "$folder/hops.csv" --csv "$folder/buses.csv" \
        --spef "$top/parasitics/$corner.spef" | tee "$folder/summary.txt"
    grep -q "^BUS ROUTES PASS" "$folder/summary.txt"
}

interval() {
    local folder=$out/interval
    mkdir -p "$folder"
    env LAYOUT_DB="$top_db" openroad -no_splash -exit -threads "$threads" tests/bus/repeater_interval.tcl \
        > "$folder/openroad.log" 2>&1
    local status=$?
    sed -n '/^layer /,/^BUS INTERVAL/p' "$folder/openroad.log"
    [ $status -eq 0 ] && grep -q "^BUS INTERVAL DONE" "$folder/openroad.log"
}

segments() {
    local folder=$out/segments spef=${BUS_SPEF:-$top/parasitics/$corner.spef}
    mkdir -p "$folder"
    rm -f "$folder"/*.json
    verdict "$folder/openroad.log" "stations reported" \
        env LAYOUT_DB="$top/layout/final.odb" SDC_FILE="${TOP_SDC_FILE:-constraints/viterbo_rx.sdc}" SPEF="$spef" \
        LIB_FILES="$slow_libs $pair_views/rx_pair_slow.lib" REPORT_DIR="$folder" \
        openroad -no_splash -exit -threads "$threads" tests/timing/bus_segments.tcl || return 1
    python3 tests/timing/bus_segments.py "$folder" | tee "$folder/summary.txt"
    grep -q "^BUS SEGMENTS PASS" "$folder/summary.txt"
}

walk() {
    local log=$1 top_netlist=$2
    verdict "$log" "^BUS WALK DONE" \
        env LIB_FILES="$slow_libs" TOP_NETLIST="$top_netlist" PAIR_NETLIST="$pair/layout/final.v" \
        sta -no_splash -exit -threads "$threads" tests/bus/cycles.tcl
}

cycles() {
    local folder=$out/cycles
    mkdir -p "$folder"
    walk "$folder/walk.log" "$top/layout/final.v" || return 1
    python3 tests/bus/cycles.py --doc "$doc" "$folder/walk.log" | tee "$folder/summary.txt"
    grep -q "^BUS CYCLES PASS" "$folder/summary.txt"
}

# Each check must fail on a bad input, and with the reason expected.
expect_failure() {
    local pattern=$1
    shift
    local log
    log=$("$@" 2>&1)
    local status=$?
    echo "$log" | grep -E "^(FAIL|BUS|Error|demo:)" | head -n 5
    if [ $status -eq 0 ] || ! grep -qE "$pattern" <<< "$log"; then
        echo "FAIL demo: no failure matching '$pattern'"
        return 1
    fi
}

demo() {
    local folder=$out/demo failed=0
    mkdir -p "$folder"

    # one more cycle on the samples in the table
    python3 tests/bus/demo.py table "$doc" "$folder/bus_plan.rst" samples || return 1
    walk "$folder/walk.log" "$top/layout/final.v" > /dev/null || return 1
    expect_failure "^FAIL samples pair a: .*table has 3 cycles" \
        python3 tests/bus/cycles.py --doc "$folder/bus_plan.rst" "$folder/walk.log" || failed=1

    # pair D's sample station register of bit 7 bypassed
    python3 tests/bus/demo.py bypass "$top/layout/final.v" "$folder/bypassed.v" \
        'u_station_d_sample/q[7]$_DFF_PN0_' || return 1
    walk "$folder/walk_bypassed.log" "$folder/bypassed.v" > /dev/null || return 1
    expect_failure "^FAIL samples pair d: 20 bits, 1 cycles x1, 2 cycles x19" \
        python3 tests/bus/cycles.py --doc "$doc" "$folder/walk_bypassed.log" || failed=1

    # pair D's sample station output net without parasitics
    python3 tests/bus/demo.py spef "$top/parasitics/$corner.spef" "$folder/unannotated.spef" \
        'station_sample\[63\]' || return 1
    expect_failure "loaded nets without parasitics" \
        env BUS_SPEF="$folder/unannotated.spef" BUS_OUT="$folder" "$0" segments || failed=1

    if [ $failed -eq 0 ]; then
        echo "bus checks failed on every bad input, as they must"
    fi
    return $failed
}

case $task in
    routes) routes ;;
    interval) interval ;;
    segments) segments ;;
    cycles) cycles ;;
    demo) demo ;;
    *) echo "usage: $0 routes | interval | segments | cycles | demo"; exit 2 ;;
esac
