#!/usr/bin/env bash
# Scan shift check
set -uo pipefail

if [ $# -gt 3 ]; then
    echo "usage: $0 [NETLIST.v [WORK_DIR [USED_SPARES]]]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
netlist=${1:-}
if [ -z "$netlist" ]; then
    netlist=build/heron_dir/6_final.v
fi
work=${2:-build/checks/scan}
used_spares=${3:-}

fail() {
    echo "scan: FAIL, $1"
    exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
if [ -n "$used_spares" ]; then
    [ -f "$used_spares" ] && [ -r "$used_spares" ] || fail "used-spare list $used_spares is missing or unreadable"
fi
mkdir -p "$work"
echo "scan: netlist $netlist, work folder $work"
if [ -n "$used_spares" ]; then
    echo "scan: used spares from $used_spares"
fi

# Prepare the cell models
scripts/cell_models.sh "$work/asap7_cells.v" || fail "no cell models"

# Trace every chain back from its scan output
# A chain runs from scan_out[i] through buffers and inverters to a scan flop's QN, from its SI to the flop before,
# and so on to scan_in[i]. The trace fixes each chain's length and inversion for the bench.
echo "scan: tracing the chains in $netlist"
python3 - "$netlist" "$work/scan_chains_pkg.sv" "$used_spares" <<'PYTHON'
import re
import sys

netlist, package, used_list = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()
module = re.search(r"^module\s+heron_dir\b.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit("scan: no module heron_dir in the netlist")
body = module.group(0)

# Read the scan ports and cell instances
widths = {}
for port in ("scan_in", "scan_out"):
    match = re.search(r"^\s*(?:input|output)\s*\[(\d+):0\]\s*" + port + r"\s*;", body, re.M)
    widths[port] = int(match.group(1)) + 1 if match else 0
outputs = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
driver = {}
pins_of = {}
cell_of = {}
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
for match in instance.finditer(body):
    cell, name, connections = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)}
    pins_of[name] = pins
    cell_of[name] = cell
    for pin, net in pins.items():
        if pin in outputs and net:
            driver[net] = (name, pin)

# Read the spares that an eco2 level used
used = set()
if used_list:
    with open(used_list) as source:
        used = {line.strip() for line in source if line.strip() and not line.strip().startswith("#")}

# Pass over the unused spare flops, which are on no chain until an ECO uses them
# A used spare flop is a functional scan flop and must be on a chain.
spare = re.compile(r"^spare_g\d+_flop_\d+$")
spare_flops = {name for name, cell in cell_of.items() if cell.startswith("SDFH") and spare.match(name)}
used_flops = spare_flops & used
spare_flops -= used
scan_flops = {name for name, cell in cell_of.items() if cell.startswith("SDFH")} - spare_flops
if used_list:
    spare_note = (f"{len(spare_flops)} unused spare flops passed over, "
                  f"{len(used_flops)} used spare flops among the scan flops")
else:
    spare_note = f"{len(spare_flops)} spare flops passed over"
print(f"scan: {len(cell_of)} cells, {len(scan_flops)} scan flops, {spare_note}, "
      f"{widths['scan_in']} scan inputs, {widths['scan_out']} scan outputs")

# Follow each chain to its input
faults = []
for name in sorted(name for name in used if spare.match(name) and name not in cell_of):
    faults.append(f"used spare flop {name} is not in the netlist")
if widths["scan_in"] != widths["scan_out"] or widths["scan_in"] == 0:
    faults.append(f"{widths['scan_in']} scan inputs against {widths['scan_out']} scan outputs")
chain_count = widths["scan_out"]
lengths = []
inversions = []
seen = {}
for chain in range(chain_count):
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    visited = set()
    end = None
    while end is None:
        if net == f"scan_in[{chain}]":
            end = "ok"
            break
        if net in visited or net not in driver:
            end = f"stops at net {net}, which nothing in the chain drives"
            break
        visited.add(net)
        name, pin = driver[net]
        cell = cell_of[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inverters += 1
            net = pins_of[name].get("SI", "")
        elif cell.startswith("BUF") or cell.startswith("HB"):
            net = pins_of[name].get("A", "")
        elif cell.startswith("INV") or cell.startswith("CKINV"):
            inverters += 1
            net = pins_of[name].get("A", "")
        else:
            end = f"stops at {cell} {name}"
    for flop in flops:
        if flop in seen:
            faults.append(f"flop {flop} sits on chains {seen[flop]} and {chain}")
        if flop in spare_flops:
            faults.append(f"chain {chain} holds {flop}, which is not on the used-spare list")
        seen[flop] = chain
    if end != "ok":
        faults.append(f"chain {chain} is broken: after {len(flops)} flops from scan_out[{chain}] it {end}")
    lengths.append(len(flops))
    inversions.append(inverters % 2)
    print(f"scan:   chain {chain}: {len(flops)} flops, {'inverting' if inverters % 2 else 'not inverting'}"
          + ("" if end == "ok" else ", BROKEN"))
missing = scan_flops - set(seen)
if missing:
    faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

# Write the chains for the bench
with open(package, "w") as out:
    out.write("// Scan chains of the netlist under test\n\n")
    out.write("package scan_chains;\n\n")
    out.write(f"  localparam int ChainCount = {chain_count};\n")
    out.write(f"  localparam int ChainLength [ChainCount] = '{{{', '.join(map(str, lengths))}}};\n")
    out.write(f"  localparam bit ChainInverts [ChainCount] = '{{{', '.join(map(str, inversions))}}};\n\n")
    out.write("endpackage\n")
for fault in faults:
    print(f"scan: structure FAIL, {fault}")
sys.exit(1 if faults else 0)
PYTHON
trace_status=$?
if [ $trace_status -gt 1 ] || [ ! -s "$work/scan_chains_pkg.sv" ]; then
    fail "the chains could not be traced"
fi

# Simulate the shift
# The bench still runs when the trace found a fault, so that the simulation shows what the fault does to the data.
{
    echo "$work/asap7_cells.v"
    ls tb/sram/*.v
    echo "$netlist"
    echo "$work/scan_chains_pkg.sv"
    echo tests/scan/scan_shift_tb.sv
} > "$work/files.f"
echo "scan: simulating, log in $work/sim.log"
tools/sim.sh -g scan_shift_tb "$work/files.f" > "$work/sim.log" 2>&1
sim_status=$?
grep -E '^scan:' "$work/sim.log"

# Decide
if [ $trace_status -ne 0 ]; then
    fail "the netlist's chains are not whole"
fi
if [ $sim_status -ne 0 ] || ! grep -qx 'scan: PASS' "$work/sim.log"; then
    fail "the simulation did not pass (exit $sim_status, see $work/sim.log)"
fi
echo "scan: PASS, $netlist shifts through every chain"
