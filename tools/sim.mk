# the simulator: four-state, compiled and run in one call, one thread so that runs repeat
SIM_EXE ?= /usr/local/bin/poppy
SIM_SEED ?= 1
SIM_RUN = $(SIM_EXE) sim --threads 1 --seed $(SIM_SEED)
SIM_TOP = --top
