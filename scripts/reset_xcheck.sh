#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

usage() {
    echo "usage: $0 [rtl | rtl=DIR | NETLIST.v]..." >&2
    echo "  rtl       the RTL of design.json (the default)" >&2
    echo "  rtl=DIR   the same files taken from DIR" >&2
    echo "  NETLIST.v a gate-level netlist with the kit's cell models" >&2
    exit 2
}
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
[ "${1:-}" = "-h" ] && usage
targets=("$@")
[ ${#targets[@]} -gt 0 ] || targets=(rtl)
work=build/checks/reset
design=${DESIGN_JSON:-design.json}
bench=${RESET_BENCH:-tests/reset/reset_xcheck_tb.sv}
mkdir -p "$work"

# Check one design
run() {
    local target=$1
    local name gates=()
    local list
    case $target in
        rtl | rtl=*)
            local folder=rtl
            [ "$target" = rtl ] || folder=${target#rtl=}
            name=rtl_$(echo "$folder" | tr '/' '_')
            list=$work/$name.f
            ls tb/cells/*.v tb/sram/*.v > "$list"
            python3 -c 'import json, os, sys
for path in json.load(open(sys.argv[2]))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))' "$folder" "$design" >> "$list" || return 1
            ;;
        *)
            name=netlist_$(basename "$target" .v)
            list=$work/$name.f
            gates=(-g)
            scripts/cell_models.sh "$work/asap7_cells.v" || return 1
            { echo "$work/asap7_cells.v"; ls tb/sram/*.v; echo "$target"; } > "$list"
            ;;
    esac
    echo "$bench" >> "$list"
    while read -r file; do
        if [ ! -s "$file" ]; then
            echo "xcheck: FAIL $target, $file is missing or empty"
            return 1
        fi
    done < "$list"

    # Simulate from X
    echo "xcheck: simulating $target, log in $work/$name.log"
    tools/sim.sh "${gates[@]}" reset_xcheck_tb "$list" > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^xcheck:' "$work/$name.log"
    if [ $status -ne 0 ] || ! grep -qx 'xcheck: PASS' "$work/$name.log"; then
        echo "xcheck: FAIL $target (exit $status, see $work/$name.log)"
        return 1
    fi
    echo "xcheck: ok $target"
}

failed=0
for target in "${targets[@]}"; do
    run "$target" || failed=1
done
if [ $failed -ne 0 ]; then
    echo "xcheck: FAIL"
    exit 1
fi
echo "xcheck: PASS, ${#targets[@]} design(s) free of X on control outputs"
