#!/usr/bin/env bash
# Threshold voltage share
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 NETLIST.v" >&2
    exit 2
fi
netlist=$1
limit_pct=28

# Count standard cells by flavour suffix
# The share counts the spare cells among all cells, and is also given without them.
awk -v limit="$limit_pct" '
    match($1, /_ASAP7_75t_(L|R|SL|SRAM)$/) {
        flavour = substr($1, RSTART + 11)
        count[flavour]++
        total++
        if ($2 ~ /^spare_g[0-9]+_/) {
            spares++
        } else {
            functional[flavour]++
        }
    }
    END {
        if (total == 0) {
            print "vt: FAIL, no standard cell found"
            exit 1
        }
        for (flavour in count) {
            printf "vt: %-4s %7d cells  %5.1f%%\n", flavour, count[flavour], 100 * count[flavour] / total
        }
        share = 100 * count["SL"] / total
        printf "vt: SLVT share %.2f%% of %d cells, limit %d%%\n", share, total, limit
        printf "vt: SLVT share %.2f%% of %d cells without the %d spare cells\n", \
            100 * functional["SL"] / (total - spares), total - spares, spares
        if (share > limit) {
            print "vt: FAIL"
            exit 1
        }
        print "vt: PASS"
    }
' "$netlist"
