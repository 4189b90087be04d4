#!/usr/bin/env bash
# Run a flow stage only when the content of its inputs has changed.
#
#   stage.sh STAMP RESULT INPUT... -- COMMAND...
#
# STAMP holds the sha256 of the inputs that last built RESULT. An input may be
# a file or a folder (every file under it counts). The variables named in
# STAGE_SETTINGS count as inputs too.
set -euo pipefail

stamp=$1
result=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

work=$(dirname "$stamp")
files=()
for input in "${inputs[@]}"; do
    if [[ -d $input ]]; then
        while IFS= read -r -d '' file; do
            files+=("$file")
        done < <(find "$input" -type f -print0 | sort -z)
    elif [[ -f $input ]]; then
        files+=("$input")
    else
        echo "stage.sh: missing input $input" >&2
        exit 2
    fi
done

digest=$(
    {
        for file in "${files[@]}"; do
            # Files in the stage's own work folder go by their name there, so
            # that a renamed or moved work folder keeps its results.
            printf '%s %s\n' "${file#"$work"/}" "$(sha256sum < "$file" | cut -d' ' -f1)"
        done
        for name in ${STAGE_SETTINGS:-}; do
            printf '%s=%s\n' "$name" "${!name:-}"
        done
    } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .sha256)
if [[ -f $stamp && -e $result && $(cat "$stamp") == "$digest" ]]; then
    echo "$name: inputs unchanged, keeping $result"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$SECONDS
"$@"
if [[ ! -e $result ]]; then
    echo "stage.sh: $name finished without $result" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "$name: built $result in $((SECONDS - start)) s"
