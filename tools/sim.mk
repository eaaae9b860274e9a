# SIMULATOR
# The run script takes tool-neutral options and returns the simulator's exit
# code. The checks call it as $SIM_RUN with SIM_ENVIRONMENT set.
SIMULATOR       ?= /usr/local/bin/poppy
SIM_RUN         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/poppy_sim.sh
SIM_ENVIRONMENT  = SIMULATOR=$(SIMULATOR)
