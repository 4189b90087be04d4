#!/usr/bin/env bash
# Copy of the frozen sources with a functional change's patches applied:
#   tree.sh NAME TREE
# The patches listed in eco/NAME/series (paths under eco/), else
# eco/NAME/*.patch in name order, apply with patch -p1 from the copy's
# root, and the cases are then generated again by the patched model, with
# the further case generators that eco/NAME/generate lists.
set -euo pipefail
name=$1
tree=$2

if [[ -f eco/$name/series ]]; then
    mapfile -t patches < <(grep -v '^#' eco/"$name"/series | sed '/^$/d; s|^|eco/|')
else
    patches=(eco/"$name"/*.patch)
fi

rm -rf "$tree"
mkdir -p "$tree"
cp -r rtl tb model tests "$tree"/
for patch_file in "${patches[@]}"; do
    patch -p1 --quiet --no-backup-if-mismatch -d "$tree" < "$patch_file"
done
find "$tree" -name '*.orig' -o -name '*.rej' | grep . && { echo "tree.sh: leftovers from patch" >&2; exit 1; }
(cd "$tree" && python3 model/gen_cases.py)
if [[ -f eco/$name/generate ]]; then
    grep -v '^#' eco/"$name"/generate | sed '/^$/d' | while read -r command; do
        (cd "$tree" && $command)
    done
fi
