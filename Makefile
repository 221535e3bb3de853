SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

TOOLS_DIR := tools
include tools/tools.mk
include flow/common/platform.mk

# kit views and common scripts, the same for every level
export FLOW_COMMON := $(CURDIR)/flow/common
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_LIBS_SS := $(LIBS_SS)
export FLOW_LIBS_FF := $(LIBS_FF)
export FLOW_LIBS_TT := $(LIBS_TT)
export FLOW_RC_TCL := $(RC_TCL)
export FLOW_SITE := $(SITE)
export FLOW_TAP_CELL := $(TAP_CELL)
export FLOW_DONT_USE := $(DONT_USE)

include flow/bmrx_port/stages.mk

TOP_FRAGMENT := $(wildcard flow/bmrx_top/stages.mk)
ifneq ($(TOP_FRAGMENT),)
include $(TOP_FRAGMENT)
endif
include flow/bmrx_top_eco/stages.mk

include flow/common/checks.mk
include flow/common/equiv.mk
include flow/common/measure.mk
include flow/common/handoff.mk
include flow/common/views.mk

CI_BUILD := build/ci
LEVELS := bmrx_port $(if $(TOP_FRAGMENT),bmrx_top)

.PHONY: all ci bench-check slack-check flow early check-floorplan check-floorplan-bad versions

all: flow
	$(MAKE) picture-port $(if $(TOP_FRAGMENT),picture-top)

# the top reads the partition's views, so it starts in a make of its own once they are written
flow:
	$(MAKE) route-port
	$(if $(TOP_FRAGMENT),$(MAKE) route-top)

# lint, testbench, mutants, coverage and the lock of the limits at each level
bench-check:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_BUILD)/bench_$$level || exit 1; \
	done

# signed-off slack of each routed level, so that a miss that signoff/pending does not list stops CI; the top times the
# partitions through their handed-off timing views
slack-check: flow
	$(if $(TOP_FRAGMENT),$(MAKE) views-port-timing)
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only slack -j 4 --out $(CI_BUILD)/slack_$$level || exit 1; \
	done

# constraints and taps of each placed level
early: flow
	$(if $(TOP_FRAGMENT),$(MAKE) views-port-timing)
	$(SIGNOFF) run signoff/bmrx_port.toml --early $(PORT_BUILD)/placed.def --out $(CI_BUILD)/early_bmrx_port
	$(if $(TOP_FRAGMENT),$(SIGNOFF) run signoff/bmrx_top.toml --early $(TOP_PLACED_DEF) --out $(CI_BUILD)/early_bmrx_top)

check-floorplan: flow
	$(PYTHON) scripts/check_floorplan.py --def $(PORT_BUILD)/placed.def --config flow/bmrx_port/config.mk \
	  --level partition --lef $(TECH_LEF) $(CELL_LEFS)
	$(if $(TOP_FRAGMENT),$(PYTHON) scripts/check_floorplan.py --def $(TOP_PLACED_DEF) --config flow/bmrx_top/config.mk \
	  --level top --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_BUILD)/bmrx_port.lef)

# the check must refuse a partition whose sample pins sit on the wrong edge and out of lane order
check-floorplan-bad:
	@mkdir -p $(CI_BUILD)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/bad_pins.def \
	  --config flow/bmrx_port/config.mk --level partition --lef $(TECH_LEF) $(CELL_LEFS) > $(CI_BUILD)/bad_pins.txt
	grep -q "pin rx_data\[0\] is not on the south edge" $(CI_BUILD)/bad_pins.txt
	grep -q "rx_data pins leave lane order" $(CI_BUILD)/bad_pins.txt
	@echo "check-floorplan-bad: the bad pins were refused"

ci: bench-check flow slack-check early check-floorplan check-floorplan-bad checks equiv
	@echo "ci: $(words $^) passed, 0 failed"

versions:
	@$(TOOL_VERSIONS)

# the bump source points follow the top's grid; the sign-off reads a committed copy, which this target refreshes
.PHONY: power-sources
power-sources: route-top
	{ echo "# written by make power-sources from the top's power grid stage (flow/bmrx_top/pdn.tcl); do not edit"; \
	  cat $(TOP_BUILD)/power_sources.toml; } > signoff/bmrx_top.power.toml

# Whole sign-off, one level at a time with the partition first, then the project's own checks; run it as make -k.
# SIGNOFF_FLAGS passes --record after a change that moves the recorded figures, or --release for the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-port signoff-top
signoff: signoff-port signoff-top checks measure equiv

signoff-port:
	$(MAKE) route-port
	$(SIGNOFF) run signoff/bmrx_port.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-port
	$(MAKE) route-top
	$(MAKE) views-port-timing
	$(SIGNOFF) run signoff/bmrx_top.toml $(SIGNOFF_FLAGS)
