# Equivalence of a netlist with the rtl. The Makefile calls only the
# variables below; the steps are in equivalence.sh.

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_TIME_LIMIT ?= 1800
EQUIVALENCE_MEMORY_GB ?= 6

# one step: $(1) step and its arguments
equivalence = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) THREADS=$(EQUIVALENCE_THREADS) \
	EQUIVALENCE_TIME_LIMIT=$(EQUIVALENCE_TIME_LIMIT) EQUIVALENCE_MEMORY_GB=$(EQUIVALENCE_MEMORY_GB) \
	EQUIVALENCE_JOB=tools/equivalence.yaml.in tools/equivalence.sh $(1)
