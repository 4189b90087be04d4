#!/usr/bin/env bash
# The kit's KLayout deck of extra rules (its maximal deck: the rules beyond
# the main deck's), flat, on one level's GDS with the named cells left
# empty. It stands in for the top's drc extra rules where signoff's own run
# of them does not end (see signoff/pending and the README, Sign-off): the
# top's GDS is checked with the four rx_pair copies and the kit's memories
# emptied, and the partition's own GDS is checked by signoff with its extra
# rules on (tests/drc/pair_extra.sh).
#
#   tests/drc/extra_rules.sh [--out DIR] [--slices N] GDS TOP [CELL...]
#   tests/drc/extra_rules.sh --demo-bad [--out DIR]  (passes when the check
#                                                   fails on a bad input)
#
# With --slices N the top cell is cut into N upright slices, each widened by
# 30 um on both sides (tests/drc/prepare_gds.py), and the slices are checked
# side by side, one process of one thread each; a marker counts in the slice
# whose own width it touches.
#
# It passes only when every deck ends, logs its end, and writes a report
# with no marker; anything else fails, a missing tool or file too. Markers
# that touch an emptied cell's outline are printed as not judged: the shapes
# there continue into the emptied cell (a wire's end on a memory pin reads
# as a Metal2 area under the minimum).

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "FAIL $*"
    echo "EXTRA_DRC FAIL"
    exit 1
}

out=""
slices=1
border_um=30
demo=0
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --slices) slices=$2; shift 2 ;;
        --demo-bad) demo=1; shift ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done

python=${PYTHON_EXE:-python3}
command -v klayout > /dev/null || fail "klayout is not on PATH"
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
[ -f "$deck" ] || fail "the kit's maximal deck is missing"

if [ $demo = 1 ]; then
    # The check on a bad input (tests/drc/bad_input.py: one NWell rectangle
    # under the width of rule NW.a). The demonstration passes only when the
    # check fails on it with that one marker, whole and in slices.
    out=${out:-$root/build/drc/demo}
    rm -rf "$out"
    mkdir -p "$out"
    "$python" "$here/bad_input.py" "$out/bad.gds" || fail "could not write the bad input"
    # once whole, and once cut into three slices
    for run in whole:1 sliced:3; do
        name=${run%%:*}
        "$0" --out "$out/$name" --slices "${run##*:}" "$out/bad.gds" bad > "$out/$name.log" 2>&1
        status=$?
        cat "$out/$name.log"
        if [ $status -ne 1 ] || ! grep -q "^rule NW.a: 1 markers$" "$out/$name.log" \
            || ! grep -q "^EXTRA_DRC FAIL markers 1$" "$out/$name.log"; then
            echo "FAIL the check ($name) did not fail on the bad input with its one NW.a marker"
            echo "DEMO FAIL"
            exit 1
        fi
    done
    echo "DEMO PASS: the check failed on the bad input, as it must"
    exit 0
fi

[ $# -ge 2 ] || fail "usage: $0 [--out DIR] [--slices N] GDS TOP [CELL...]"
gds=$1
top=$2
shift 2
[ -f "$gds" ] || fail "$gds is missing"
out=${out:-$root/build/drc/$top}
rm -rf "$out"
mkdir -p "$out"

"$python" "$here/prepare_gds.py" "$gds" "$out" "$top" "$slices" "$border_um" "$@" \
    || fail "could not prepare $gds"
[ "$(wc -l < "$out/slices.txt")" = "$slices" ] || fail "$out/slices.txt does not list $slices slices"

# one deck a slice, side by side
start=$SECONDS
pids=()
while read -r index cell x0 x1; do
    klayout -b -r "$deck" -rd input="$out/slice_$index.gds" -rd topcell="$cell" -rd top_cell="$cell" \
        -rd report="$out/slice_$index.lyrdb" -rd log="$out/slice_$index.deck.log" -rd run_mode=flat \
        -rd threads=1 -rd thr=1 -rd no_recommended=false \
        > "$out/slice_$index.log" 2>&1 &
    pids+=($!)
done < "$out/slices.txt"
failed=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    echo "slice $index: deck exit $status after $((SECONDS - start)) s, log $out/slice_$index.log"
    [ $status = 0 ] || { echo "FAIL slice $index: klayout ended with $status"; failed=1; }
    grep -q "completed in" "$out/slice_$index.deck.log" \
        || { echo "FAIL slice $index: the deck did not log its end"; failed=1; }
    grep -q "^Number of DRC errors for maximum rule set: [0-9][0-9]*$" "$out/slice_$index.log" \
        || { echo "FAIL slice $index: the deck printed no error count"; failed=1; }
done
[ $failed = 0 ] || fail "a deck did not end cleanly"

# every marker that touches a slice's own width, by rule
"$python" "$here/count_markers.py" "$out"
