#!/usr/bin/env bash
# Withdrawn macro check
set -uo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
    echo "usage: $0 NETLIST|DEF|GDS..." >&2
    exit 2
fi

# Check each file in turn
failed=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "withdrawn: FAIL $file is missing"
        failed=1
        continue
    fi
    if [ ! -s "$file" ]; then
        echo "withdrawn: FAIL $file is empty"
        failed=1
        continue
    fi
    case $file in
        *.gz) count=$(zcat "$file" | grep -a -c -e "$withdrawn") ;;
        *) count=$(grep -a -c -e "$withdrawn" "$file") ;;
    esac
    if [ "$count" -gt 0 ]; then
        echo "withdrawn: FAIL $file names $withdrawn on $count line(s)"
        failed=1
    else
        echo "withdrawn: ok $file"
    fi
done

if [ $failed -ne 0 ]; then
    echo "withdrawn: FAIL"
    exit 1
fi
echo "withdrawn: PASS, no $withdrawn in $# file(s)"
