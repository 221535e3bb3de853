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

include flow/common/checks.mk
include flow/common/equiv.mk
include flow/common/measure.mk
include flow/common/handoff.mk
include flow/common/views.mk
include tb/port/port_bench.mk

CI_BUILD := build/ci
comma := ,

.PHONY: all flow check-floorplan check-floorplan-bad versions

all: flow
	$(MAKE) picture-port $(if $(TOP_FRAGMENT),picture-top)

# The top reads the partition's views, so it starts in a make of its own once they are written.
flow:
	$(MAKE) route-port
	$(if $(TOP_FRAGMENT),$(MAKE) route-top)

CHECK_FLOORPLAN_AFTER ?= flow
TOP_FLOORPLAN_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SRAM_LEF) $(PORT_BUILD)/bmrx_port.lef
check_top_floorplan = $(PYTHON) scripts/check_floorplan.py --def $(1) --config flow/bmrx_top/config.mk --level top \
  --lef $(TOP_FLOORPLAN_LEFS)

# the partition as placed, the top as placed and as routed
check-floorplan: $(CHECK_FLOORPLAN_AFTER)
	$(PYTHON) scripts/check_floorplan.py --def $(PORT_BUILD)/placed.def --config flow/bmrx_port/config.mk \
	  --level partition --lef $(TECH_LEF) $(CELL_LEFS)
	$(if $(TOP_FRAGMENT),$(call check_top_floorplan,$(TOP_PLACED_DEF)))
	$(if $(TOP_FRAGMENT),$(call check_top_floorplan,$(TOP_ROUTED_DEF)))

# The check must refuse a partition whose sample pins sit on the wrong edge and out of lane order, and copies of the
# top's placed DEF with pins off their edge, partition or layer, chains 16 and 17 broken, cells in two keep-outs and
# every cell in SLVT.
TOP_FLOORPLAN_BAD := $(CI_BUILD)/floorplan_bad

check-floorplan-bad: $(CHECK_FLOORPLAN_AFTER)
	@mkdir -p $(TOP_FLOORPLAN_BAD)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/bad_pins.def \
	  --config flow/bmrx_port/config.mk --level partition --lef $(TECH_LEF) $(CELL_LEFS) > $(CI_BUILD)/bad_pins.txt
	grep -q "pin rx_data\[0\] is not on the south edge" $(CI_BUILD)/bad_pins.txt
	grep -q "rx_data pins leave lane order" $(CI_BUILD)/bad_pins.txt
	$(PYTHON) tests/cases/floorplan/bad_top.py --def $(TOP_PLACED_DEF) --out $(TOP_FLOORPLAN_BAD)
	! $(call check_top_floorplan,$(TOP_FLOORPLAN_BAD)/bmrx_top_pins.def) > $(TOP_FLOORPLAN_BAD)/pins.txt
	@cat $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: pin rx_data3\[0\] is on the north edge, not the south edge" $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: pin gnt_valid\[5\] is not over u_port5" $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: clk_core is not over the channel between u_port3 and u_port4" $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: pin hsel on M5, not M4" $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: supply pin VDD on M8 M9, not M9" $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: pin rx_clk6_spare belongs to no edge's group" $(TOP_FLOORPLAN_BAD)/pins.txt
	grep -q "^FAIL: no pin rx_clk6$$" $(TOP_FLOORPLAN_BAD)/pins.txt
	! $(call check_top_floorplan,$(TOP_FLOORPLAN_BAD)/bmrx_top_chains.def) > $(TOP_FLOORPLAN_BAD)/chains.txt
	@cat $(TOP_FLOORPLAN_BAD)/chains.txt
	grep -q "^FAIL: chain 16 does not end at scan_out\[16\]" $(TOP_FLOORPLAN_BAD)/chains.txt
	grep -q "^FAIL: chain 17: 1 flops are not clocked by clk_fabric" $(TOP_FLOORPLAN_BAD)/chains.txt
	! $(call check_top_floorplan,$(TOP_FLOORPLAN_BAD)/bmrx_top_keepouts.def) > $(TOP_FLOORPLAN_BAD)/keepouts.txt
	@cat $(TOP_FLOORPLAN_BAD)/keepouts.txt
	grep -q "^FAIL: 1 cells in the keep-out of g_slice\[2\].u_ctx_mem.u_state.u_macro" $(TOP_FLOORPLAN_BAD)/keepouts.txt
	grep -q "^FAIL: 1 cells in the keep-out of u_port5" $(TOP_FLOORPLAN_BAD)/keepouts.txt
	! $(call check_top_floorplan,$(TOP_FLOORPLAN_BAD)/bmrx_top_slvt.def) > $(TOP_FLOORPLAN_BAD)/slvt.txt
	@cat $(TOP_FLOORPLAN_BAD)/slvt.txt
	grep -q "^FAIL: slvt cells are 100.0%, over 32%" $(TOP_FLOORPLAN_BAD)/slvt.txt
	@echo "check-floorplan-bad: the partition's bad pins and the top's pins, chains, keep-outs and SLVT share were refused"

# CI runs independent targets side by side, at most CI_JOBS at a time, with the partition's and the top's steps each
# after their own layout. Each target runs in a make of its own, started once the layouts that it
# reads exist, and adds its time to build/ci/times.txt.
CI_JOBS ?= 5
CI_BENCH_THREADS ?= 3
CI_AFTER_FLOW := SCAN_CHECK_AFTER= RESET_PORT_AFTER= RESET_TOP_AFTER= EQUIV_AFTER= CHECK_FLOORPLAN_AFTER=
CI_STEPS := ci-route-port ci-route-top ci-bench-port ci-bench-top ci-views-port ci-slack-port ci-slack-top \
  ci-early-port ci-early-top ci-floorplan ci-layout-sums ci-checks-port ci-checks-top ci-equiv-port ci-equiv-top

ci_timed = @start=$$(date +%s); { $(1); } > $(CI_BUILD)/$@.log 2>&1; status=$$?; \
  echo "$@ $$(( $$(date +%s) - start )) s$$(test $$status -eq 0 || echo ', failed')" >> $(CI_BUILD)/times.txt; \
  tail -n 4 $(CI_BUILD)/$@.log; exit $$status
ci_signoff = $(SIGNOFF) run signoff/$(1).toml --only $(2) -j $(3) --out $(CI_BUILD)/$(4)_$(1)

.PHONY: ci ci-steps $(CI_STEPS)

ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/times.txt
	@start=$$(date +%s); $(MAKE) -k -j $(CI_JOBS) ci-steps; status=$$?; \
	  echo "ci $$(( $$(date +%s) - start )) s" >> $(CI_BUILD)/times.txt; cat $(CI_BUILD)/times.txt; \
	  failed=$$(grep -c ', failed' $(CI_BUILD)/times.txt); \
	  echo "ci: $(words $(CI_STEPS)) steps, $$failed failed"; exit $$status

# the layouts first in the list, so that a free slot goes to them
ci-steps: $(CI_STEPS)

ci-route-port:
	@mkdir -p $(CI_BUILD)
	$(call ci_timed,$(MAKE) route-port)

ci-route-top: ci-route-port
	$(call ci_timed,$(MAKE) route-top)

# lint, testbench, mutants, coverage and the lock of the limits and the bench at each level, and the partition's
# crossing runs
ci-bench-port:
	@mkdir -p $(CI_BUILD)
	$(call ci_timed,$(call ci_signoff,bmrx_port,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,$(CI_BENCH_THREADS),bench) \
	  && $(MAKE) port-xing)

ci-bench-top:
	@mkdir -p $(CI_BUILD)
	$(call ci_timed,$(call ci_signoff,bmrx_top,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,$(CI_BENCH_THREADS),bench))

# the partition's handed-off timing views, which the top's sign-off reads
ci-views-port: ci-route-port
	$(call ci_timed,$(MAKE) views-port-timing)

# signed-off slack of each routed level, so that a miss that signoff/pending does not list stops CI
ci-slack-port: ci-route-port
	$(call ci_timed,$(call ci_signoff,bmrx_port,slack,4,slack))

ci-slack-top: ci-route-top ci-views-port
	$(call ci_timed,$(call ci_signoff,bmrx_top,slack,4,slack))

# constraints and taps of each placed level
ci-early-port: ci-route-port
	$(call ci_timed,$(SIGNOFF) run signoff/bmrx_port.toml --early $(PORT_BUILD)/placed.def --out $(CI_BUILD)/early_bmrx_port)

ci-early-top: ci-route-top ci-views-port
	$(call ci_timed,$(SIGNOFF) run signoff/bmrx_top.toml --early $(TOP_PLACED_DEF) --out $(CI_BUILD)/early_bmrx_top)

ci-floorplan: ci-route-top
	$(call ci_timed,$(MAKE) check-floorplan check-floorplan-bad $(CI_AFTER_FLOW))

ci-layout-sums: ci-route-top ci-views-port
	$(call ci_timed,$(LAYOUT_SUMS) --reference $(LAYOUT_REFERENCE) --root build && $(MAKE) layout-sums-bad)

ci-checks-port: ci-route-port
	$(call ci_timed,$(MAKE) check-scan-port check-scan-bad check-reset-port check-reset-bad $(CI_AFTER_FLOW))

ci-checks-top: ci-route-top
	$(call ci_timed,$(MAKE) check-scan-top check-reset-top $(CI_AFTER_FLOW))

ci-equiv-port: ci-route-port
	$(call ci_timed,$(MAKE) equiv-port equiv-bad $(CI_AFTER_FLOW))

ci-equiv-top: ci-route-top
	$(call ci_timed,$(MAKE) equiv-top $(CI_AFTER_FLOW))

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

.PHONY: signoff signoff-port signoff-top signoff-verdict
signoff: signoff-port signoff-top signoff-verdict checks measure equiv layout-sums

# Each level's verdict is kept in a file, so that the top is still judged when the partition has a miss; the make
# fails afterwards, in signoff-verdict, if either level failed.
SIGNOFF_STATUS = build/signoff/$(1).status

signoff-port:
	$(MAKE) route-port
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/bmrx_port.toml $(SIGNOFF_FLAGS); echo $$? > $(call SIGNOFF_STATUS,bmrx_port)

signoff-top: signoff-port
	$(MAKE) route-top
	$(MAKE) views-port-timing
	$(SIGNOFF) run signoff/bmrx_top.toml $(SIGNOFF_FLAGS); echo $$? > $(call SIGNOFF_STATUS,bmrx_top)

signoff-verdict: signoff-port signoff-top
	@failed=0; for level in bmrx_port bmrx_top; do \
	  status=$$(cat build/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit status $$status"; test "$$status" = 0 || failed=1; \
	done; exit $$failed

# The layout must equal run l02's files: the routed databases, GDS, SPEF, netlists and the partition's timing views
# (GDS with its time stamps blanked). views-sums does the same for make views (run v09, release 2.1's views).
LAYOUT_SUMS := $(PYTHON) scripts/layout_sums.py
LAYOUT_REFERENCE := runs/l02_layout.sha256
VIEWS_REFERENCE := runs/v09_views.sha256

.PHONY: layout-sums layout-sums-bad views-sums
layout-sums: signoff-top
	$(LAYOUT_SUMS) --reference $(LAYOUT_REFERENCE) --root build
	$(MAKE) layout-sums-bad

views-sums:
	$(LAYOUT_SUMS) --reference $(VIEWS_REFERENCE) --root build

# a reference with one digest changed must be refused
layout-sums-bad:
	@mkdir -p $(CI_BUILD)
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(LAYOUT_REFERENCE) \
	  > $(CI_BUILD)/bad_layout.sha256
	! $(LAYOUT_SUMS) --reference $(CI_BUILD)/bad_layout.sha256 --root build > $(CI_BUILD)/bad_layout.txt
	grep -q "^FAIL bmrx_port/final.def" $(CI_BUILD)/bad_layout.txt
	@echo "layout-sums-bad: the changed digest was refused"
