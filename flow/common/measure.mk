MEASURE_BUILD := build/measure
MEASURE_THREADS ?= 3
MEASURE_TIMEOUT ?= 1800
MEASURE_TOP_BUILD ?= build/bmrx_top
MEASURE_SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
MEASURE_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# floorplan figures come from the as-built DEFs; the partition's placed DEF is judged too
MEASURE_PORT_DEFS ?= $(PORT_BUILD)/placed.def $(PORT_BUILD)/final.def
MEASURE_TOP_DEF ?= $(MEASURE_TOP_BUILD)/final.def
MEASURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MEASURE_SRAM_LEF) $(PORT_BUILD)/bmrx_port.lef

# timing sessions read each level's netlist and SPEF, written from its routed database where the flow has not
MEASURE_SESSION = --libs-ss $(LIBS_SS) $(MEASURE_SRAM_LIB) --libs-ff $(LIBS_FF) $(MEASURE_SRAM_LIB) \
  --timer '$(PNR_RUN)' --timeout $(MEASURE_TIMEOUT) --port $(PORT_BUILD) \
  --crossings constraints/bmrx_port.crossings.sdc --limits signoff/bmrx_top.limits.toml \
  --writer '$(PNR_RUN)' --rcx-rules $(RCX_RULES)
MEASURE_FLAT = $(MEASURE_SESSION) --top $(MEASURE_TOP_BUILD)
MEASURE_TOP_MODES = func=constraints/bmrx_top.func.sdc scan_shift=constraints/bmrx_top.scan_shift.sdc

MEASURE_CHECKS := measure-timing measure-clocks measure-gray measure-floorplan
MEASURE_BAD_CHECKS := measure-timing-bad measure-clocks-bad measure-gray-bad measure-floorplan-bad

.PHONY: measure $(MEASURE_CHECKS) measure-clocks-port measure-gray-port measure-bad $(MEASURE_BAD_CHECKS)

measure $(MEASURE_CHECKS) measure-clocks-port measure-gray-port $(MEASURE_BAD_CHECKS): PNR_THREADS = $(MEASURE_THREADS)

MEASURE_RUN_TIMING = $(PYTHON) scripts/measure_timing.py $(MEASURE_FLAT) --sdc $(MEASURE_TOP_MODES) \
  --out $(MEASURE_BUILD)/timing
MEASURE_RUN_CLOCKS = $(PYTHON) scripts/measure_clocks.py $(MEASURE_FLAT) --sdc constraints/bmrx_top.func.sdc \
  --out $(MEASURE_BUILD)/clocks
# the Gray bus table for the measurements document, titled with MEASURE_RUN and the commit
MEASURE_RUN ?=
MEASURE_RUN_GRAY = $(PYTHON) scripts/measure_gray.py $(MEASURE_FLAT) --sdc constraints/bmrx_top.func.sdc \
  --out $(MEASURE_BUILD)/gray --table $(MEASURE_BUILD)/gray/gray_skew.rst --run '$(MEASURE_RUN)'
MEASURE_RUN_FLOORPLAN = $(PYTHON) scripts/measure_floorplan.py --port-def $(MEASURE_PORT_DEFS) \
  --top-def $(MEASURE_TOP_DEF) --lef $(MEASURE_LEFS)

# every measurement runs, and the target fails if any of them did
measure:
	@failed=0; \
	$(MEASURE_RUN_TIMING) || failed=$$((failed + 1)); \
	$(MEASURE_RUN_CLOCKS) || failed=$$((failed + 1)); \
	$(MEASURE_RUN_GRAY) || failed=$$((failed + 1)); \
	$(MEASURE_RUN_FLOORPLAN) || failed=$$((failed + 1)); \
	echo "measure: $$failed of $(words $(MEASURE_CHECKS)) failed"; \
	test $$failed -eq 0

measure-timing:
	$(MEASURE_RUN_TIMING)

measure-clocks:
	$(MEASURE_RUN_CLOCKS)

measure-gray:
	$(MEASURE_RUN_GRAY)

measure-floorplan:
	$(MEASURE_RUN_FLOORPLAN)

# the partition alone, before the top is routed
measure-clocks-port:
	$(PYTHON) scripts/measure_clocks.py $(MEASURE_SESSION) --level port --sdc constraints/bmrx_port.func.sdc \
	  --out $(MEASURE_BUILD)/clocks_port

measure-gray-port:
	$(PYTHON) scripts/measure_gray.py $(MEASURE_SESSION) --level port --sdc constraints/bmrx_port.func.sdc \
	  --out $(MEASURE_BUILD)/gray_port --table $(MEASURE_BUILD)/gray_port/gray_skew.rst --run '$(MEASURE_RUN)'

# Bad inputs. A stand-in top places the routed partition eight times and wires it straight to its own pins, with the
# Gray registers of the real top and, where asked, a chain of buffers on one clock or one Gray bit. The routed die
# with two nets left out of the top's SPEF, one inside the top and one that reaches a partition pin, must be refused
# for those two alone. The routed partition without the registers behind one clock gate must be refused for that gate.
MEASURE_BAD := $(MEASURE_BUILD)/bad
MEASURE_CASES := tests/cases/measure
stand_in = $(PYTHON) $(MEASURE_CASES)/stand_in.py --netlist $(PORT_BUILD)/final.v --out $(MEASURE_BAD)/$(1) $(2)
MEASURE_STAND_IN = $(MEASURE_SESSION) --top-module measure_stand_in \
  --top-netlist $(MEASURE_BAD)/$(1)/stand_in.v --top-spef $(MEASURE_BAD)/$(1)/stand_in.spef

measure-bad: $(MEASURE_BAD_CHECKS)
	@echo "measure-bad: each measurement refused its bad input"

measure-timing-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call stand_in,plain)
	! $(PYTHON) scripts/measure_timing.py $(call MEASURE_STAND_IN,plain) --out $(MEASURE_BAD)/timing \
	  --sdc func=$(MEASURE_CASES)/fast_core.func.sdc scan_shift=$(MEASURE_CASES)/stand_in.scan_shift.sdc \
	  > $(MEASURE_BAD)/timing.txt
	@cat $(MEASURE_BAD)/timing.txt
	grep -q "^  over the limit: func SS clk_core setup -" $(MEASURE_BAD)/timing.txt
	grep -q "^flat timing: FAIL" $(MEASURE_BAD)/timing.txt
	$(PYTHON) $(MEASURE_CASES)/drop_net.py --spef $(MEASURE_TOP_BUILD)/final.spef --out $(MEASURE_BAD)/dropped/final.spef
	! $(PYTHON) scripts/measure_timing.py $(MEASURE_SESSION) --top-netlist $(MEASURE_TOP_BUILD)/final.v \
	  --top-spef $(MEASURE_BAD)/dropped/final.spef --out $(MEASURE_BAD)/timing_dropped \
	  --sdc func=constraints/bmrx_top.func.sdc > $(MEASURE_BAD)/timing_dropped.txt
	@cat $(MEASURE_BAD)/timing_dropped.txt
	grep -q "^  over the limit: 1 driver without parasitics: " $(MEASURE_BAD)/timing_dropped.txt
	grep -q "^  over the limit: 1 partition pin with parasitics on one side only: " $(MEASURE_BAD)/timing_dropped.txt
	grep -q "^flat timing: FAIL (2 over the limit)" $(MEASURE_BAD)/timing_dropped.txt
	@echo "measure-timing-bad: clk_core at 350 ps, a net without parasitics and half a boundary net were refused"

measure-clocks-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call stand_in,slow_clock,--slow-clock 5:8)
	! $(PYTHON) scripts/measure_clocks.py $(call MEASURE_STAND_IN,slow_clock) --out $(MEASURE_BAD)/clocks \
	  --sdc $(MEASURE_CASES)/stand_in.func.sdc > $(MEASURE_BAD)/clocks.txt
	@cat $(MEASURE_BAD)/clocks.txt
	grep -q "^  over the limit: SS clk_core skew in whole die" $(MEASURE_BAD)/clocks.txt
	grep -q "^clock skew and insertion: FAIL" $(MEASURE_BAD)/clocks.txt
	$(PYTHON) $(MEASURE_CASES)/drop_gate.py --netlist $(PORT_BUILD)/final.v --lef $(MEASURE_LEFS) \
	  --out $(MEASURE_BAD)/dropped_gate/final.v
	! $(PYTHON) scripts/measure_clocks.py $(MEASURE_SESSION) --level port --sdc constraints/bmrx_port.func.sdc \
	  --port-netlist $(MEASURE_BAD)/dropped_gate/final.v --port-spef $(PORT_BUILD)/final.spef \
	  --out $(MEASURE_BAD)/clocks_gate > $(MEASURE_BAD)/clocks_gate.txt
	@cat $(MEASURE_BAD)/clocks_gate.txt
	grep -q "^  over the limit: 1 clock gate reaches no register and no macro, first " $(MEASURE_BAD)/clocks_gate.txt
	grep -q "^clock skew and insertion: FAIL (1 over the limit)" $(MEASURE_BAD)/clocks_gate.txt
	@echo "measure-clocks-bad: eight buffers on one partition's clk_core and a gate without its registers were refused"

measure-gray-bad:
	@mkdir -p $(MEASURE_BAD)
	$(call stand_in,slow_gray,--slow-gray 2:7:12)
	! $(PYTHON) scripts/measure_gray.py $(call MEASURE_STAND_IN,slow_gray) --out $(MEASURE_BAD)/gray \
	  --sdc $(MEASURE_CASES)/stand_in.func.sdc > $(MEASURE_BAD)/gray.txt
	@cat $(MEASURE_BAD)/gray.txt
	grep -q "^  over the limit: ptm_gray2 at SS: spread [0-9.]* ps from bit [0-9]* to bit 7," $(MEASURE_BAD)/gray.txt
	grep -q "^Gray bus skew: FAIL" $(MEASURE_BAD)/gray.txt
	@echo "measure-gray-bad: twelve buffers on one Gray bit were refused, and that bit was named"

# the partition with every cell in SLVT, and the top with its last partition moved 10 um east
measure-floorplan-bad:
	@mkdir -p $(MEASURE_BAD)
	$(PYTHON) $(MEASURE_CASES)/bad_floorplan.py --port-def $(PORT_BUILD)/placed.def \
	  --top-def $(MEASURE_TOP_BUILD)/placed.def --out $(MEASURE_BAD)
	! $(PYTHON) scripts/measure_floorplan.py --port-def $(MEASURE_BAD)/bmrx_port_slvt.def \
	  --top-def $(MEASURE_BAD)/bmrx_top_wide.def --lef $(MEASURE_LEFS) > $(MEASURE_BAD)/floorplan.txt
	@cat $(MEASURE_BAD)/floorplan.txt
	grep -q "bmrx_port_slvt.def: slvt 100.0% of cells, limit 32%" $(MEASURE_BAD)/floorplan.txt
	grep -q "channel u_port6 to u_port7 [0-9.]* um, limit 12 um" $(MEASURE_BAD)/floorplan.txt
	@echo "measure-floorplan-bad: the SLVT partition and the wide channel were refused"

# Unit tables of the plan, titled with UNITS_RUN. Both read a finished build and sign-off, and top-units remakes
# only the top's synthesis before it (TOP_UNITS_AFTER).
.PHONY: top-units gating-units
UNITS_RUN ?=
TOP_UNITS_AFTER ?= synth-top
GATING_SIGNOFF ?= build/signoff/bmrx_port

TOP_UNITS = \
  --unit "grant sequencers (8)" '^g_slice\[\d\]\.u_grant_seq\.' \
  --unit "context memory wrappers (8, with the 16 SRAMs)" '^g_slice\[\d\]\.u_ctx_mem\.' \
  --unit "write-back (8)" '^g_slice\[\d\]\.u_writeback\.' \
  --unit "slice stages (8)" '^g_slice\[\d\]\.u_stage\.' \
  --unit "output pipelines (8)" '^g_slice\[\d\]\.u_out_pipe\.' \
  --unit "lane and credit pipes of the outer slices" '^g_slice\[\d\]\.g_far' \
  --unit "reset pipes and core reset synchronizer" '^(g_slice\[\d\]\.u_rst_pipe|u_rst_pipe_|u_core_rst_sync)' \
  --unit "report stream" '^(u_report_arb|u_status_pipe)\.' \
  --unit "PON time" '^u_pon_time\.' \
  --unit "AHB-Lite statistics counters (32)" '^u_ahb_regs\.u_reg_file\.g_count' \
  --unit "AHB-Lite unit, the rest" '^(u_ahb_regs|u_read_gather)\.' \
  --unit "partitions (8 instances)" '^u_port\d$$'

top-units: $(TOP_UNITS_AFTER)
	@$(PYTHON) scripts/synth_units.py --netlist $(TOP_NETLIST) --top bmrx_top $(TOP_UNITS) \
	  --title "Cells of the top by unit$(if $(UNITS_RUN), in run $(UNITS_RUN)) (make top-units)"

GATING_UNITS = \
  --unit u_ffe '^u_ffe\.' "samples, products, partial sums and the output load every receive cycle" \
  --unit u_burst_ctl '^u_burst_ctl\.' "slot fields and flags with enables under 4 bits" \
  --unit u_report_xfer '^u_report_xfer\.' "synchronizer stages" \
  --unit u_sample_in '^u_sample_in\.' "the input pipeline loads every cycle" \
  --unit u_elastic_buf '^u_elastic_buf\.' "pointer synchronizers and the output valid" \
  --unit u_arbiter '^u_arbiter\.' "selects, new state and samples load every cycle" \
  --unit u_delim_corr '^u_delim_corr\.' "the correlator window loads every cycle" \
  --unit "u_engine_a, _b" '^u_engine_[ab]\.' "products and accumulators load every cycle" \
  --unit u_seed_xfer '^u_seed_xfer\.' "synchronizer stages" \
  --unit u_cfg_xfer '^u_cfg_xfer\.' "synchronizer stages" \
  --unit "other units" '^(u_time_sync|u_slicer|u_reset_ctl)\.' \
    "u_time_sync, u_slicer and u_reset_ctl: synchronizers, the local count and the slicer's output"

# registers, gates and power of the partition by unit, for the plan's clock gating table
gating-units:
	@$(PYTHON) scripts/gating_units.py --netlist $(PORT_BUILD)/synth.v --top bmrx_port \
	  --record $(PORT_REPORTS)/synth_registers.tsv --signoff $(GATING_SIGNOFF) $(GATING_UNITS) \
	  --title "Registers of the partition by unit$(if $(UNITS_RUN), in run $(UNITS_RUN)) (make gating-units)"

# Scan shift on each routed level in the flow's own sessions, with scan_en held at 1 as the committed SDC has it and
# sign-off reads it: registers clocked, endpoints by pin kind, and shift slack into gated registers. SCAN_SHIFT_RUN
# names the run in the reports.
SCAN_SHIFT_BUILD := build/scan_shift
SCAN_SHIFT_RUN ?= $(if $(MEASURE_RUN),$(MEASURE_RUN),unnamed)
SCAN_SHIFT_PORT_REGISTERS := u_burst_ctl.burst_offset*
SCAN_SHIFT_TOP_REGISTERS := u_ahb_regs.u_slave.access_word* u_ahb_regs.u_slave.access_write*
scan_shift_env = SCAN_SHIFT_LEVEL=$(1) SCAN_SHIFT_RUN='$(SCAN_SHIFT_RUN)' \
  SCAN_SHIFT_OUT=$(SCAN_SHIFT_BUILD)/$(2)_$(1).rpt
scan_shift_port = $(call PORT_CORNER_ENV,final,) FLOW_REPORTS=$(SCAN_SHIFT_BUILD) $(call scan_shift_env,port,$(1))
scan_shift_top = env $(call scan_shift_env,top,$(1))

.PHONY: scan-shift-timing
scan-shift-timing: PNR_THREADS = $(MEASURE_THREADS)
scan-shift-timing:
	@mkdir -p $(SCAN_SHIFT_BUILD)
	$(call scan_shift_port,timing) SCAN_SHIFT_REGISTERS='$(SCAN_SHIFT_PORT_REGISTERS)' \
	  $(PNR_RUN) scripts/scan_shift_timing.tcl > $(SCAN_SHIFT_BUILD)/timing_port.log 2>&1
	$(call scan_shift_top,timing) SCAN_SHIFT_REGISTERS='$(SCAN_SHIFT_TOP_REGISTERS)' \
	  $(PNR_RUN) scripts/scan_shift_timing.tcl > $(SCAN_SHIFT_BUILD)/timing_top.log 2>&1
	@grep -h "^scan shift" $(SCAN_SHIFT_BUILD)/timing_port.log $(SCAN_SHIFT_BUILD)/timing_top.log

# Hold cells of each routed level that reach only scan flops' D pins, which shift never captures, and that
# functional hold at FF and SS does not need: every endpoint keeps a slack of 0 or more without the cell's delay.
.PHONY: shift-hold-cells
shift-hold-cells: PNR_THREADS = $(MEASURE_THREADS)
shift-hold-cells:
	@mkdir -p $(SCAN_SHIFT_BUILD)
	$(call scan_shift_port,hold_cells) SCAN_SHIFT_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	  $(PNR_RUN) scripts/shift_hold_cells.tcl > $(SCAN_SHIFT_BUILD)/hold_cells_port.log 2>&1
	$(call scan_shift_top,hold_cells) SCAN_SHIFT_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) \
	  $(PNR_RUN) scripts/shift_hold_cells.tcl > $(SCAN_SHIFT_BUILD)/hold_cells_top.log 2>&1
	@grep -h "^shift hold cells" $(SCAN_SHIFT_BUILD)/hold_cells_port.log $(SCAN_SHIFT_BUILD)/hold_cells_top.log
