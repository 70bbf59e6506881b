#!/usr/bin/env bash
# Unit bench of the register block's reset crossings
# usage: scripts/unit_reset.sh [RTL_DIR] [+id=HEX]   (default rtl)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
source_dir=${1:-rtl}
shift $(( $# > 0 ? 1 : 0 ))
work=build/checks/unit
name=reset_crossing_$(echo "$source_dir" | tr '/' '_' | sed 's/^_*//')
mkdir -p "$work"

# List the register block's sources and the bench
list=$work/$name.f
: > "$list"
for module in sync_2ff reset_sync event_counter error_log control_regs ahb_regs; do
    file=$source_dir/$module.sv
    if [ "$module" = error_log ] && [ ! -e "$file" ]; then
        continue
    fi
    echo "$file" >> "$list"
done
echo tests/unit/reset_crossing_tb.sv >> "$list"
for file in $(cat "$list"); do
    [ -s "$file" ] || { echo "reset crossing: FAIL, $file is missing or empty"; exit 1; }
done

# Run the bench
echo "reset crossing: simulating $source_dir, log in $work/$name.log"
start=$(date +%s)
tools/sim.sh reset_crossing_tb "$list" "$@" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^reset crossing:' "$work/$name.log"
errors=$(grep -c 'reset crossing: FAIL ' "$work/$name.log")
if [ "$errors" -gt 0 ]; then
    echo "reset crossing: first failures"
    grep -E 'reset crossing: FAIL ' "$work/$name.log" | head -n 10
fi
echo "reset crossing: $seconds s"
if [ $status -ne 0 ] || ! grep -qE '^reset crossing: PASS' "$work/$name.log"; then
    echo "reset crossing: FAIL (exit $status, see $work/$name.log)"
    exit 1
fi
