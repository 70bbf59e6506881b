# Tool commands of the eco1 levels

# Synthesis of the patch logic alone
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl
PATCH_SYNTHESIS_INPUTS = tools/synth_patch.tcl tools/cells.tcl tools/eco1.mk
