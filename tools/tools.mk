# Tool command lines

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route
ROUTER = laypnr -exit

# Equivalence
EQUIVALENCE = tools/equivalence.sh
