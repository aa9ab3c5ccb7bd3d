# Tool commands of the flow

# Synthesis
# gatesyn runs tools/synth.tcl with the output folder and the RTL files.
SYNTHESIS = gatesyn tools/synth.tcl

# Layout
# Each stage is one laypnr session on one script. Its inputs and outputs
# come from IN_DB, OUT_DB, NETLIST and SDC_FILE, which the Makefile sets on
# the command line.
LAYOUT = laypnr -no_init -no_splash -threads $(NUM_CORES) -exit

# Equivalence
# tools/equivalence.sh writes the reference and the job, and runs eqcheck.
EQUIVALENCE = bash tools/equivalence.sh

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version
