#!/usr/bin/env bash
# Simulator hook
set -euo pipefail

usage() {
    echo "usage: $0 [-g] TOP FILE_LIST [+PLUSARG...]" >&2
    echo "  -g  gate-level netlist: cell timing paths and checks off" >&2
    exit 2
}

# Read the options
gates=0
if [ "${1:-}" = "-g" ]; then
    gates=1
    shift
fi
[ $# -ge 2 ] || usage
top=$1
file_list=$2
shift 2
[ -f "$file_list" ] || { echo "sim: file list $file_list is missing" >&2; exit 2; }
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}

# Run in four states from X
options=(--top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads")
if [ $gates -eq 1 ]; then
    options+=(-nospecify)
fi
echo "sim: poppy sim, top $top, files from $file_list"
exec poppy sim "${options[@]}" -f "$file_list" "$@"
