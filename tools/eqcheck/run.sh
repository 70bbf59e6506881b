#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST WORK_DIR" >&2
    exit 2
fi
netlist=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${KIT_DIR:?KIT_DIR is not set}
stages=${RESULTS:?RESULTS is not set}/synth_stages
threads=${NUM_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}

# Work in the real folder, with every input one folder below
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries of every cell the layout may use
libraries=()
for vt in LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libraries+=("$kit/lib/NLDM/asap7sc7p5t_$group")
    done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_128x64; do
    libraries+=("$kit/lib/NLDM/$macro.lib")
done
lib_flags=()
liberty_list=""
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
    liberty_list+="${liberty_list:+, }'$library'"
done

# Write the reference without the scan outputs, which the RTL ties low
# The reference is read from the copy of the RTL that synthesis read, because rtl/ may have moved on since.
echo "eqcheck: writing the reference from $RESULTS/synth_rtl"
gatesyn ref --top heron_dir "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$RESULTS"/synth_rtl/*.sv

# Let an x of the RTL take any value only where the findings show that the RTL leaves one open
golden_x=free
if grep -qwE '^(x|undriven|full_case|parallel_case)' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, so its x may take any value"
fi

# Copy the netlist with scan_out turned into a plain wire
# EQCHECK_RENAME, pairs of instance names 'OLD NEW' split by ';', renames instances in the copy alone: a used spare flop
# keeps its spare name in the layout, and under the synthesized name of the register that it holds the synthesis
# hints pair the two. The logic is not changed. Each OLD has to be found once and each NEW not at all.
echo "eqcheck: copying $netlist without scan_out"
EQCHECK_RENAME=${EQCHECK_RENAME:-} python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import os, re, sys
text = open(sys.argv[1]).read()
start = text.index("module heron_dir")
header_end = text.index(";", start)
header = text[start:header_end]
header = re.sub(r",\s*\\?scan_out\b\s*(?=[,)])", "", header)
header = re.sub(r"\(\s*\\?scan_out\b\s*,", "(", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s+\[16:0\]\s+)scan_out\s*;", r"wire\1scan_out;", body, count=1)
if count != 1 or "scan_out" in header:
    sys.exit("eqcheck: scan_out was not found as a port of heron_dir")
for pair in filter(None, (item.strip() for item in os.environ["EQCHECK_RENAME"].split(";"))):
    words = pair.split()
    if len(words) != 2:
        sys.exit(f"eqcheck: the rename '{pair}' is not two names")
    old, new = words
    escaped = "\\" + new + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", new) else new
    if re.search(r"(?<![\w$\\])" + re.escape(escaped.strip()) + r"(?![\w$])", body):
        sys.exit(f"eqcheck: {new} already names something in the netlist")
    body, count = re.subn(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", lambda m: m.group(1) + escaped + m.group(2),
                          body, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck: instance {old} was found {count} times, not once")
    print(f"eqcheck: instance {old} is read as {new}")
open(sys.argv[2], "w").write(text[:start] + header + body)
PYTHON

# Take the synthesis stages as hints
cp -R "$stages" "$work/in/stages"

# Fill in the job
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# Prove, and pass on exit 0 alone
echo "eqcheck: proving $netlist against the RTL, at most $budget s"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
    2) echo "eqcheck: FAIL, no answer, which is no pass (see $work/eqcheck.log)" ;;
    *) echo "eqcheck: FAIL, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
