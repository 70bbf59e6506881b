# Tool commands of the eco2 levels

# Equivalence of the routed netlist with the eco2-patched RTL, from any state, the used spare flop read under the
# armed register's synthesized name
EQUIVALENCE_ECO2 = tools/eqcheck/run_eco2.sh
EQUIVALENCE_ECO2_INPUTS = tools/eco2.mk tools/eqcheck/run_eco2.sh
