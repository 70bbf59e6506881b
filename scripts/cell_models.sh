#!/usr/bin/env bash
# Cell models for gate-level simulation
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUTPUT.v" >&2
    exit 2
fi
output=$1
kit=${KIT_DIR:-}
if [ -z "$kit" ]; then
    kit=$(pwd -P)/build/kit/asap7
    [ -d "$kit" ] || kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
fi
models=$kit/verilog/stdcell
if [ ! -d "$models" ]; then
    echo "cells: FAIL, no cell models in $models" >&2
    exit 1
fi

# Copy the RVT models under every flavour name
# The kit models only the RVT cells, and the LVT and SLVT cells share their function. Flop outputs get 50 ps so that a
# flop behind a clock gate, whose edge comes a step later in a zero-delay run, cannot take its neighbour's new value.
echo "cells: writing $output from $models"
mkdir -p "$(dirname "$output")"
python3 - "$output" "$models"/asap7sc7p5t_*_RVT_*.v <<'PYTHON'
import re
import sys

output = sys.argv[1]
primitives = {}
modules = []
for path in sys.argv[2:]:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)

with open(output, "w") as out:
    out.write("`timescale 1ns/1ps\n")
    for primitive in primitives.values():
        out.write(primitive + "\n")
    for module in modules:
        if "altos_dff" in module:
            module = re.sub(r"^(\s*)buf\s*\(\s*(QN?)\s*,", r"\1buf #(0.05) (\2,", module, flags=re.M)
        for flavour in ("R", "L", "SL"):
            out.write(module.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour) + "\n")
print(f"cells: {len(modules)} cells in three flavours, {len(primitives)} primitives")
PYTHON
