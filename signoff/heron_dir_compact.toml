include = "signoff/heron_dir_compact.limits.toml"
design = "designs/heron_dir_compact.json"

# Build folder and the layout under judgement (-D stage=4_place judges the placed design)
[vars]
results = "build/heron_dir_compact"
stage = "6_final"

# Built files
# files.synth is the synthesized eco2-patched RTL, which the derivative's netlist must equal.
[files]
synth = "$results/1_synth.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/heron_dir.func.sdc"]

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

# Spare gate moved
[[fault]]
name = "spare_moved"
build = "make fault-edit GRADE=heron_dir_compact FAULT_EDIT=tests/faults/spare_moved.tcl"
command = "make spare-check GRADE=heron_dir_compact"
says = "spare_g10_xor moved from"
needs = ["build/heron_dir_compact/6_final.odb"]

# Spare input on a functional net
[[fault]]
name = "spare_input_connected"
build = "make fault-edit GRADE=heron_dir_compact FAULT_EDIT=tests/faults/spare_input_connected.tcl"
command = "make spare-check GRADE=heron_dir_compact"
says = "spare_g20_nand_0/A is on rst_core_n"
needs = ["build/heron_dir_compact/6_final.odb"]

# Functional flop off its chain, with the spare flops passed over
[[fault]]
name = "flop_off_chain"
build = "make fault-edit GRADE=heron_dir_compact FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "scripts/scan_shift.sh build/heron_dir_compact/6_final.v build/checks/heron_dir_compact/fault_scan"
says = "scan flops are on no chain"
needs = ["build/heron_dir_compact/6_final.odb", "build/heron_dir_compact/6_final.v"]

# Functional flop off its chain, seen by the floorplan and scan check on the final database
[[fault]]
name = "flop_off_chain_final_check"
build = "make fault-edit GRADE=heron_dir_compact FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "make final-check GRADE=heron_dir_compact"
says = "scan flops on no chain"
needs = ["build/heron_dir_compact/6_final.odb", "build/heron_dir_compact/2_floorplan.def", "build/heron_dir/2_floorplan.def"]

# Line-data pin moved off the 1.0 GHz grade's x, seen by the floorplan and scan check
[[fault]]
name = "line_pin_moved"
build = "make fault-edit GRADE=heron_dir_compact FAULT_EDIT=scripts/faults/line_pin_moved.tcl"
command = "make final-check GRADE=heron_dir_compact"
says = "FAIL line-pins: 1 pins moved"
needs = ["build/heron_dir_compact/6_final.odb", "build/heron_dir_compact/2_floorplan.def", "build/heron_dir/2_floorplan.def"]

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
