# SIMULATION
POPPY ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4

# A four-state run of a testbench from X: the top module's name and the
# files follow.
SIM_RUN = $(POPPY) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top
