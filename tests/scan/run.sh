#!/usr/bin/env bash
# Scan shift simulation through every chain of one level's netlist

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "FAIL $*"
    echo "SCAN FAIL ${level:-}"
    exit 1
}

demo=0
out=""
while [ $# -gt 0 ]; do
    case $1 in
        --demo-broken) demo=1; shift ;;
        --out) out=$2; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ]; then
    echo "usage: $0 [--out DIR] rx_pair PARTITION_NETLIST"
    echo "       $0 [--out DIR] viterbo_rx TOP_NETLIST PARTITION_NETLIST"
    echo "       $0 --demo-broken [--out DIR] rx_pair PARTITION_NETLIST"
    echo "A netlist can also be given as an .odb, from which it is written first."
    fail "missing arguments"
fi
level=$1
shift
out=${out:-$here/../../build/scan/$level}

# Shift mode of each level
case $level in
    rx_pair)
        chains=4
        settings=(--clock clk --hold scan_en=1 --hold scan_mode=1 --hold rst_n=1)
        netlist_count=1
        ;;
    viterbo_rx)
        chains=20
        settings=(--clock core_clk --clock apb_pclk --hold scan_en=1 --hold test_mode=1
                  --hold core_rst_n=1 --hold apb_presetn=1)
        netlist_count=2
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
[ $# -eq $netlist_count ] || fail "$level takes $netlist_count netlists, got $#"
if [ $demo -eq 1 ] && [ "$level" != rx_pair ]; then
    fail "the broken-chain demonstration cuts a partition chain; give it rx_pair"
fi

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
            $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"
rm -rf "$out/models" "$out/cut" "$out"/{scan_harness.svh,netlist.json,compile.log,scan_shift.vvp,simulation.log,report.txt}

# Netlists, written from a database where one is given
netlists=()
index=0
for input in "$@"; do
    index=$((index + 1))
    [ -f "$input" ] || fail "missing netlist $input"
    if [[ $input == *.odb ]]; then
        command -v openroad > /dev/null || fail "openroad is not on PATH"
        netlist=$out/netlist_${index}_$(basename "$input" .odb).v
        echo "read_db {$input}; write_verilog {$netlist}" > "$out/write_netlist.tcl"
        openroad -exit -no_splash -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
            || fail "openroad could not write a netlist from $input (see $out/write_netlist.log)"
        input=$netlist
    fi
    netlists+=("$input")
done

# The kit's flops update Q in the same time step as the clock, so a flop
# behind a longer clock path would take its neighbour's new value. A run-time
# copy of the cell models gives Q and Q_N 50 ps.
flop_outputs=$(grep -c '^\s*buf (Q\(_N\)\?, int_fwire_IQN\?);' $cells/sg13g2_stdcell.v) || true
mkdir -p "$out/models"
sed 's/^\(\s*\)buf (\(Q\(_N\)\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \4);/' \
    $cells/sg13g2_stdcell.v > "$out/models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.05 (Q' "$out/models/sg13g2_stdcell.v") || true
[ "$flop_outputs" -gt 0 ] && [ "$delayed" -eq "$flop_outputs" ] \
    || fail "found $flop_outputs flop outputs in the cell models and delayed $delayed"

run_level() {
    local work=$1
    shift
    mkdir -p "$work"

    python3 "$here/scan_netlist.py" harness --level "$level" --chains $chains "${settings[@]}" \
        --output "$work/scan_harness.svh" "$@" > "$work/netlist.json" \
        || fail "cannot build the testbench from $*"

    iverilog -g2012 -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
        "$here/scan_shift_tb.sv" "$@" \
        "$out/models/sg13g2_stdcell.v" $cells/sg13g2_udp.v \
        $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > "$work/compile.log" 2>&1 \
        || fail "iverilog could not build the simulation (see $work/compile.log)"

    timeout 3600 vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 \
        || fail "the simulation stopped (see $work/simulation.log)"

    python3 "$here/scan_netlist.py" report --level "$level" --chains $chains \
        --log "$work/simulation.log" | tee "$work/report.txt"
}

start=$SECONDS
if [ $demo -eq 0 ]; then
    status=0
    run_level "$out" "${netlists[@]}" || status=1
    echo "$((SECONDS - start)) s"
    exit $status
fi

# Demonstration: the check must fail on a netlist with one chain cut in the
# middle, and name that chain alone.
chain=2
python3 "$here/scan_netlist.py" cut --level "$level" --chain $chain \
    --output "$out/cut.v" "${netlists[0]}" > "$out/cut.json" \
    || fail "could not cut chain $chain"
echo "cut: $(cat "$out/cut.json")"
if run_level "$out/cut" "$out/cut.v"; then
    fail "the check passed a netlist with chain $chain cut"
fi
broken=$(grep -c '^ *[0-9]\+  FAIL' "$out/cut/report.txt") || true
grep -q "^ *$chain  FAIL  .*never emerged" "$out/cut/report.txt" && [ "$broken" -eq 1 ] \
    || fail "the check did not single out chain $chain"
echo "$((SECONDS - start)) s"
echo "DEMO PASS: the scan check failed on chain $chain alone, as it must"
