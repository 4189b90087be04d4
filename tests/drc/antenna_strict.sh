#!/usr/bin/env bash
# Strict antenna check on a merged GDS, with the kit's antenna deck read so
# that a diode only counts on the layers at and above the one that joins it.
#
#   tests/drc/antenna_strict.sh [GDS]
#
# ANTENNA_OUT, ANTENNA_THREADS, ANTENNA_TIMEOUT (s) and ANTENNA_TOP (cell)
# set the run. ANTENNA_TOP_ODB and ANTENNA_PARTITION_ODB name the databases
# in which each marker's instance and net are looked up.

set -uo pipefail
cd "$(dirname "$0")/../.."

gds=${1:-${ANTENNA_GDS:-build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.gds}}
out=${ANTENNA_OUT:-build/drc/antenna_strict}
threads=${ANTENNA_THREADS:-2}
timeout=${ANTENNA_TIMEOUT:-10800}
python=${PYTHON_EXE:-python3}

fail() {
    echo "FAIL $*"
    exit 1
}

# tools and inputs
command -v klayout > /dev/null || fail "klayout is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -f "$gds" ] || fail "no GDS at $gds"
mkdir -p "$out"

# strict deck
# Each edit is counted, since a sed that no longer matches a newer deck
# would leave the kit's lenient reading in place without a word.
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck" || fail "could not write $deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    [ "$(grep -cF "$edit" "$deck")" = 1 ] || fail "the kit's antenna deck no longer takes the edit: $edit"
done

# deck run
# KLayout takes a relative report path from the GDS's folder, and a report
# it can't write only puts an error in the log with exit 0.
report=$(cd "$out" && pwd)/antenna.lyrdb
log=$out/klayout.log
rm -f "$report"
top_args=()
[ -n "${ANTENNA_TOP:-}" ] && top_args=(-rd "topcell=$ANTENNA_TOP")
echo "strict antenna deck on $gds, $threads threads"
start=$(date +%s)
timeout "$timeout" klayout -b -r "$deck" -rd "input=$gds" -rd "report=$report" \
    -rd "threads=$threads" "${top_args[@]}" > "$log" 2>&1
status=$?
echo "deck finished in $(( ($(date +%s) - start) / 60 )) min, exit $status (log $log)"
[ $status = 124 ] && fail "the deck ran past $timeout s"
[ $status = 0 ] || fail "the deck stopped with exit $status"
grep -qi "error" "$log" && fail "the deck's log reports an error"
[ -s "$report" ] || fail "the deck wrote no report"

# markers, named from the layout databases where they exist
names=()
top_odb=${ANTENNA_TOP_ODB-$(dirname "$gds")/6_final.odb}
partition_odb=${ANTENNA_PARTITION_ODB-build/rx_pair/results/ihp-sg13g2/rx_pair/eco3/6_final.odb}
[ -f "$top_odb" ] && names+=(--top-odb "$top_odb")
[ -f "$partition_odb" ] && names+=(--partition-odb "$partition_odb")
"$python" tests/drc/antenna_strict.py report "$report" --layout "$gds" "${names[@]}" | tee "$out/markers.txt"
exit "${PIPESTATUS[0]}"
