#!/usr/bin/env bash
# Simulations behind the statements of the interface specification.
# Usage: run_checks.sh [--full] [--demo-bad]   (from the repository root or anywhere)

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=${REPO_ROOT:-$(cd "$here/../.." && pwd)}
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/interface}
full=0
demo=0
while [ $# -gt 0 ]; do
    case $1 in
        --full) full=1; shift ;;
        --demo-bad) demo=1; shift ;;
        *) echo "INTERFACE CHECK FAIL unknown option $1"; exit 2 ;;
    esac
done

fail() {
    echo "INTERFACE CHECK FAIL $*"
    exit 1
}

for tool in iverilog vvp; do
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
[ -d "$rtl/pair" ] && [ -d "$rtl/top" ] && [ -d "$rtl/lib" ] || fail "no RTL in $rtl"

rm -rf "$out"
mkdir -p "$out"

# Bad input: a copy of the RTL in which a config write loses to the LMS
# update and the delay line reads one symbol late.
if [ $demo -eq 1 ]; then
    cp -r "$rtl" "$out/bad_rtl"
    rtl=$out/bad_rtl
    sed -i 's/if (write_select\[k\]) begin/if (write_select[k] \&\& !update_local) begin/' "$rtl/pair/next_canceller.sv"
    sed -i "s/lead_delay\[pair\] = delay\[12\*pair +: 12\] - 12'd1;/lead_delay[pair] = delay[12*pair +: 12];/" "$rtl/top/delay_line.sv"
    grep -q 'write_select\[k\] && !update_local' "$rtl/pair/next_canceller.sv" || fail "demo mutation not applied"
    grep -q "lead_delay\[pair\] = delay\[12\*pair +: 12\];" "$rtl/top/delay_line.sv" || fail "demo mutation not applied"
fi

compile() {
    local name=$1
    local top=$2
    shift 2
    iverilog -g2012 -s "$top" -o "$out/$name.vvp" "$@" "${models[@]}" > "$out/$name.compile.log" 2>&1 ||
        fail "$name does not compile ($out/$name.compile.log)"
}

compile pair pair_tb "$here/pair_tb.sv" "$rtl"/lib/*.sv "$rtl"/pair/*.sv
compile delay_line delay_line_tb "$here/delay_line_tb.sv" "$rtl/lib/sram_2p_256x32.sv" "$rtl/top/delay_line.sv"
compile top top_tb "$here/top_tb.sv" "$rtl"/lib/*.sv "$rtl"/pair/*.sv "$rtl"/top/*.sv

# two simulations at a time
runs=(
    "pair|pair|"
    "delay_line|delay_line|"
    "top|timing_0.3|+test=timing +apb_offset=0.3"
    "top|timing_1.3|+test=timing +apb_offset=1.3"
    "top|timing_2.3|+test=timing +apb_offset=2.3"
    "top|timing_3.1|+test=timing +apb_offset=3.1"
)
if [ $full -eq 1 ]; then
    runs+=(
        "top|core_reset|+test=core_reset"
        "top|apb_reset|+test=apb_reset"
        "top|apb_reset_pair|+test=apb_reset_pair"
        "top|fe_delay|+test=fe_delay"
    )
fi
index=0
for run in "${runs[@]}"; do
    IFS='|' read -r image name arguments <<< "$run"
    # shellcheck disable=SC2086
    (cd "$out" && timeout 900 vvp -n "$image.vvp" $arguments > "$name.log" 2>&1; echo $? > "$name.status") &
    index=$((index + 1))
    if [ $((index % 2)) -eq 0 ]; then
        wait
    fi
done
wait

# verdicts
failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r image name arguments <<< "$run"
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
    done_line=$(grep -E '^(PAIR|DELAY|TOP) DONE' "$log" | tail -n 1)
    count=$(echo "$done_line" | sed -n 's/.*failures \([0-9][0-9]*\)$/\1/p')
    if [ "$status" != 0 ] || [ -z "$count" ]; then
        echo "  $name: run not complete (exit $status, $log)"
        failed=$((failed + 1))
    elif [ "$count" -ne 0 ]; then
        grep -E 'FAIL' "$log" | head -n 5 | sed "s/^/  $name: /"
        failed=$((failed + 1))
    else
        echo "  $name: pass"
    fi
done

# The demo passes only when both mutations are caught by the statement they break.
if [ $demo -eq 1 ]; then
    grep -q 'a config write must win over the update' "$out/pair.log" ||
        fail "demo: the write that loses to the update was not caught"
    grep -q 'DELAY FAIL collisions' "$out/delay_line.log" ||
        fail "demo: the late delay-line read was not caught"
    echo "INTERFACE CHECK PASS demo: both mutations caught ($failed of ${#runs[@]} runs failed)"
    exit 0
fi

if [ $failed -ne 0 ]; then
    echo "INTERFACE CHECK FAIL $failed of ${#runs[@]} runs"
    exit 1
fi
echo "INTERFACE CHECK PASS ${#runs[@]} runs"
