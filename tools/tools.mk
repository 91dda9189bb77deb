# tool command lines, included by the Makefile

# synthesis: gatesyn runs tools/synth.tcl with the settings in its environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# layout: laypnr runs each stage script of flow/ and exits
PNR = laypnr -exit

# equivalence: gatesyn writes the reference, eqcheck proves the placed netlist against it
EQUIV = python3 tools/eqcheck.py

# versions, for tools/README.rst
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
