# netlist runs of the scan shift and reset checks, without timing, where the scripts fill in {files} and {top}
SIM_CHECK_THREADS ?= 3
SIM_NETLIST_RUN = $(SIM) sim -nospecify --threads $(SIM_CHECK_THREADS) -f {files} --top {top}
