# Simulator command lines for the project's own simulation checks. The
# Makefile calls only the variables below.

SIM_THREADS ?= 4
SIM_TIME_LIMIT ?= 600

# four-state run: $(1) file lists, $(2) top, $(3) log, $(4) plusargs and parameters
simulate = timeout $(SIM_TIME_LIMIT) $(POPPY) sim $(foreach list,$(1),-f $(list)) --top $(2) \
	--threads $(SIM_THREADS) $(4) > $(3) 2>&1

# a gate netlist runs without its cells' timing
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify $(4))

# a parameter of the top
sim_parameter = -G$(1)=$(2)
