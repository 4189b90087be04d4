#!/usr/bin/env bash
# Workload activity of every partition, from the locked bench and tests/power/activity_monitor.sv.
# Usage: activity_stats.sh TREE [--out DIR] [--run NAME] [--demo-bad]

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

tree=""
out=""
run=""
demo=0
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --run) run=$2; shift 2 ;;
        --demo-bad) demo=1; shift ;;
        -*) echo "ACTIVITY FAIL unknown option $1"; exit 2 ;;
        *) tree=${1%/}; shift ;;
    esac
done

fail() {
    echo "ACTIVITY FAIL $*"
    exit 1
}

[ -n "$tree" ] || fail "no source tree given"
[ -d "$tree" ] || fail "no source tree $tree"
out=${out:-build/power/$(basename "$tree")}
run=${run:-$(basename "$tree")}

# The demo runs this script on a copy of the tree whose bench prints no
# workload_start_ns, and passes only when that run fails for that reason.
if [ $demo -eq 1 ]; then
    rm -rf "$out"
    mkdir -p "$out"
    cp -r "$tree" "$out/bad_tree"
    sed -i '/FIGURE workload_start_ns/d' "$out/bad_tree/tb/viterbo_rx_tb.sv"
    if grep -q "FIGURE workload_start_ns" "$out/bad_tree/tb/viterbo_rx_tb.sv"; then
        fail "demo: the bench copy still prints workload_start_ns"
    fi
    "$0" "$out/bad_tree" --out "$out/bad" --run demo > "$out/bad.log" 2>&1
    status=$?
    tail -n 3 "$out/bad.log"
    if [ $status -ne 0 ] && grep -q "^ACTIVITY FAIL .*window figures" "$out/bad.log"; then
        echo "ACTIVITY PASS demo: the bench without window figures was refused"
        exit 0
    fi
    fail "demo: the bench without window figures was not refused (exit $status)"
fi

# tools, models and sources
for tool in verilator yosys make awk prlimit timeout; do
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
pair_sources=("$tree"/rtl/lib/*.sv "$tree"/rtl/pair/*.sv)
sources=("${pair_sources[@]}" "$tree"/rtl/top/*.sv "$tree/tb/test_channel.sv" "$tree/tb/viterbo_rx_tb.sv")
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing source $source"
done
[ -d "$tree/tests/cases" ] || fail "no cases in $tree/tests/cases"
monitor=$root/tests/power/activity_monitor.sv

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
started=$SECONDS

# registers and clock gates of rx_pair
cat > "$out/black_boxes.v" << 'END'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
END
if ! yosys -q -p "read_verilog -lib $out/black_boxes.v; read_verilog -lib -D FUNCTIONAL ${models[0]};
        read_slang --top rx_pair ${pair_sources[*]}; proc; opt_clean;
        tee -q -o $out/registers.rtlil dump t:\$*dff* t:\$*dlatch*;
        tee -q -o $out/gates.rtlil dump t:sg13g2_slgcp_1" > "$out/yosys.log" 2>&1; then
    tail -n 20 "$out/yosys.log"
    fail "Yosys could not list the registers of rx_pair ($out/yosys.log)"
fi

awk '
    $1 == "cell" { type = $2; name = $3; width = ""; clock = "" }
    $1 == "parameter" && $2 == "\\WIDTH" { width = $3 }
    $1 == "connect" && $2 == "\\CLK" { clock = $3 }
    $1 == "end" && name != "" {
        if (type ~ /dlatch/) { print "latch " name; bad = 1 }
        else if (name !~ /^\$driver\$/ || clock !~ /^\\/) { print "unnamed " name; bad = 1 }
        else { sub(/^\$driver\$/, "", name); sub(/^\\/, "", clock); print name, width, clock }
        name = ""
    }
    END { exit bad }
' "$out/registers.rtlil" > "$out/registers.txt" || fail "registers that the monitor can't name: $(grep -E '^(latch|unnamed) ' "$out/registers.txt" | tr '\n' ' ')"
awk '
    $1 == "cell" { cell = $3; sub(/^\\/, "", cell) }
    $1 == "connect" && $2 == "\\GCLK" { clock = $3; sub(/^\\/, "", clock); print cell, clock }
' "$out/gates.rtlil" > "$out/gates.txt"
[ -s "$out/registers.txt" ] || fail "Yosys listed no registers in rx_pair"

# one register probe per register, and one gate probe per clock gate cell
awk '
    NR == FNR { gate[$2] = $1; order[++gates] = $2; next }
    {
        index_of[NR - FNR] = $0
        printf "  register_activity #(.NAME(\"%s\"), .CLOCK(\"%s\"), .WIDTH(%d)) register_%d (\n", $1, $3, $2, FNR
        printf "    .clk(rx_pair.clk), .value(rx_pair.%s), .changed());\n", $1
        if ($3 != "clk") {
            if (!($3 in gate)) { print "clock " $3 " of " $1 " is neither clk nor a gate output" > "/dev/stderr"; bad = 1 }
            members[$3] = (members[$3] == "" ? "" : members[$3] ", ") "register_" FNR ".changed"
            count[$3]++
        }
    }
    END {
        for (g = 1; g <= gates; g++) {
            clock = order[g]
            cell = gate[clock]
            if (count[clock] == 0) { print "gate " cell " clocks no register" > "/dev/stderr"; bad = 1; continue }
            name = cell
            sub(/[.]u_cell$/, "", name)
            printf "  gate_activity #(.NAME(\"%s\"), .COUNT(%d)) gate_%d (\n", name, count[clock], g
            printf "    .clk(rx_pair.clk), .gated_clk(rx_pair.%s.GCLK), .enable(rx_pair.%s.GATE),\n", cell, cell
            printf "    .test_enable(rx_pair.%s.SCE), .changed({%s}));\n", cell, members[clock]
        }
        exit bad
    }
' "$out/gates.txt" "$out/registers.txt" > "$out/register_map.body" 2> "$out/register_map.err" ||
    fail "register map: $(tr '\n' ' ' < "$out/register_map.err")"
{
    echo "module pair_register_activity;"
    cat "$out/register_map.body"
    echo "endmodule"
    echo "bind rx_pair pair_register_activity u_register_activity ();"
} > "$out/register_map.sv"
echo "rx_pair: $(wc -l < "$out/registers.txt") registers, $(awk '{ n += $2 } END { print n }' "$out/registers.txt") flops, $(wc -l < "$out/gates.txt") clock gates"

# bench, as sign-off builds it, with the monitor bound in
include_dirs=(-I"$tree/rtl/top" -I"$tree/tb" -I"$tree/rtl/lib" -I"$tree/rtl/pair")
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module viterbo_rx_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 "${include_dirs[@]}" "${models[@]}" "${sources[@]}" \
        "$monitor" "$out/register_map.sv" > "$out/build.log" 2>&1; then
    grep -E "^%Error" "$out/build.log" | head -n 10
    fail "Verilator could not build the bench with the monitor ($out/build.log)"
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "the bench did not compile ($out/compile.log)"
fi
echo "bench built in $((SECONDS - started)) s"

# The bench reads its cases from a path relative to the working folder, so
# each run works in a folder where that path leads to this tree's cases.
case_folder=$(sed -n 's/^ *localparam string CASE_FOLDER = "\(.*\)";/\1/p' "$tree/tb/viterbo_rx_tb.sv")
[ -n "$case_folder" ] || fail "no CASE_FOLDER in the bench"
mkdir -p "$out/run/$(dirname "$case_folder")"
ln -s "$tree/tests/cases" "$out/run/${case_folder%/}"

simulate() {
    local log=$1
    shift
    (cd "$out/run" && timeout 1200 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
        "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=7.5 "$@") > "$log" 2>&1
    local status=$?
    [ $status -eq 0 ] || fail "the bench exited with $status ($log)"
    grep -q "^BENCH PASS$" "$log" || fail "the bench did not pass: $(grep -m 3 "^BENCH FAIL" "$log" | tr '\n' ' ') ($log)"
}

# run 1: the window
simulate "$out/window.log"
from_ns=$(sed -n 's/^FIGURE workload_start_ns \([0-9][0-9]*\)$/\1/p' "$out/window.log")
to_ns=$(sed -n 's/^FIGURE workload_end_ns \([0-9][0-9]*\)$/\1/p' "$out/window.log")
if [ -z "$from_ns" ] || [ -z "$to_ns" ] || [ "$from_ns" -ge "$to_ns" ]; then
    fail "the bench printed no workload window figures (start '${from_ns}', end '${to_ns}', $out/window.log)"
fi
grep -q "^ACTIVITY window none$" "$out/window.log" || fail "the monitor counted without a window ($out/window.log)"

# run 2: the counts
simulate "$out/activity.log" +activity_from_ns=$from_ns +activity_to_ns=$to_ns
grep "^FIGURE" "$out/window.log" > "$out/window.figures"
grep "^FIGURE" "$out/activity.log" > "$out/activity.figures"
cmp -s "$out/window.figures" "$out/activity.figures" || fail "the two runs printed different figures"
grep -q "^ACTIVITY window $from_ns[.]000 $to_ns[.]000$" "$out/activity.log" || fail "the monitor did not take the window"
echo "window $from_ns ns to $to_ns ns, both runs BENCH PASS, $((SECONDS - started)) s so far"

# counts by partition and item
awk -v run="$run" '
    $1 != "ACTIVITY" || $2 == "window" { next }
    {
        kind = $2
        path = $3
        where = "top"
        item = path
        if (match(path, /[.]u_pair_[a-d][.]/)) {
            where = substr(path, RSTART + 8, 1)
            item = substr(path, RSTART + RLENGTH)
        } else {
            sub(/^viterbo_rx_tb[.]dut[.]/, "", item)
        }
        sub(/[.]u_memory_activity$/, "", item)
        for (f = 4; f <= NF; f++) {
            split($f, pair, "=")
            if (pair[1] == "name") item = pair[2]
        }
        for (f = 4; f <= NF; f++) {
            split($f, pair, "=")
            if (pair[1] != "name") print run, where, kind, item, pair[1], pair[2]
        }
    }
' OFS='\t' "$out/activity.log" > "$out/counts.tsv"
[ -s "$out/counts.tsv" ] || fail "the monitor printed no counts"
if grep "^ACTIVITY" "$out/activity.log" | grep -vqE "^ACTIVITY (window|register|gate|update|reload|memory|echo_use|read_use) "; then
    fail "unknown ACTIVITY lines in $out/activity.log"
fi

# table and checks
awk -F '\t' -v run="$run" -v from="$from_ns" -v to="$to_ns" -v period=7.5 -v quiet=1 \
    -v table="$out/activity.tsv" -v checks="$out/checks.txt" '
    function share(part, whole) { return whole > 0 ? sprintf("%.2f", 100 * part / whole) : "-" }
    function rate(part, whole) { return whole > 0 ? sprintf("%.3f", part / whole) : "-" }
    function problem(text) { print text > checks; bad++ }
    function put(where, section, item, metric, unit, text,   key, list) {
        key = section SUBSEP item SUBSEP metric
        value[where, key] = text
        list = where == "top" ? "top" : "pair"
        if (!((list SUBSEP key) in listed)) {
            listed[list, key] = 1
            order[list, ++length_of[list]] = key
            unit_of[key] = unit
        }
    }
    function cell(where, key) { return (where SUBSEP key) in value ? value[where, key] : "-" }
    function print_rows(list, columns,   r, key, part, last, line, c) {
        last = ""
        for (r = 1; r <= length_of[list]; r++) {
            key = order[list, r]
            split(key, part, SUBSEP)
            if (part[1] != last && last != "") printf "\n"
            last = part[1]
            printf "%-8s %-42s %-22s %-14s", part[1], part[2], part[3], unit_of[key]
            for (c = 1; c <= columns[0]; c++) printf " %9s", cell(columns[c], key)
            printf "\n"
            line = run "\t" part[1] "\t" part[2] "\t" part[3] "\t" unit_of[key]
            for (c = 1; c <= 5; c++) line = line "\t" cell(substr("abcd", c, 1) (c == 5 ? "top" : ""), key)
            print line > table
        }
    }
    function memory_rows(where, item,   edges, reads, writes) {
        edges = count[where, "memory", item, "cycles"]
        reads = count[where, "memory", item, "a_read"] + count[where, "memory", item, "b_read"]
        writes = count[where, "memory", item, "a_write"] + count[where, "memory", item, "b_write"]
        reads_of[where, item] = reads
        if (reads == 0) problem(where " " item ": no read")
        if (writes == 0) problem(where " " item ": no write")
        put(where, "memory", item, "reads", "per cycle", rate(reads, edges))
        put(where, "memory", item, "writes", "per cycle", rate(writes, edges))
        put(where, "memory", item, "same-word writes", "% writes", share(count[where, "memory", item, "same_writes"], writes))
        put(where, "memory", item, "bypassed collisions", "count", count[where, "memory", item, "collisions"] + 0)
    }
    {
        count[$2, $3, $4, $5] = $6
        if (!(($2 SUBSEP $3 SUBSEP $4) in seen)) { seen[$2, $3, $4] = 1; items[$2, $3] = items[$2, $3] " " $4 }
        if ($5 == "cycles") cycles[$2] = (cycles[$2] == "" || cycles[$2] == $6) ? $6 : "differ"
    }
    END {
        split("a b c d", pairs, " ")
        expected = int((to - from) / period + 0.5)
        for (p = 1; p <= 4; p++) {
            where = pairs[p]
            if (cycles[where] == "differ") problem("pair " where ": probes counted different numbers of cycles")
            else if (cycles[where] + 0 == 0) problem("pair " where ": no cycles counted")
            else if (cycles[where] - expected > 1 || expected - cycles[where] > 1) problem("pair " where ": " cycles[where] " cycles counted, the window holds " expected)
            put(where, "window", "rx_pair clk", "edges", "count", cycles[where] + 0)

            # clock gates
            n = split(items[where, "gate"], list, " ")
            if (n == 0) problem("pair " where ": no clock gate")
            for (i = 1; i <= n; i++) {
                item = list[i]
                edges = count[where, "gate", item, "cycles"]
                open = count[where, "gate", item, "open"]
                any = count[where, "gate", item, "any_changed"]
                all = count[where, "gate", item, "all_changed"]
                if (open == 0) problem("pair " where " " item ": never open")
                if (count[where, "gate", item, "enable_high"] != open) problem("pair " where " " item ": enable high in " count[where, "gate", item, "enable_high"] " cycles, gated clock edges in " open)
                if (count[where, "gate", item, "closed_changes"] != 0) problem("pair " where " " item ": registers changed with the gate closed")
                gate_registers[where, item] = count[where, "gate", item, "registers"]
                put(where, "gate", item, "registers", "count", gate_registers[where, item])
                put(where, "gate", item, "open", "% cycles", share(open, edges))
                put(where, "gate", item, "any register changes", "% open", share(any, open))
                put(where, "gate", item, "every one changes", "% open", share(all, open))
                put(where, "gate", item, "some, not all", "% open", share(any - all, open))
            }

            # LMS units
            n = split(items[where, "update"], list, " ")
            if (n == 0) problem("pair " where ": no LMS unit")
            for (i = 1; i <= n; i++) {
                item = list[i]
                edges = count[where, "update", item, "cycles"]
                updates = count[where, "update", item, "updates"]
                if (updates == 0) problem("pair " where " " item ": no update")
                put(where, "lms", item, "update", "% cycles", share(updates, edges))
                put(where, "lms", item, "increment zero", "% updates", share(count[where, "update", item, "zero"], updates))
                if (!((where SUBSEP "reload" SUBSEP item SUBSEP "pairs") in count)) continue
                put(where, "lms", item, "step + round zero", "% updates", share(count[where, "update", item, "net_zero"], updates))
                pairs_counted = count[where, "reload", item, "pairs"]
                if (pairs_counted == 0) problem("pair " where " " item ": no coefficient update counted")
                behind = 0
                for (key in gate_registers) {
                    split(key, part, SUBSEP)
                    if (part[1] == where && index(part[2], item ".") == 1) behind += gate_registers[key]
                }
                # Release 1.2 clocks the read register of the unit from the same gate.
                if (behind != count[where, "reload", item, "coefficients"] && behind != count[where, "reload", item, "coefficients"] + 1) problem("pair " where " " item ": " count[where, "reload", item, "coefficients"] " coefficients in the monitor, " behind " registers behind its gate")
                zero = count[where, "reload", item, "reload_zero"]
                saturated = count[where, "reload", item, "reload_saturated"]
                put(where, "lms", item, "reload own value", "% coef-updates", share(zero + saturated, pairs_counted))
                put(where, "lms", item, "  net increment zero", "% coef-updates", share(zero, pairs_counted))
                put(where, "lms", item, "  at a limit", "% coef-updates", share(saturated, pairs_counted))
            }

            # memories
            n = split(items[where, "memory"], list, " ")
            if (n == 0) problem("pair " where ": no memory")
            for (i = 1; i <= n; i++) {
                item = list[i]
                memory_rows(where, item)
                probe = where SUBSEP "echo_use" SUBSEP item
                if (!((probe SUBSEP "reads") in count)) { problem("pair " where " " item ": no read-use probe"); continue }
                retired = count[probe, "retired"]
                if (count[probe, "reads"] != reads_of[where, item]) problem("pair " where " " item ": " count[probe, "reads"] " reads followed, " reads_of[where, item] " on the macro")
                if (retired == 0) problem("pair " where " " item ": no read followed to its use")
                put(where, "memory", item, "reads used", "% reads", share(count[probe, "used_any"], retired))
                put(where, "memory", item, "  by the estimate", "% reads", share(count[probe, "used_estimate"], retired))
                put(where, "memory", item, "  by the write-back", "% reads", share(count[probe, "used_write_back"], retired))
            }

            # registers by unit
            n = split(items[where, "register"], list, " ")
            if (n == 0) problem("pair " where ": no register")
            register_count[where] = n
            total_flops = 0
            total_toggles = 0
            for (i = 1; i <= n; i++) {
                item = list[i]
                unit = item
                if (index(unit, ".") == 0) unit = "rx_pair"
                else sub(/[.].*$/, "", unit)
                gated = count[where, "register", item, "clock"] != "clk"
                if (!(unit in unit_seen)) { unit_seen[unit] = 1; units[++unit_total] = unit }
                unit_flops[where, unit, gated] += count[where, "register", item, "flops"]
                unit_toggles[where, unit, gated] += count[where, "register", item, "toggles"]
                changing = 100 * count[where, "register", item, "toggles"] / (count[where, "register", item, "flops"] * cycles[where])
                if (!gated && changing < quiet) {
                    unit_quiet[where, unit] += count[where, "register", item, "flops"]
                    quiet_in[item]++
                }
                register_share[where, item] = sprintf("%.2f", changing)
                total_flops += count[where, "register", item, "flops"]
                total_toggles += count[where, "register", item, "toggles"]
            }
            if (total_flops == 0 || total_toggles == 0) problem("pair " where ": no register activity")
            for (u = 1; u <= unit_total; u++) {
                unit = units[u]
                put(where, "unit", unit, "flops on clk", "count", unit_flops[where, unit, 0] + 0)
                put(where, "unit", unit, "D differs from Q", "% flop-cycles", share(unit_toggles[where, unit, 0], unit_flops[where, unit, 0] * cycles[where]))
                put(where, "unit", unit, "  flops below " quiet " %", "count", unit_quiet[where, unit] + 0)
                if (unit_flops[where, unit, 1] > 0) {
                    put(where, "unit", unit, "flops on gated clock", "count", unit_flops[where, unit, 1])
                    put(where, "unit", unit, "  changing", "% flop-cycles", share(unit_toggles[where, unit, 1], unit_flops[where, unit, 1] * cycles[where]))
                }
            }
            put(where, "unit", "rx_pair total", "flops", "count", total_flops)
            put(where, "unit", "rx_pair total", "changing", "% flop-cycles", share(total_toggles, total_flops * cycles[where]))
        }
        # registers on clk that change in less than the quiet share in every pair
        n = split(items["a", "register"], list, " ")
        for (i = 1; i <= n; i++) {
            item = list[i]
            if (quiet_in[item] != 4 || count["a", "register", item, "flops"] < 4) continue
            for (p = 1; p <= 4; p++) {
                put(pairs[p], "quiet", item, "D differs from Q", "% of " count["a", "register", item, "flops"] " flops", register_share[pairs[p], item])
            }
        }
        for (p = 2; p <= 4; p++) {
            where = pairs[p]
            if (register_count[where] != register_count["a"]) problem("pair " where ": " register_count[where] " registers, pair a " register_count["a"])
            if (items[where, "gate"] != items["a", "gate"] || items[where, "memory"] != items["a", "memory"] || items[where, "update"] != items["a", "update"]) problem("pair " where ": other items than pair a")
        }

        # delay-line memories of the top
        n = split(items["top", "memory"], list, " ")
        if (n == 0) problem("top: no memory")
        for (i = 1; i <= n; i++) {
            item = list[i]
            memory_rows("top", item)
            probe = "top" SUBSEP "read_use" SUBSEP item
            if (!((probe SUBSEP "reads") in count)) { problem("top " item ": no read-use probe"); continue }
            if (count[probe, "reads"] != reads_of["top", item]) problem("top " item ": " count[probe, "reads"] " reads followed, " reads_of["top", item] " on the macro")
            put("top", "memory", item, "reads used", "% reads", share(count[probe, "used"], count[probe, "reads"]))
        }

        print "run\tsection\titem\tmetric\tunit\tu_pair_a\tu_pair_b\tu_pair_c\tu_pair_d\ttop" > table
        printf "%-8s %-42s %-22s %-14s %9s %9s %9s %9s\n", "section", "item", "metric", "unit", "u_pair_a", "u_pair_b", "u_pair_c", "u_pair_d"
        pair_columns[0] = 4
        for (p = 1; p <= 4; p++) pair_columns[p] = pairs[p]
        print_rows("pair", pair_columns)
        printf "\n%-8s %-42s %-22s %-14s %9s\n", "section", "item", "metric", "unit", "top"
        top_columns[0] = 1
        top_columns[1] = "top"
        print_rows("top", top_columns)
        exit (bad > 0)
    }
' "$out/counts.tsv" > "$out/table.txt"
status=$?
cat "$out/table.txt"
if [ $status -ne 0 ]; then
    cat "$out/checks.txt" 2> /dev/null
    fail "counts that can't be right, see above"
fi
echo "ACTIVITY PASS $run: table in $out/activity.tsv, $((SECONDS - started)) s"
