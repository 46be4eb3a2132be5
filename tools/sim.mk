# Simulator of the project's checks and its options

SIM_THREADS ?= 3

# Cells run without their specify blocks, at zero delay: the checks are of logic and clock
# slots, and timing is signed off elsewhere.
SIM_OPTIONS  = sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

# sim_run: top module, sources (file lists end in .f), cell libraries, plusargs
sim_run = $(SIM) $(SIM_OPTIONS) --top $(1) $(foreach f,$(2),$(if $(filter %.f,$(f)),-f) $(f)) \
          $(foreach f,$(3),-v $(f)) $(4)

# sim_two_state: module, seed. Its instances run in two states from a random start, so that
# unreset registers carry levels instead of X.
sim_two_state = --two-state=random:$(2) --two-state-module $(1)
