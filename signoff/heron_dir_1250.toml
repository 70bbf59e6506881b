include = "signoff/heron_dir_1250.limits.toml"
design = "designs/heron_dir_1250.json"

# Build folder and the layout under judgement (-D stage=4_place judges the placed design)
[vars]
results = "build/heron_dir_1250"
stage = "6_final"

# Built files
[files]
synth = "$results/1_synth.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

# Pins and outline of the 1.0 GHz grade
# The grade's abstract must be exchangeable with the 1.0 GHz grade's, so its pins, their order along each edge and its
# outline are compared with that grade's routed design from the same build.
[frozen]
start = "build/heron_dir/6_final.def"
keep = ["pins", "pin_order", "outline"]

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

# Spare gate moved
[[fault]]
name = "spare_moved"
build = "make fault-edit GRADE=heron_dir_1250 FAULT_EDIT=tests/faults/spare_moved.tcl"
command = "make spare-check GRADE=heron_dir_1250"
says = "spare_g10_xor moved from"
needs = ["build/heron_dir_1250/6_final.odb"]

# Spare input on a functional net
[[fault]]
name = "spare_input_connected"
build = "make fault-edit GRADE=heron_dir_1250 FAULT_EDIT=tests/faults/spare_input_connected.tcl"
command = "make spare-check GRADE=heron_dir_1250"
says = "spare_g20_nand_0/A is on rst_core_n"
needs = ["build/heron_dir_1250/6_final.odb"]

# Functional flop off its chain, with the spare flops passed over
[[fault]]
name = "flop_off_chain"
build = "make fault-edit GRADE=heron_dir_1250 FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "scripts/scan_shift.sh build/heron_dir_1250/6_final.v build/checks/heron_dir_1250/fault_scan"
says = "scan flops are on no chain"
needs = ["build/heron_dir_1250/6_final.odb", "build/heron_dir_1250/6_final.v"]

# Functional flop off its chain, seen by the floorplan and scan check on the final database
[[fault]]
name = "flop_off_chain_final_check"
build = "make fault-edit GRADE=heron_dir_1250 FAULT_EDIT=tests/faults/flop_off_chain.tcl"
command = "make final-check GRADE=heron_dir_1250"
says = "scan flops on no chain"
needs = ["build/heron_dir_1250/6_final.odb", "build/heron_dir_1250/2_floorplan.def"]
