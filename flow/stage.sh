#!/usr/bin/env bash
# usage: flow/stage.sh KEY_FILE OUTPUT SETTINGS INPUT... -- COMMAND...
set -euo pipefail

key_file=$1
output=$2
settings=$3
shift 3

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

# File dates mean nothing in a fresh checkout, so the key is a hash of the
# inputs' contents, the settings and the keys of upstream stages.
key=$({
    printf '%s\n' "$settings"
    for input in "${inputs[@]}"; do
        if [[ ! -f $input ]]; then
            echo "stage.sh: missing input $input" >&2
            exit 2
        fi
        printf '%s ' "$input"
        sha256sum < "$input"
    done
} | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $key_file && $(cat "$key_file") == "$key" ]]; then
    echo "stage.sh: $output is up to date"
    exit 0
fi

mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
"$@"
if [[ ! -f $output ]]; then
    echo "stage.sh: $output was not written" >&2
    exit 1
fi
echo "$key" > "$key_file"
