# Heron-DIR build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Speed grades and their ECO levels
# heron_dir is the 1.0 GHz grade and heron_dir_1250 the 1.25 GHz grade of the same block. Each grade has two ECO
# levels: heron_dir_eco1 and heron_dir_1250_eco1 add the uncorrectable-error log to the grade's routed database, and
# heron_dir_eco2 and heron_dir_1250_eco2 add error injection to the eco1 level's routed database in metal alone.
# heron_dir_compact is a new base with the eco2 function at the 1.0 GHz grade's clock, on the released width and 85% of
# the released die area.
# GRADE picks the level that a target builds; make signoff and make ci take all seven unless GRADE is given.
GRADES := heron_dir heron_dir_1250
ECO1_LEVELS := heron_dir_eco1 heron_dir_1250_eco1
ECO2_LEVELS := heron_dir_eco2 heron_dir_1250_eco2
ECO_LEVELS := $(ECO1_LEVELS) $(ECO2_LEVELS)
COMPACT_LEVELS := heron_dir_compact
LEVELS := $(GRADES) $(ECO_LEVELS) $(COMPACT_LEVELS)
GRADE ?= heron_dir
ifeq ($(filter $(GRADE),$(LEVELS)),)
$(error GRADE must be one of $(LEVELS))
endif
SIGNOFF_CONFIG := signoff/$(GRADE).toml
ECO_LEVEL := $(filter $(GRADE),$(ECO_LEVELS))
ECO2_LEVEL := $(filter $(GRADE),$(ECO2_LEVELS))
COMPACT_LEVEL := $(filter $(GRADE),$(COMPACT_LEVELS))
BASE_GRADE := $(if $(COMPACT_LEVEL),heron_dir,$(patsubst %_eco1,%,$(patsubst %_eco2,%,$(GRADE))))

# Build folders
# Name build/ by its real path, because the equivalence checker refuses a path through a symbolic link.
BUILD := $(shell mkdir -p build && cd build && pwd -P)
RESULTS := $(BUILD)/$(GRADE)
LOGS := $(RESULTS)/logs
KIT_DIR := $(BUILD)/kit/asap7
export NUM_THREADS FLOW_HOME GRADE RESULTS KIT_DIR

# The layout scripts and checks read the grade's constraints and cell rules from GRADE, so an ECO level and the compact
# derivative hand them their grade.
TOOL_GRADE := GRADE=$(BASE_GRADE)

include tools/tools.mk
include tools/eco1.mk
include tools/eco2.mk

# Stage inputs
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(BASE_GRADE).func.sdc
STAGE_SCRIPTS := flow/floorplan.tcl flow/floorplan_compact.tcl flow/scan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/eco.tcl flow/eco1.tcl \
	flow/eco2.tcl flow/eco_common.tcl flow/views.tcl flow/edits.tcl
LAYOUT_COMMON := $(filter-out $(STAGE_SCRIPTS),$(sort $(wildcard flow/*.tcl))) scripts/spares.py $(FUNC_SDC) $(LAYOUT_INPUTS)

# Pins of the 1.25 GHz grade
# The grade takes every pin's shape and place from the 1.0 GHz grade's floorplan, so that the two abstracts can be
# exchanged, and its sign-off compares them with the 1.0 GHz grade's routed design.
REFERENCE := $(BUILD)/heron_dir
ifeq ($(GRADE),heron_dir_1250)
PIN_SOURCE := $(REFERENCE)/2_floorplan.def
export PIN_SOURCE
VIEWS_REFERENCE := $(REFERENCE)
$(PIN_SOURCE): FORCE
	$(MAKE) GRADE=heron_dir floorplan
$(REFERENCE)/eco.done: FORCE
	$(MAKE) GRADE=heron_dir eco
$(REFERENCE)/views.done: FORCE
	$(MAKE) GRADE=heron_dir views
else ifneq ($(COMPACT_LEVEL),)
# The compact derivative keeps the 1.0 GHz grade's north and south pins and their order on every edge.
PIN_SOURCE := $(REFERENCE)/2_floorplan.def
export PIN_SOURCE
VIEWS_REFERENCE :=
$(PIN_SOURCE): FORCE
	$(MAKE) GRADE=heron_dir floorplan
else
PIN_SOURCE :=
unexport PIN_SOURCE
VIEWS_REFERENCE :=
endif

# Patched copy that an ECO level or the compact derivative reads
PATCHED_LEVEL := $(ECO_LEVEL)$(COMPACT_LEVEL)
ECO_COPY := $(if $(ECO2_LEVEL)$(COMPACT_LEVEL),eco2,eco1)
ECO_SOURCE := $(BUILD)/$(ECO_COPY)/src

# Sources of the four-state reset check
RESET_RTL := rtl
RESET_CHECK_ENV :=
ifneq ($(PATCHED_LEVEL),)
RESET_RTL := rtl=$(ECO_SOURCE)/rtl
RESET_CHECK_ENV := DESIGN_JSON=designs/$(GRADE).json RESET_BENCH=$(ECO_SOURCE)/tests/reset/reset_xcheck_tb.sv
endif

# Grade under an ECO level
# An eco1 level starts from its grade's routed database and an eco2 level from the eco1 level's. The abstract of
# either is compared pin by pin with the grade's.
CORE_PERIOD_PS := $(if $(filter heron_dir_1250,$(BASE_GRADE)),800,1000)
ifneq ($(ECO_LEVEL),)
GRADE_BUILD := $(BUILD)/$(BASE_GRADE)
VIEWS_REFERENCE := $(GRADE_BUILD)
$(GRADE_BUILD)/eco.done: FORCE
	$(MAKE) GRADE=$(BASE_GRADE) eco
$(GRADE_BUILD)/views.done: FORCE
	$(MAKE) GRADE=$(BASE_GRADE) views
ifneq ($(ECO2_LEVEL),)
ECO1_BUILD := $(BUILD)/$(BASE_GRADE)_eco1
FINAL_DONE := $(RESULTS)/eco2.done
START_CELLS := $(RESULTS)/eco2_start_cells.txt
USED_SPARES := $(RESULTS)/eco2_used_spares.txt
$(ECO1_BUILD)/eco1.done: FORCE
	$(MAKE) GRADE=$(BASE_GRADE)_eco1 eco1
else
FINAL_DONE := $(RESULTS)/eco1.done
START_CELLS := $(RESULTS)/eco1_start_cells.txt
USED_SPARES :=
endif
else
FINAL_DONE := $(RESULTS)/eco.done
USED_SPARES :=
endif
# Used spares are functional cells, which the checks that pass over spares by name must count.
export USED_SPARES
STAMP := scripts/stamp.sh

.PHONY: all kit synth floorplan scan place cts route eco eco1 eco1-source eco1-patch eco2 eco2-source gds views equivalence \
	check-floorplan final-check check-views \
	clock-report scan-shift reset-check vt-share spare-check start-check patch-proof fault-edit path-classes picture spare-map band-budget power-parts drop-regions congestion-map unit-counter unit-reset model ci ci-layout ci-layout-compact $(CI_FUNCTION) signoff signoff-grade signoff-scripts clean FORCE
all: gds views

# Run-time copy of the kit without the withdrawn macro
kit: $(KIT_DIR)/.made

$(BUILD)/kit/kit.hash: FORCE
	@$(STAMP) $@ scripts/make_kit.sh $(FLOW_HOME)/platforms/asap7

$(KIT_DIR)/.made: $(BUILD)/kit/kit.hash
	scripts/make_kit.sh $(KIT_DIR)
	cp $< $@

# Patched copies of the sources for the ECO levels
# The ECOs leave rtl/, tb/, model/ and tests/ as released. Their changes are patches that are applied to a copy, which
# the ECO levels' synthesis, bench, mutants and own checks read. The eco2 copy takes eco1's patches and then its own,
# so eco/eco1/ stays as released too.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco1/reset_bench.patch
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/bench.patch eco/eco2/reset_bench.patch
eco1-source: $(BUILD)/eco1/source.done
eco2-source: $(BUILD)/eco2/source.done

$(BUILD)/eco1/source.hash: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) rtl tb model tests

$(BUILD)/eco2/source.hash: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO2_PATCHES) rtl tb model tests

$(BUILD)/eco1/source.done: $(BUILD)/eco1/source.hash
	rm -rf $(BUILD)/eco1/src
	mkdir -p $(BUILD)/eco1/src
	cp -R rtl tb model tests $(BUILD)/eco1/src/
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -d $(BUILD)/eco1/src -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	cp $< $@

$(BUILD)/eco2/source.done: $(BUILD)/eco2/source.hash
	rm -rf $(BUILD)/eco2/src
	mkdir -p $(BUILD)/eco2/src
	cp -R rtl tb model tests $(BUILD)/eco2/src/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -d $(BUILD)/eco2/src -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	cp $< $@

ifeq ($(PATCHED_LEVEL),)
# Synthesis
synth: $(RESULTS)/synth.done

$(RESULTS)/synth.hash: $(KIT_DIR)/.made FORCE
	@$(STAMP) $@ $(RTL) $(FUNC_SDC) $(SYNTHESIS_INPUTS) $(KIT_DIR)/.made

$(RESULTS)/synth.done: $(RESULTS)/synth.hash
	@mkdir -p $(LOGS)
	rm -rf $(RESULTS)/synth_rtl
	mkdir -p $(RESULTS)/synth_rtl
	cp $(RTL) $(RESULTS)/synth_rtl/
	@echo "synth: synthesizing $(GRADE) with $(NUM_THREADS) threads"
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth.log
	scripts/check_withdrawn.sh $(RESULTS)/1_synth.v
	scripts/vt_share.sh $(RESULTS)/1_synth.v | tee $(RESULTS)/reports/synth_vt.txt
	cp $< $@

else
# Synthesis of the patched RTL, which the ECO'd or compact netlist is proved equal to
synth: $(RESULTS)/synth.done

$(RESULTS)/synth.hash: $(KIT_DIR)/.made $(BUILD)/$(ECO_COPY)/source.done FORCE
	@$(STAMP) $@ $(ECO_SOURCE)/rtl $(FUNC_SDC) $(SYNTHESIS_INPUTS) $(KIT_DIR)/.made

$(RESULTS)/synth.done: $(RESULTS)/synth.hash
	@mkdir -p $(LOGS)
	rm -rf $(RESULTS)/synth_rtl
	cp -R $(ECO_SOURCE)/rtl $(RESULTS)/synth_rtl
	@echo "synth: synthesizing the patched RTL for $(GRADE) with $(NUM_THREADS) threads"
	$(TOOL_GRADE) $(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth.log
	scripts/check_withdrawn.sh $(RESULTS)/1_synth.v
	scripts/vt_share.sh $(RESULTS)/1_synth.v | tee $(RESULTS)/reports/synth_vt.txt
	cp $< $@

endif

ifeq ($(ECO_LEVEL),)
# Floorplan: outline, macros, pins, taps and power grid
# The compact derivative has its own outline and band split, and so its own script.
FLOORPLAN_SCRIPT := flow/$(if $(COMPACT_LEVEL),floorplan_compact,floorplan).tcl
floorplan: $(RESULTS)/floorplan.done

$(RESULTS)/floorplan.hash: $(RESULTS)/synth.done $(PIN_SOURCE) FORCE
	@$(STAMP) $@ $(FLOORPLAN_SCRIPT) $(LAYOUT_COMMON) $(RESULTS)/1_synth.v $(KIT_DIR)/.made $(PIN_SOURCE)

$(RESULTS)/floorplan.done: $(RESULTS)/floorplan.hash
	@mkdir -p $(LOGS)
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/1_synth.v STAGE_OUT=$(RESULTS)/2_floorplan.odb \
	    $(LAYOUT) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(LOGS)/2_floorplan.log
	cp $< $@

# Scan flop swap
scan: $(RESULTS)/scan.done

$(RESULTS)/scan.hash: $(RESULTS)/floorplan.done FORCE
	@$(STAMP) $@ flow/scan.tcl $(LAYOUT_COMMON) $(RESULTS)/2_floorplan.odb

$(RESULTS)/scan.done: $(RESULTS)/scan.hash
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/2_floorplan.odb STAGE_OUT=$(RESULTS)/3_scan.odb \
	    $(LAYOUT) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log
	cp $< $@

# Global placement, scan stitching, repair and detailed placement
place: $(RESULTS)/place.done

$(RESULTS)/place.hash: $(RESULTS)/scan.done FORCE
	@$(STAMP) $@ flow/place.tcl $(LAYOUT_COMMON) $(RESULTS)/3_scan.odb

$(RESULTS)/place.done: $(RESULTS)/place.hash
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/3_scan.odb STAGE_OUT=$(RESULTS)/4_place.odb \
	    $(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log
	scripts/check_withdrawn.sh $(RESULTS)/4_place.def $(RESULTS)/4_place.v
	scripts/vt_share.sh $(RESULTS)/4_place.v | tee $(RESULTS)/reports/place_vt.txt
	cp $< $@

# Clock trees, macro clock pins on the register tree, repair at SS and FF
cts: $(RESULTS)/cts.done

$(RESULTS)/cts.hash: $(RESULTS)/place.done FORCE
	@$(STAMP) $@ flow/cts.tcl $(LAYOUT_COMMON) $(RESULTS)/4_place.odb

$(RESULTS)/cts.done: $(RESULTS)/cts.hash
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/4_place.odb STAGE_OUT=$(RESULTS)/5_cts.odb \
	    $(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/5_cts.odb $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/5_cts_clocks.log
	scripts/vt_share.sh $(RESULTS)/5_cts.v | tee $(RESULTS)/reports/cts_vt.txt
	cp $< $@

# Global and detailed routing, antennas, fill
route: $(RESULTS)/route.done

$(RESULTS)/route.hash: $(RESULTS)/cts.done FORCE
	@$(STAMP) $@ flow/route.tcl $(LAYOUT_COMMON) $(RESULTS)/5_cts.odb

$(RESULTS)/route.done: $(RESULTS)/route.hash
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/5_cts.odb STAGE_OUT=$(RESULTS)/6_route.odb \
	    $(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log
	scripts/vt_share.sh $(RESULTS)/6_route.v | tee $(RESULTS)/reports/route_vt.txt
	cp $< $@

# Repair on the extracted detailed routes, legalize and route the changes
eco: $(RESULTS)/eco.done

$(RESULTS)/eco.hash: $(RESULTS)/route.done FORCE
	@$(STAMP) $@ flow/eco.tcl flow/edits.tcl $(LAYOUT_COMMON) $(RESULTS)/6_route.odb

$(RESULTS)/eco.done: $(RESULTS)/eco.hash
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/6_route.odb STAGE_OUT=$(RESULTS)/6_final.odb \
	    $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log
	scripts/check_withdrawn.sh $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	scripts/vt_share.sh $(RESULTS)/6_final.v | tee $(RESULTS)/reports/final_vt.txt
	cp $< $@

else
# Patch logic
# The log, the requester's return stage and the merge into the read data are synthesized on their own, and the ECO
# stage copies the cells into the grade's routed database.
eco1-patch: $(RESULTS)/eco1_patch.done

$(RESULTS)/eco1_patch.hash: $(KIT_DIR)/.made $(BUILD)/eco1/source.done FORCE
	@$(STAMP) $@ eco/eco1/log_patch.sv $(ECO_SOURCE)/rtl/error_log.sv $(PATCH_SYNTHESIS_INPUTS) $(KIT_DIR)/.made

$(RESULTS)/eco1_patch.done: $(RESULTS)/eco1_patch.hash
	@mkdir -p $(LOGS)
	$(TOOL_GRADE) PATCH_FILES="eco/eco1/log_patch.sv $(ECO_SOURCE)/rtl/error_log.sv" PATCH_PERIOD_PS=$(CORE_PERIOD_PS) \
	    $(SYNTHESIZE_PATCH) 2>&1 | tee $(LOGS)/1_eco1_patch.log
	cp $< $@

# Functional ECO on the grade's routed database
eco1: $(RESULTS)/eco1.done

$(RESULTS)/eco1.hash: $(GRADE_BUILD)/eco.done $(RESULTS)/eco1_patch.done $(RESULTS)/synth.done FORCE
	@$(STAMP) $@ flow/eco1.tcl flow/eco_common.tcl flow/edits.tcl $(LAYOUT_COMMON) $(GRADE_BUILD)/6_final.odb $(RESULTS)/eco1_patch.v $(RESULTS)/1_synth.v

$(RESULTS)/eco1.done: $(RESULTS)/eco1.hash
	@mkdir -p $(LOGS)
	$(TOOL_GRADE) STAGE_IN=$(GRADE_BUILD)/6_final.odb STAGE_OUT=$(RESULTS)/6_final.odb ECO_PATCH=$(RESULTS)/eco1_patch.v \
	    ECO_SYNTH=$(RESULTS)/1_synth.v $(LAYOUT) flow/eco1.tcl 2>&1 | tee $(LOGS)/6_eco1.log
	scripts/check_withdrawn.sh $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	scripts/vt_share.sh $(RESULTS)/6_final.v | tee $(RESULTS)/reports/final_vt.txt
	cp $< $@

# Metal-only ECO on the eco1 level's routed database
# The patch is a netlist of spare masters, which the stage maps onto the eco1 level's unused spares.
eco2: $(RESULTS)/eco2.done

# The stage reads no synthesized netlist, but sign-off and the checks read the level's synthesis and the eco2 copy,
# so both are made before the stage.
$(RESULTS)/eco2.hash: $(ECO1_BUILD)/eco1.done $(RESULTS)/synth.done FORCE
	@$(STAMP) $@ flow/eco2.tcl flow/eco_common.tcl flow/edits.tcl $(LAYOUT_COMMON) eco/eco2/inject_patch.v $(ECO1_BUILD)/6_final.odb \
	    $(GRADE_BUILD)/4_place.spares.csv

$(RESULTS)/eco2.done: $(RESULTS)/eco2.hash
	@mkdir -p $(LOGS)
	$(TOOL_GRADE) STAGE_IN=$(ECO1_BUILD)/6_final.odb STAGE_OUT=$(RESULTS)/6_final.odb ECO_PATCH=eco/eco2/inject_patch.v \
	    SPARE_REFERENCE=$(GRADE_BUILD)/4_place.spares.csv \
	    $(LAYOUT) flow/eco2.tcl 2>&1 | tee $(LOGS)/6_eco2.log
	python3 scripts/route_diff.py $(ECO1_BUILD)/6_final.def $(RESULTS)/6_final.def | tee $(RESULTS)/reports/eco2_routes.txt
	scripts/check_withdrawn.sh $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	scripts/vt_share.sh $(RESULTS)/6_final.v | tee $(RESULTS)/reports/final_vt.txt
	cp $< $@

floorplan scan place cts route eco:
	@echo "$(GRADE) is made by an ECO: make $(if $(ECO2_LEVEL),eco2,eco1) GRADE=$(GRADE)"
	@exit 1

endif

# Stream out
gds: $(RESULTS)/gds.done

$(RESULTS)/gds.hash: $(FINAL_DONE) FORCE
	@$(STAMP) $@ scripts/gds_merge.py $(RESULTS)/6_final.def

$(RESULTS)/gds.done: $(RESULTS)/gds.hash
	python3 scripts/gds_merge.py --kit $(KIT_DIR) --def $(RESULTS)/6_final.def --out $(RESULTS)/6_final.gds \
	    2>&1 | tee $(LOGS)/6_gds.log
	scripts/check_withdrawn.sh $(RESULTS)/6_final.gds
	cp $< $@

# Hand-off views, one corner a session
# The model writer puts the constraints' 5% derate on the setup and hold arcs but not on the output arcs, which came
# out 8 to 26 ps optimistic, so the output arcs are derated after writing.
views: $(RESULTS)/views.done

$(RESULTS)/views.hash: $(FINAL_DONE) FORCE
	@$(STAMP) $@ flow/views.tcl flow/edits.tcl scripts/derate_model.py $(VIEWS_HOOK) $(LAYOUT_COMMON) $(RESULTS)/6_final.odb

$(RESULTS)/views.done: $(RESULTS)/views.hash $(RESULTS)/gds.done
	for corner in slow fast; do \
	    $(TOOL_GRADE) CORNER=$$corner STAGE_IN=$(RESULTS)/6_final.odb STAGE_OUT=$(RESULTS)/views \
	        $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$corner.log; \
	    python3 scripts/derate_model.py $(RESULTS)/views/heron_dir.$$corner.lib --early 0.95 --late 1.05; \
	done
	cp $(RESULTS)/6_final.gds $(RESULTS)/views/heron_dir.gds
	cp $< $@

# Read the views back and compare the timing models with the block
# The 1.25 GHz grade's abstract is also compared pin by pin with the 1.0 GHz grade's.
check-views: $(RESULTS)/views.done $(if $(VIEWS_REFERENCE),$(VIEWS_REFERENCE)/views.done)
	$(TOOL_GRADE) python3 scripts/check_views.py $(RESULTS)/views --kit $(KIT_DIR) --work $(BUILD)/checks/$(GRADE)/views \
	    $(if $(VIEWS_REFERENCE),--same-pins $(VIEWS_REFERENCE)/views) 2>&1 | tee $(LOGS)/check_views.log

# Skew and insertion delay of the routed trees
clock-report: $(FINAL_DONE)
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/6_final.odb $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/6_final_clocks.log

# Placed netlist against the RTL
# An ECO level proves its ECO'd netlist against the patched RTL instead.
ifeq ($(ECO_LEVEL),)
PROVED_NETLIST := $(RESULTS)/4_place.v
PROVED_DONE := $(RESULTS)/place.done
else
PROVED_NETLIST := $(RESULTS)/6_final.v
PROVED_DONE := $(FINAL_DONE)
endif
equivalence: $(RESULTS)/equivalence.done

$(RESULTS)/equivalence.hash: $(PROVED_DONE) FORCE
	@$(STAMP) $@ $(PROVED_NETLIST) $(RESULTS)/synth_rtl $(EQUIVALENCE_INPUTS) $(if $(ECO2_LEVEL),$(EQUIVALENCE_ECO2_INPUTS) $(RESULTS)/eco2_used_spares.txt) \
	    $(RESULTS)/synth.done

# An eco2 level's armed flop is a spare under its spare name, which the proof reads under the armed register's
# synthesized name.
$(RESULTS)/equivalence.done: $(RESULTS)/equivalence.hash
	$(TOOL_GRADE) $(if $(ECO2_LEVEL),$(EQUIVALENCE_ECO2),$(EQUIVALENCE)) $(PROVED_NETLIST) $(RESULTS)/equivalence \
	    2>&1 | tee $(LOGS)/equivalence.log
	cp $< $@

# Floorplan and scan targets on the placed design
# The compact derivative is held to its own outline, with its pins compared with the 1.0 GHz grade's floorplan.
OUTLINE_CHECK := $(if $(COMPACT_LEVEL),OUTLINE=compact OUTLINE_REFERENCE=$(REFERENCE)/2_floorplan.def)
check-floorplan: $(PROVED_DONE)
	$(TOOL_GRADE) $(OUTLINE_CHECK) $(if $(ECO_LEVEL),FLOORPLAN_DEF=$(GRADE_BUILD)/2_floorplan.def CHECK_PLACED=$(RESULTS)/6_final.odb) \
	    $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Floorplan and scan targets on the final database
# The target builds nothing, so that a planted fault can be checked on a copy of the build.
FLOORPLAN_BUILD := $(if $(COMPACT_LEVEL),$(RESULTS),$(BUILD)/$(BASE_GRADE))
final-check:
	$(TOOL_GRADE) $(OUTLINE_CHECK) FLOORPLAN_DEF=$(FLOORPLAN_BUILD)/2_floorplan.def CHECK_PLACED=$(RESULTS)/6_final.odb \
	    $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_final.log

# Setup paths by class at one stage (CLASS_STAGE = 4_place, 5_cts or 6_final)
CLASS_STAGE ?= 4_place
path-classes:
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/$(CLASS_STAGE).odb $(LAYOUT) scripts/path_classes.tcl 2>&1 | tee $(LOGS)/$(CLASS_STAGE)_classes.log

# Prove the eco2 patch netlist
# The first proof cuts the armed flop and checks the next-state functions, and the second runs the flop from an
# unknown state through a core reset and 24 free cycles.
patch-proof: $(KIT_DIR)/.made
	@mkdir -p $(BUILD)/checks
	scripts/patch_proof.sh eco/eco2/inject_patch.v $(BUILD)/checks/patch_proof 2>&1 | tee $(BUILD)/checks/patch_proof.log

# Own sign-off scripts on the routed netlist
scan-shift: $(FINAL_DONE)
	scripts/scan_shift.sh $(RESULTS)/6_final.v build/checks/scan $(USED_SPARES) 2>&1 | tee $(LOGS)/scan_shift.log

reset-check: $(FINAL_DONE)
	$(RESET_CHECK_ENV) scripts/reset_xcheck.sh $(RESET_RTL) $(RESULTS)/6_final.v 2>&1 | tee $(LOGS)/reset_xcheck.log

vt-share: $(FINAL_DONE)
	scripts/vt_share.sh $(RESULTS)/6_final.v

# Spares of the final database against the list that the place stage wrote
# The target builds nothing, so that a planted fault can be checked on a copy of the build. On an eco2 level the check
# also reads the ECO stage's list of used spares from USED_SPARES.
SPARE_REFERENCE := $(if $(ECO_LEVEL),$(GRADE_BUILD),$(RESULTS))/4_place.spares.csv
spare-check:
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/6_final.odb SPARE_REFERENCE=$(SPARE_REFERENCE) $(LAYOUT) scripts/spare_check.tcl \
	    2>&1 | tee $(LOGS)/spare_check.log

# Start cells of an ECO level against the list that its ECO stage wrote
start-check:
	test -n "$(ECO_LEVEL)"
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/6_final.odb START_CELLS=$(START_CELLS) $(LAYOUT) \
	    scripts/start_check.tcl 2>&1 | tee $(LOGS)/start_check.log

# Edit the final database for a planted fault (FAULT_EDIT names a script in tests/faults)
fault-edit:
	test -n "$(FAULT_EDIT)"
	$(TOOL_GRADE) STAGE_IN=$(RESULTS)/6_final.odb STAGE_OUT=$(RESULTS)/6_final.odb $(LAYOUT) $(FAULT_EDIT)

signoff-scripts: scan-shift reset-check vt-share clock-report $(if $(PATCHED_LEVEL),equivalence) $(if $(ECO_LEVEL),start-check) \
	$(if $(ECO2_LEVEL),patch-proof) spare-check
	$(MAKE) final-check
	scripts/check_withdrawn.sh $(RESULTS)/1_synth.v $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.gds

# Whole sign-off from a clean checkout: every group in both modes, then the own scripts
# The six levels are signed off in turn: the 1.0 GHz grade first, because the 1.25 GHz grade's pins are compared with
# its layout, and each ECO level after the level whose routed database is its start. A failing level does not stop
# the others, but fails the target. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
ifeq ($(origin GRADE),command line)
RUN_GRADES := $(GRADE)
else
RUN_GRADES := $(LEVELS)
endif

signoff:
	status=0; \
	for grade in $(RUN_GRADES); do \
	    $(MAKE) GRADE=$$grade signoff-grade || status=1; \
	done; \
	exit $$status

signoff-grade: gds views $(if $(filter heron_dir_1250,$(GRADE)),$(REFERENCE)/eco.done)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_ARGS)
	$(MAKE) signoff-scripts

# Layout picture for the README
picture: $(RESULTS)/place.done
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Map of the spare groups for the specification
spare-map: $(RESULTS)/views.done
	python3 scripts/spare_map.py --def $(RESULTS)/6_final.def --spares $(RESULTS)/views/heron_dir.spares.csv \
	    --lef $(KIT_DIR)/lef --out doc/images/spares.svg

# Placed area by unit and band of one level's stage, against the rows of this level's floorplan
# The compact derivative's budget sets the 1.0 GHz grade's routed cells against its own rows.
BUDGET_LEVEL ?= $(GRADE)
BUDGET_STAGE ?= 4_place
band-budget:
	BUDGET_CELLS=$(BUILD)/$(BUDGET_LEVEL)/$(BUDGET_STAGE).odb BUDGET_ROWS=$(RESULTS)/2_floorplan.def $(LAYOUT) \
	    scripts/band_budget.tcl 2>&1 | tee $(LOGS)/band_budget_$(BUDGET_LEVEL)_$(BUDGET_STAGE).log

# Power by part from sign-off's per-instance report, beside the levels named in POWER_BESIDE
POWER_BESIDE ?=
power-parts:
	python3 scripts/power_parts.py $(addprefix $(BUILD)/signoff/,$(POWER_BESIDE) $(GRADE))

# Map of the route stage's congestion markers, for the run records
congestion-map:
	python3 scripts/congestion_map.py build/$(GRADE)/2_floorplan.def build/$(GRADE)/6_congestion.rpt \
	    --out doc/images/$(GRADE)_congestion.svg

# Largest static drop of each rail by band, from sign-off's voltage maps
drop-regions:
	python3 scripts/drop_by_region.py $(RESULTS)/6_final.def $(BUILD)/signoff/$(GRADE)/ir

# Unit bench of the saturating event counter, at the top count that the block's bench cannot reach
unit-counter:
	scripts/unit_counter.sh

# Unit bench of the register block's reset crossings, on the released RTL and on each ECO copy
unit-reset: eco1-source eco2-source
	scripts/unit_reset.sh rtl
	scripts/unit_reset.sh $(BUILD)/eco1/src/rtl
	scripts/unit_reset.sh $(BUILD)/eco2/src/rtl

# Protocol models, outside CI
model:
	model/murphi/run.sh

# Continuous integration: the unit benches and the eco2 patch proof; lock, design, bench, coverage and mutants; each base's flow
# through placement
# The 1.25 GHz grade runs the same RTL, so its bench runs at its clocks while coverage and mutants run once. The ECO
# levels run their lock, design and bench on the patched copy, and the compact derivative, whose bench is the eco2
# levels', its lock and design. Four lanes run side by side, each on CI_THREADS cores: the 1.0 GHz grade's checks
# with its ECO levels', the 1.25 GHz grade's with its ECO levels', both grades' flows in turn, and the compact
# derivative's flow. The 1.0 GHz grade's floorplan, whose pins the other two bases take, is made before the lanes
# start. Each lane's output is printed whole when it ends.
CI_THREADS ?= 4
COMMA := ,
CI_FUNCTION := $(addprefix ci-function-,$(GRADES))

ci: kit eco1-source eco2-source unit-counter unit-reset patch-proof
	$(MAKE) GRADE=heron_dir NUM_THREADS=$(CI_THREADS) floorplan
	$(MAKE) -j 4 --output-sync=target NUM_THREADS=$(CI_THREADS) $(CI_FUNCTION) ci-layout ci-layout-compact

$(CI_FUNCTION): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench$(if $(filter heron_dir,$*),$(COMMA)coverage$(COMMA)mutants) \
	    -j $(NUM_THREADS) --out $(BUILD)/signoff/ci_function_$*
	for level in $(filter $*_eco%,$(ECO_LEVELS)); do \
	    signoff run signoff/$$level.toml --only lock,design,bench -j $(NUM_THREADS) --out $(BUILD)/signoff/ci_function_$$level; \
	done

ci-layout:
	for grade in $(filter $(GRADES),$(RUN_GRADES)); do \
	    $(MAKE) GRADE=$$grade synth place check-floorplan equivalence; \
	    signoff run signoff/$$grade.toml --early $(BUILD)/$$grade/4_place.def -j $(NUM_THREADS); \
	done

ci-layout-compact:
	signoff run signoff/heron_dir_compact.toml --only lock,design -j $(NUM_THREADS) --out $(BUILD)/signoff/ci_function_heron_dir_compact
	$(MAKE) GRADE=heron_dir_compact synth place check-floorplan
	signoff run signoff/heron_dir_compact.toml --early $(BUILD)/heron_dir_compact/4_place.def -j $(NUM_THREADS)

clean:
	rm -rf $(RESULTS)
