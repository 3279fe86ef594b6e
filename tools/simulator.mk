# Command lines of the simulator for the project's own checks
# It simulates in four states and exits 1 on $error or a failed assertion.

SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_RUN = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BUILD)/checks/sim_cache
SIM_TOP := --top
SIM_PARAMETER := -G
SIM_DEFINE := -D

# Netlists run on the cells' function alone, with zero delay
SIM_NETLIST_OPTIONS := -nospecify

# Value change dump of the whole design
SIM_VCD := -vcd
