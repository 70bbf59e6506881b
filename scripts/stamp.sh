#!/usr/bin/env bash
# Content stamp of a stage's inputs
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMP INPUT..." >&2
    exit 2
fi
stamp=$1
shift
stage=$(basename "$stamp" .hash)

# Hash every input file by content, folders file by file
digest=$(
    for input in "$@"; do
        if [ -d "$input" ]; then
            find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
        elif [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "stamp: $stage input $input is missing" >&2
            exit 1
        fi
    done | sha256sum | cut -d' ' -f1
)

# Touch the stamp only when the inputs changed, so make redoes the stage on content alone
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stamp: $stage inputs unchanged"
else
    echo "$digest" > "$stamp"
    echo "stamp: $stage inputs changed"
fi
