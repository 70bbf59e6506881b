include = "signoff/heron_dir_1250_eco2.limits.toml"
design = "designs/heron_dir_1250_eco2.json"

# Build folder and the layout under judgement
[vars]
results = "build/heron_dir_1250_eco2"
stage = "6_final"

# Built files
# files.synth is the synthesized eco2-patched RTL, which the ECO'd netlist must equal.
[files]
synth = "$results/1_synth.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

# Start of the metal-only ECO
# The ECO starts from the eco1 level's routed database as make rebuilds it. Every cell, the fill included, keeps its
# master, place and orientation, and the power straps on M8 and M9 with the vias between them stay as they are.
[frozen]
start = "build/heron_dir_1250_eco1/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# ECO targets: no cell added, removed, moved or resized, and the rerouted nets bounded as the specification derives
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 136

# Modes
[[mode]]
name = "func"
sdc = ["constraints/heron_dir_1250.func.sdc"]

# The shift mode runs both clocks at 10 ns in either grade, so the grades share one file.
[[mode]]
name = "shift"
sdc = ["constraints/heron_dir.shift.sdc"]

# Macros, from the run-time kit copy without the withdrawn shape
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/asap7/lef/fakeram_256x64.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/kit/asap7/lef/fakeram7_256x32.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/asap7/lef/fakeram7_128x64.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/sram/fakeram7_128x64.v"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync in each domain; in the other domain assertion and release act through one register (core_reset_seen, fab_in_reset), and ahb_hreadyout alone also takes the assertion at an edge that would end an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_toggle", "u_ahb_regs.u_control.acknowledge_toggle"]
reason = "request and acknowledge toggles of the AHB handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_offset", "u_ahb_regs.request_write", "u_ahb_regs.request_wdata", "u_ahb_regs.u_control.read_data"]
reason = "cleared by no reset and held stable from the request toggle until the acknowledge returns; the core end takes no request while it sees either reset"

# Bus fields the slave does not decode
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hwdata"]
reason = "every access is taken as a word, SEQ and NONSEQ alike, and only CONTROL bit 0 stores write data"

# Start cell moved by the ECO
[[fault]]
name = "start_cell_moved"
build = "make fault-edit GRADE=heron_dir_1250_eco2 FAULT_EDIT=tests/faults/start_cell_moved.tcl"
command = "make start-check GRADE=heron_dir_1250_eco2"
says = "Start cells changed"
needs = ["build/heron_dir_1250_eco2/6_final.odb", "build/heron_dir_1250_eco2/eco2_start_cells.txt"]

# Unused spare moved
[[fault]]
name = "spare_moved"
build = "make fault-edit GRADE=heron_dir_1250_eco2 FAULT_EDIT=tests/faults/spare_moved.tcl"
command = "make spare-check GRADE=heron_dir_1250_eco2"
says = "spare_g10_xor moved from"
needs = ["build/heron_dir_1250_eco2/6_final.odb", "build/heron_dir_1250_eco2/eco2_used_spares.txt"]

# Unused spare input on a functional net
[[fault]]
name = "spare_input_connected"
build = "make fault-edit GRADE=heron_dir_1250_eco2 FAULT_EDIT=tests/faults/spare_input_connected.tcl"
command = "make spare-check GRADE=heron_dir_1250_eco2"
says = "spare_g20_nand_0/A is on rst_core_n"
needs = ["build/heron_dir_1250_eco2/6_final.odb", "build/heron_dir_1250_eco2/eco2_used_spares.txt"]

# Functional flop off its chain, with the used spare flop on a chain
[[fault]]
name = "flop_off_chain"
build = "make fault-edit GRADE=heron_dir_1250_eco2 FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "scripts/scan_shift.sh build/heron_dir_1250_eco2/6_final.v build/checks/heron_dir_1250_eco2/fault_scan build/heron_dir_1250_eco2/eco2_used_spares.txt"
says = "scan flops are on no chain"
needs = ["build/heron_dir_1250_eco2/6_final.odb", "build/heron_dir_1250_eco2/6_final.v", "build/heron_dir_1250_eco2/eco2_used_spares.txt"]

# Functional flop off its chain, seen by the floorplan and scan check
[[fault]]
name = "flop_off_chain_final_check"
build = "make fault-edit GRADE=heron_dir_1250_eco2 FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "make final-check GRADE=heron_dir_1250_eco2"
says = "scan flops on no chain"
needs = ["build/heron_dir_1250_eco2/6_final.odb", "build/heron_dir_1250_eco2/eco2_used_spares.txt", "build/heron_dir_1250/2_floorplan.def"]

# Faults of the error injection, planted in eco/eco2/rtl.patch since rtl/ is locked
# Armed cleared a cycle late, so a return one cycle behind the injected one is injected too (finding M1)
[[fault]]
patch = "tests/faults/eco2_armed_clears_late.patch"
build = "make eco2-source"
fails = "bench:run/test=inject*"

# Injected term reaching the response's directory error
[[fault]]
patch = "tests/faults/eco2_inject_reaches_response.patch"
build = "make eco2-source"
fails = "bench:run/test=inject*"

# Armed not cleared by a core reset
[[fault]]
patch = "tests/faults/eco2_armed_kept_by_core_reset.patch"
build = "make eco2-source"
fails = "bench:run/test=inject*"

# The return's clear winning over a write at the sampling edge
[[fault]]
patch = "tests/faults/eco2_write_loses_at_sample.patch"
build = "make eco2-source"
fails = "bench:run/test=inject*"
