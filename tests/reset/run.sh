#!/usr/bin/env bash
# Four-state reset simulation of viterbo_rx and rx_pair in Icarus.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/reset
demo=0
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --demo-bad) demo=1; shift ;;
        *) echo "RESET FAIL unknown option $1"; exit 2 ;;
    esac
done

fail() {
    echo "RESET FAIL $*"
    exit 1
}

# tools and models
for tool in iverilog vvp python3 yosys; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing model $model"
done

rm -rf "$out"
mkdir -p "$out"

# Yosys reads the clock gate cell as a black box
cat > "$out/black_boxes.v" << 'END'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
END

# one line for the same register in every pair and table
collapse() {
    sed -e 's/u_pair_[a-d][.]/u_pair_*./' -e 's/table_lane[[][0-9][]]/table_lane[*]/' | sort | uniq -c |
        awk '{ print $2 ($1 > 1 ? " (" $1 ")" : "") }'
}

# Simulate one level from an RTL folder and judge its log. Prints one verdict line and
# returns 0 for a clean pass, 1 for an X or Z on an output, 2 when the run can't be judged.
simulate() {
    local level=$1
    local rtl=$2
    local work=$out/$3
    local files
    mkdir -p "$work"
    if [ "$level" = rx_pair ]; then
        files=("$rtl"/lib/*.sv "$rtl"/pair/*.sv)
    else
        files=("$rtl"/lib/*.sv "$rtl"/pair/*.sv "$rtl"/top/*.sv)
    fi

    if ! iverilog -g2012 -s "${level}_reset_tb" -o "$work/sim.vvp" \
            "tests/reset/${level}_reset_tb.sv" "${files[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
        tail -n 20 "$work/compile.log"
        echo "RESET FAIL $level: compilation failed ($work/compile.log)"
        return 2
    fi
    (cd "$work" && vvp -n sim.vvp > sim.log 2>&1)
    local status=$?

    # every line of the run must be known
    local line
    local summary=""
    local done=0
    local failures=0
    local unparsed=0
    while IFS= read -r line; do
        case $line in
            "RESET FAIL "*) echo "  $level: ${line#RESET FAIL }"; failures=$((failures + 1)) ;;
            "RESET SUMMARY top $level "*) summary=$line ;;
            "RESET DONE") done=1 ;;
            "VCD info: dumpfile reset_state.vcd opened for output.") ;;
            *": \$finish called at "*) ;;
            *) echo "  $level: unparsed line: $line"; unparsed=$((unparsed + 1)) ;;
        esac
    done < "$work/sim.log"

    if [ $status -ne 0 ] || [ $done -ne 1 ] || [ -z "$summary" ] || [ $unparsed -gt 0 ]; then
        echo "RESET FAIL $level: run not complete (exit $status, $unparsed unparsed lines, $work/sim.log)"
        return 2
    fi
    read -r edges samples failing <<< "$(echo "$summary" | sed -n 's/^RESET SUMMARY top [a-z_]* edges \([0-9]*\) samples \([0-9]*\) failing \([0-9]*\)$/\1 \2 \3/p')"
    if [ -z "${failing:-}" ] || [ "$samples" -eq 0 ]; then
        echo "RESET FAIL $level: summary not understood: $summary"
        return 2
    fi
    if [ "$failing" -ne "$failures" ]; then
        echo "RESET FAIL $level: $failing failures counted, $failures printed"
        return 2
    fi

    # Internal registers still unknown, for information. The snapshot at the end of the run
    # holds scalar and packed registers only, so Yosys lists every flop without a reset too.
    if ! yosys -q -p "read_verilog -lib $out/black_boxes.v; read_verilog -lib -D FUNCTIONAL ${models[0]};
            read_slang --top $level ${files[*]}; proc; opt_clean;
            tee -q -o $work/no_reset.txt select -list t:\$dff t:\$dffe" > "$work/yosys.log" 2>&1; then
        tail -n 20 "$work/yosys.log"
        echo "RESET FAIL $level: Yosys could not list the registers without a reset"
        return 2
    fi
    sed -e "s|^$level/||" -e 's|^[$]driver[$]||' "$work/no_reset.txt" | collapse | sed "s|^|  $level register without reset: |"
    if ! python3 tests/reset/unknown_registers.py "$work/reset_state.vcd" > "$work/unknown.txt" 2> "$work/unknown.err"; then
        cat "$work/unknown.err"
        echo "RESET FAIL $level: register snapshot not read"
        return 2
    fi
    sed -n "s/^UNKNOWN dut[.]//p" "$work/unknown.txt" | collapse | sed "s|^|  $level register unknown at the end: |"
    read -r _ registers _ unknown < <(tail -n 1 "$work/unknown.txt")
    echo "  $level: $unknown of $registers scalar and packed registers unknown at the end"

    if [ "$failures" -gt 0 ]; then
        echo "RESET FAIL $level: $failures failures in $samples samples over $edges edges after the reset"
        return 1
    fi
    echo "RESET PASS $level: every output known in $samples samples over $edges edges after the reset"
    return 0
}

# The demo removes the reset of the APB slave's state register in a copy of the RTL, so
# apb_pready must come out X, and passes only when the run catches that.
if [ $demo -eq 1 ]; then
    cp -r rtl "$out/bad_rtl"
    sed -i '/^      state <= IDLE;$/d' "$out/bad_rtl/top/apb_slave.sv"
    if diff -q rtl/top/apb_slave.sv "$out/bad_rtl/top/apb_slave.sv" > /dev/null; then
        fail "demo: the patch did not apply to apb_slave.sv"
    fi
    simulate viterbo_rx "$out/bad_rtl" bad
    case $? in
        1) echo "RESET PASS demo: the state register without reset was caught"; exit 0 ;;
        0) fail "demo: the state register without reset was not caught" ;;
        *) fail "demo: the bad copy could not be judged" ;;
    esac
fi

verdict=0
simulate rx_pair rtl rx_pair || verdict=1
simulate viterbo_rx rtl viterbo_rx || verdict=1
if [ $verdict -ne 0 ]; then
    echo "RESET FAIL"
    exit 1
fi
echo "RESET PASS"
