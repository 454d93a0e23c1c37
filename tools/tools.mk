# Commands for the synthesis, layout, simulation and equivalence tools.
# The Makefile calls only the variables below, so another tool set needs
# only another copy of this file.

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: $(1) log file
# The script takes its inputs from the environment that the Makefile exports.
run_synthesis = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(1) stage script, $(2) log file
run_layout = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# stamp the tool versions into the build, so a new version redoes the stages
tool_versions = { $(GATESYN) --version; $(LAYPNR) --version; } 2>&1 | grep -v '^generated-by'
