# Tool commands of the eco2 levels

# Equivalence of the routed netlist with the eco2-patched RTL, from a reset of both domains
EQUIVALENCE_FROM_RESET = EQCHECK_RESET='rst_core_n: 0, rst_fab_n: 0' tools/eqcheck/run.sh
EQUIVALENCE_FROM_RESET_INPUTS = tools/eco2.mk
