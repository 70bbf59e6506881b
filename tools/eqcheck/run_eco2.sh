#!/usr/bin/env bash
# Equivalence of an eco2 level's netlist with the eco2-patched RTL, from any state
# The eco2 patch has one register, the armed flag, held by a used spare flop that keeps its spare name. The copy that
# the checker reads gives that flop the name synthesis gave the armed register, so that the synthesis hints pair them.
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST WORK_DIR" >&2
    exit 2
fi
results=${RESULTS:?RESULTS is not set}
used=$results/eco2_used_spares.txt
synthesized=$results/1_synth.v

spares=$(grep -E '^spare_g[0-9]+_flop_[0-9]+$' "$used" || true)
if [ "$(printf '%s' "$spares" | grep -c .)" -ne 1 ]; then
    echo "eqcheck: $used names $(printf '%s' "$spares" | grep -c .) used spare flops, not one" >&2
    exit 4
fi
registers=$(grep -oE '\\u_ahb_regs\.u_control\.inject_armed\$[^ ]*' "$synthesized" | sort -u || true)
if [ "$(printf '%s' "$registers" | grep -c .)" -ne 1 ]; then
    echo "eqcheck: $synthesized holds $(printf '%s' "$registers" | grep -c .) armed registers, not one" >&2
    exit 4
fi
EQCHECK_RENAME="$spares ${registers#\\}" exec "$(dirname "$0")/run.sh" "$@"
