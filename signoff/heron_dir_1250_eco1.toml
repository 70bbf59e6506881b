include = "signoff/heron_dir_1250_eco1.limits.toml"
design = "designs/heron_dir_1250_eco1.json"

# Build folder and the layout under judgement
[vars]
results = "build/heron_dir_1250_eco1"
stage = "6_final"

# Built files
# files.synth is the synthesized patched RTL, which the ECO'd netlist must equal.
[files]
synth = "$results/1_synth.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

# Start of the ECO
# The ECO starts from the grade's routed database as make rebuilds it. Fill cells are not start cells: the frozen
# check was seen to pass with the fill taken out of the final layout and with new fill placed in it.
[frozen]
start = "build/heron_dir_1250/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]

# ECO targets: no start cell moved or removed, and at most 600 cells added (1% of the placed cells)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 600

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
build = "make fault-edit GRADE=heron_dir_1250_eco1 FAULT_EDIT=tests/faults/start_cell_moved.tcl"
command = "make start-check GRADE=heron_dir_1250_eco1"
says = "Start cells changed"
needs = ["build/heron_dir_1250_eco1/6_final.odb", "build/heron_dir_1250_eco1/eco1_start_cells.txt"]

# Spare gate moved
[[fault]]
name = "spare_moved"
build = "make fault-edit GRADE=heron_dir_1250_eco1 FAULT_EDIT=tests/faults/spare_moved.tcl"
command = "make spare-check GRADE=heron_dir_1250_eco1"
says = "spare_g10_xor moved from"
needs = ["build/heron_dir_1250_eco1/6_final.odb"]

# Spare input on a functional net
[[fault]]
name = "spare_input_connected"
build = "make fault-edit GRADE=heron_dir_1250_eco1 FAULT_EDIT=tests/faults/spare_input_connected.tcl"
command = "make spare-check GRADE=heron_dir_1250_eco1"
says = "spare_g20_nand_0/A is on rst_core_n"
needs = ["build/heron_dir_1250_eco1/6_final.odb"]

# Functional flop off its chain, seen by the floorplan and scan check on the final database
[[fault]]
name = "flop_off_chain_final_check"
build = "make fault-edit GRADE=heron_dir_1250_eco1 FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "make final-check GRADE=heron_dir_1250_eco1"
says = "scan flops on no chain"
needs = ["build/heron_dir_1250_eco1/6_final.odb", "build/heron_dir_1250/2_floorplan.def"]

# Faults of the error log, planted in eco/eco1/rtl.patch since rtl/ is locked
# Log loaded from the return stage without the one-cycle staging (finding E1)
[[fault]]
patch = "tests/faults/eco1_log_unstaged.patch"
build = "make eco1-source"
fails = "bench:run/test=dir_errors*"

# Clear that loses an event arriving in the clearing cycle
[[fault]]
patch = "tests/faults/eco1_clear_misses_event.patch"
build = "make eco1-source"
fails = "bench:run/test=dir_errors*"

# Count and load a cycle late together, seen only from the return's absolute cycle
[[fault]]
patch = "tests/faults/eco1_event_late_with_counter.patch"
build = "make eco1-source"
fails = "bench:run/test=dir_errors*"

# Log clear abandoned by a fabric reset and replayed after it
[[fault]]
patch = "tests/faults/eco1_clear_replayed_after_fab_reset.patch"
build = "make eco1-source"
fails = "bench:run/test=resets*"
