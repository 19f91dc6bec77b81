# Tool command lines

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route
ROUTER = laypnr -exit

# Equivalence
EQUIVALENCE = tools/equivalence.sh

# Four-state simulation of RTL and netlists
SIMULATOR = tools/simulate.sh

# Verilator-compatible builds of the testbenches
VERILATE = poppy verilate
