#!/usr/bin/env bash
# Unit bench of the saturating event counter
# usage: scripts/unit_counter.sh [COUNTER_SOURCE]   (default rtl/event_counter.sv)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
source_file=${1:-rtl/event_counter.sv}
work=build/checks/unit
mkdir -p "$work"
list=$work/event_counter.f
printf '%s\n' "$source_file" tests/unit/event_counter_tb.sv > "$list"
for file in $(cat "$list"); do
    [ -s "$file" ] || { echo "counter: FAIL, $file is missing or empty"; exit 1; }
done
echo "counter: simulating $source_file, log in $work/event_counter.log"
tools/sim.sh event_counter_tb "$list" > "$work/event_counter.log" 2>&1
status=$?
grep -E 'counter:' "$work/event_counter.log"
if [ $status -ne 0 ] || ! grep -qE '^counter: PASS' "$work/event_counter.log"; then
    echo "counter: FAIL (exit $status, see $work/event_counter.log)"
    exit 1
fi
