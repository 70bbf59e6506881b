# Tool commands and options

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_INPUTS = tools/synth.tcl tools/cells.tcl tools/tools.mk

# Layout stages, one script each, stopping at the end of the script
LAYOUT = laypnr -no_init -threads $(NUM_THREADS) -exit
LAYOUT_INPUTS = tools/tools.mk

# Equivalence of the placed netlist with the RTL
EQUIVALENCE = tools/eqcheck/run.sh
EQUIVALENCE_INPUTS = tools/eqcheck/run.sh tools/eqcheck/job.yaml.in tools/tools.mk

# Timing model settings of the layout tool, sourced by the views stage
VIEWS_HOOK = tools/hooks/views.tcl
export VIEWS_HOOK
