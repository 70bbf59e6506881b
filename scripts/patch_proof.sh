#!/usr/bin/env bash
# Patch netlist proof
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 PATCH_NETLIST WORK_DIR" >&2
    exit 2
fi
trap 'echo "patch_proof: FAIL, line $LINENO exited with $?"' ERR

fail() {
    echo "patch_proof: FAIL, $1"
    exit 1
}

# Check the inputs
root=$(cd "$(dirname "$0")/.." && pwd -P)
reference=$root/scripts/patch_proof/inject_reference.v
[ -s "$1" ] || fail "patch netlist $1 is missing or empty"
[ -s "$reference" ] || fail "reference $reference is missing or empty"
command -v yosys > /dev/null || fail "yosys is not on PATH"
patch=$(cd "$(dirname "$1")" && pwd -P)/$(basename "$1")
kit=${KIT_DIR:-$root/build/kit/asap7}
liberty_dir=$kit/lib/NLDM
[ -d "$liberty_dir" ] || fail "no Liberty folder $liberty_dir"

# Make the work folder
# The uncompressed Liberty files come to about 45 MB.
work=$(realpath -m "$2")
mkdir -p "$work"
echo "patch_proof: patch $patch, work folder $work"
echo "patch_proof: $(yosys -V)"

# Uncompress the LVT SS libraries
mkdir -p "$work/lib"
declare -A liberty
for group in SEQ SIMPLE AO OA INVBUF; do
    matches=("$liberty_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*)
    [ ${#matches[@]} -eq 1 ] && [ -s "${matches[0]}" ] ||
        fail "expected one $group LVT SS library in $liberty_dir, found ${matches[*]}"
    case ${matches[0]} in
        *.lib.gz)
            liberty[$group]=$work/lib/$(basename "${matches[0]}" .gz)
            echo "patch_proof: uncompressing $(basename "${matches[0]}")"
            gzip -dc "${matches[0]}" > "${liberty[$group]}"
            ;;
        *.lib)
            liberty[$group]=${matches[0]}
            echo "patch_proof: reading $(basename "${matches[0]}") in place"
            ;;
        *)
            fail "unknown library format ${matches[0]}"
            ;;
    esac
done

# Write the commands that read the cells and the patch
# FLOP_OPTION is -lib to read the scan flop as a black box, or -ignore_miss_func to read its function.
read_patch() {
    echo "read_liberty $1 ${liberty[SEQ]}"
    for group in SIMPLE AO OA INVBUF; do
        echo "read_liberty -ignore_miss_func ${liberty[$group]}"
    done
    echo "read_verilog $patch"
    echo "hierarchy -check -top inject_patch"
}

# Write the combinational proof
cat > "$work/combinational.ys" <<EOF
# Next-state proof with the armed flop cut

# Read the cells, the flop as a black box, and the patch
$(read_patch -lib)

# Cut the armed flop
# Its QN becomes a free input and its D an output, so every other cell must be combinational.
select -assert-count 1 inject_patch/c:inject_armed
expose -input inject_patch/w:inject_armed_n_net
expose inject_patch/w:armed_next_net
delete inject_patch/c:inject_armed
flatten
opt_clean
select -assert-none inject_patch/t:*_ASAP7_75t_*
design -stash patch

# Read the reference
read_verilog $reference
hierarchy -check -top inject_next_reference
proc
opt_clean
design -copy-from patch -as inject_patch inject_patch

# Prove the next-state functions
miter -equiv -flatten -make_assert inject_next_reference inject_patch miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
EOF

# Write the sequential proof
cat > "$work/sequential.ys" <<EOF
# Sequential proof with the armed flop

# Read the cells, the flop included, and the patch
$(read_patch -ignore_miss_func)
flatten
opt_clean
select -assert-none inject_patch/t:*_ASAP7_75t_*
design -stash patch

# Read the reference
read_verilog $reference
hierarchy -check -top inject_reference
proc
flatten
opt_clean
design -copy-from patch -as inject_patch inject_patch

# Prove from an unknown state
# Both start unknown, take a core reset in the first cycle and then run 24 cycles of free inputs.
miter -equiv -flatten -make_assert inject_reference inject_patch miter
hierarchy -top miter
sat -verify -prove-asserts -seq 25 -prove-skip 1 -set-init-undef -enable_undef -set-def-inputs -set-at 1 in_scan_mode 0 -set-at 1 in_scan_en 0 -set-at 1 in_core_reset_second_n 1 miter
EOF

# Run one proof and read its outcome
# Yosys runs with TMPDIR=/tmp and a terminal type other than dumb, since its abc step can hang otherwise.
prove() {
    local name=$1
    local log=$work/$name.log
    local start=$SECONDS
    local status=0
    echo "patch_proof: running the $name proof, log in $log"
    rm -f "$log"
    TERM=xterm TMPDIR=/tmp yosys -q -l "$log" -s "$work/$name.ys" > "$work/$name.out" 2>&1 || status=$?
    if [ ! -s "$log" ]; then
        echo "patch_proof: FAIL, $name proof wrote no log (exit $status)"
        return 1
    fi
    grep -E 'ERROR:|^SAT proof finished' "$log" | sed -e 's/.*ERROR:/ERROR:/' -e "s/^/patch_proof: $name: /" || true
    if [ $status -ne 0 ]; then
        echo "patch_proof: FAIL, $name proof exited with $status after $((SECONDS - start)) s"
        return 1
    fi
    if [ "$(grep -c '^SAT proof finished' "$log")" -ne 1 ] ||
        ! grep -qx 'SAT proof finished - no model found: SUCCESS!' "$log"; then
        echo "patch_proof: FAIL, $name proof has no success line"
        return 1
    fi
    echo "patch_proof: $name proof passed in $((SECONDS - start)) s"
}

# Run both proofs
failed=0
prove combinational || failed=1
prove sequential || failed=1

if [ $failed -ne 0 ]; then
    echo "patch_proof: FAIL"
    exit 1
fi
echo "patch_proof: PASS"
