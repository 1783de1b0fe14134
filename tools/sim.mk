# Simulator command lines for the project's own checks

SIM ?= poppy
SIM_SEED ?= 1

# four-state run of a testbench from a file list: $(call sim_four_state,TOP,LIST)
sim_four_state = $(SIM) sim -f $(2) --top $(1) --seed $(SIM_SEED) \
  -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 2 --build-threads 2

# file list prefix for the kit's models, so that only the cells in use are built
sim_library = -v
