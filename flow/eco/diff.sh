#!/usr/bin/env bash
# A functional ECO's patch from its working copy:
#   diff.sh TREE FOLDER...  > eco/NAME/PART.patch
# Compares each frozen FOLDER with the same folder in TREE, with the paths
# that tree.sh applies (patch -p1 from the copy's root). Generated cases
# are left out, since tree.sh makes them again.
set -uo pipefail
tree=$1
shift
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/a" "$scratch/b"
for folder in "$@"; do
    mkdir -p "$scratch/a/$(dirname "$folder")" "$scratch/b/$(dirname "$folder")"
    cp -r "$folder" "$scratch/a/$folder"
    cp -r "$tree/$folder" "$scratch/b/$folder"
done
cd "$scratch"
diff -ruN --exclude='*.hex' --exclude=__pycache__ --exclude='*.pyc' a b > diff.out
status=$?
sed -E -e '/^diff -ruN /d' -e 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' diff.out
[[ $status -le 1 ]]
