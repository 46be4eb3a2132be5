# Simulator and options

SIM_THREADS ?= 3

# Cells run at zero delay without their specify blocks, because the checks cover logic and clock
# slots and timing is signed off elsewhere.
SIM_OPTIONS  = sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

# $(call sim_run,top module,sources,cell libraries,plusargs)
# File lists among the sources end in .f.
sim_run = $(SIM) $(SIM_OPTIONS) --top $(1) $(foreach f,$(2),$(if $(filter %.f,$(f)),-f) $(f)) \
          $(foreach f,$(3),-v $(f)) $(4)

# $(call sim_two_state,module,seed)
# The module's instances run in two states from a random start so that unreset registers carry
# levels instead of X.
sim_two_state = --two-state=random:$(2) --two-state-module $(1)
