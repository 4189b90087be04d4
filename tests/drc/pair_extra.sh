#!/usr/bin/env bash
# signoff's drc on the partition with the kit's extra rules on: the
# partition's sign-off configuration, written to the build folder without its
# [decks] extra_rules = false, run with --only drc. This is signoff's own
# check. The partition's sign-off may leave the kit's extra rules out (over
# 10,000 cells); the top's drc takes the partition as a black box that
# passed in that run, so this run is the one that judges the partition's
# inside by the extra rules.
#
#   tests/drc/pair_extra.sh [--out DIR] [-j N] [--config NAME]

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/drc/rx_pair_signoff
jobs=6
name=rx_pair
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        -j) jobs=$2; shift 2 ;;
        --config) name=$2; shift 2 ;;
        *) echo "FAIL unknown argument $1"; exit 1 ;;
    esac
done

command -v signoff > /dev/null || { echo "FAIL signoff is not on PATH"; exit 1; }
config_dir=build/drc/config
mkdir -p "$config_dir"
config=$config_dir/$name.toml
# the one line that leaves the extra rules out, and nothing else
grep -c "^extra_rules = false$" "signoff/$name.toml" | grep -qx 1 \
    || { echo "FAIL signoff/$name.toml has no single 'extra_rules = false' line"; exit 1; }
{
    echo "# written by tests/drc/pair_extra.sh from signoff/$name.toml, with the extra rules on"
    grep -v "^extra_rules = false$" "signoff/$name.toml"
} > "$config"

signoff run "$config" --only drc -j "$jobs" --out "$out" | tee "$out.log"
status=${PIPESTATUS[0]}
# --only gives SIGNOFF PARTIAL at best; the drc line itself must pass and
# must not say that the extra rules were left out
grep -q "^PASS  drc" "$out.log" || { echo "FAIL drc did not pass"; exit 1; }
if grep -q "extra rules were not run" "$out.log"; then
    echo "FAIL the extra rules were left out"
    exit 1
fi
exit $status
