include $(TOOLS_DIR)/sim_checks.mk

CHECK_BUILD := build/checks
CHECK_PORTS := 0 1 2 3 4 5 6 7
CHECK_LEFS = $(CELL_LEFS) $(TOP_SRAM_LEF)
SRAM_MODEL := rtl/models/fakeregfile_128x64.sv

# the register clock gates run on the project's own model in place of the kit's
GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv

# the kit has cell models of the RVT flavour only, so the checks copy them to the other flavours at run time
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# the checks run the flow's stages first, unless the AFTER variables are set empty
SCAN_CHECK_AFTER ?= flow
RESET_PORT_AFTER ?= synth-port
RESET_TOP_AFTER ?= synth-port synth-top

.PHONY: checks check-scan check-scan-port check-scan-top check-scan-bad check-reset check-reset-port \
  check-reset-top check-reset-bad

checks: check-scan check-scan-bad check-reset check-reset-bad

# scan shift on the routed database that is handed off, or on the placed one while the level has no routed one
SCAN_PORT_DBS ?= $(PORT_BUILD)/final.odb $(PORT_BUILD)/7_place.odb
SCAN_TOP_DBS ?= $(TOP_BUILD)/final.odb $(TOP_BUILD)/3_3_place.odb

SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --lef $(CHECK_LEFS) --cell-models $(CELL_MODELS) \
  --gate-model $(GATE_MODEL) --flavours $(VT_TAGS) --simulator '$(SIM_NETLIST_RUN)' --timeout 1800

# chains 2p and 2p+1 of the top are those of partition p
SCAN_PORT_CHAIN_CLOCKS := 0 rx_clk0 1 clk_core 2 rx_clk1 3 clk_core 4 rx_clk2 5 clk_core 6 rx_clk3 7 clk_core \
  8 rx_clk4 9 clk_core 10 rx_clk5 11 clk_core 12 rx_clk6 13 clk_core 14 rx_clk7 15 clk_core

# The database is chosen by the shell, because a wildcard of make is read before the flow has written final.odb.
write_netlist = db=""; for file in $(1); do if [ -f $$file ]; then db=$$file; break; fi; done; \
  if [ -z "$$db" ]; then echo "none of $(1) exists"; exit 1; fi; \
  echo "netlist of $$db"; env CHECK_DB=$$db CHECK_NETLIST=$(2) $(PNR_RUN) scripts/write_netlist.tcl > $(2:.v=.log)

check-scan: check-scan-port check-scan-top

check-scan-port: $(SCAN_CHECK_AFTER)
	@mkdir -p $(CHECK_BUILD)/scan_port
	$(call write_netlist,$(SCAN_PORT_DBS),$(CHECK_BUILD)/scan_port/bmrx_port.v)
	$(SCAN_SIM) --top bmrx_port --netlist $(CHECK_BUILD)/scan_port/bmrx_port.v --chain-clock $(SCAN_CHAINS) \
	  --out $(CHECK_BUILD)/scan_port

check-scan-top: $(SCAN_CHECK_AFTER)
	@mkdir -p $(CHECK_BUILD)/scan_top
	$(call write_netlist,$(SCAN_TOP_DBS),$(CHECK_BUILD)/scan_top/bmrx_top.v)
	$(call write_netlist,$(SCAN_PORT_DBS),$(CHECK_BUILD)/scan_top/bmrx_port.v)
	$(SCAN_SIM) --top bmrx_top --netlist $(CHECK_BUILD)/scan_top/bmrx_top.v $(CHECK_BUILD)/scan_top/bmrx_port.v \
	  --model $(SRAM_MODEL) --chain-clock $(SCAN_PORT_CHAIN_CLOCKS) $(TOP_SCAN_CHAINS) --out $(CHECK_BUILD)/scan_top


# the check must refuse a chain cut in its middle, a flop whose SE is tied low and a clock gate whose SE is tied low
SCAN_BAD := $(CHECK_BUILD)/scan_bad
GATE_CASES := tests/cases/gates

check-scan-bad: $(SCAN_CHECK_AFTER)
	@mkdir -p $(SCAN_BAD)
	$(call write_netlist,$(SCAN_PORT_DBS),$(SCAN_BAD)/bmrx_port.v)
	$(PYTHON) scripts/break_netlist.py si --netlist $(SCAN_BAD)/bmrx_port.v --top bmrx_port --lef $(CHECK_LEFS) \
	  --chain 0 --out $(SCAN_BAD)/si/bmrx_port.v
	! $(SCAN_SIM) --top bmrx_port --netlist $(SCAN_BAD)/si/bmrx_port.v --chain-clock $(SCAN_CHAINS) \
	  --out $(SCAN_BAD)/si > $(SCAN_BAD)/si.txt
	@cat $(SCAN_BAD)/si.txt
	grep -q "^  chain 0 stops after" $(SCAN_BAD)/si.txt
	grep -q "^  chain 0: .* bits wrong" $(SCAN_BAD)/si.txt
	$(PYTHON) scripts/break_netlist.py se --netlist $(SCAN_BAD)/bmrx_port.v --top bmrx_port --lef $(CHECK_LEFS) \
	  --chain 0 --out $(SCAN_BAD)/se/bmrx_port.v
	! $(SCAN_SIM) --top bmrx_port --netlist $(SCAN_BAD)/se/bmrx_port.v --chain-clock $(SCAN_CHAINS) \
	  --out $(SCAN_BAD)/se > $(SCAN_BAD)/se.txt
	@cat $(SCAN_BAD)/se.txt
	grep -q "^  1 flop took D while scan_en was high" $(SCAN_BAD)/se.txt
	$(PYTHON) $(GATE_CASES)/tie_gate_pin.py --pin SE --netlist $(SCAN_BAD)/bmrx_port.v --top bmrx_port \
	  --lef $(CHECK_LEFS) --out $(SCAN_BAD)/gate_se/bmrx_port.v
	! $(SCAN_SIM) --top bmrx_port --netlist $(SCAN_BAD)/gate_se/bmrx_port.v --chain-clock $(SCAN_CHAINS) \
	  --out $(SCAN_BAD)/gate_se > $(SCAN_BAD)/gate_se.txt
	@cat $(SCAN_BAD)/gate_se.txt
	grep -q "^  1 clock gate with SE off scan_en, first " $(SCAN_BAD)/gate_se.txt
	grep -q "^  [0-9]* flops* saw an unknown clock" $(SCAN_BAD)/gate_se.txt
	@echo "check-scan-bad: the cut chain, the flop off scan_en and the clock gate off scan_en were refused"

# four-state reset check of the synthesized netlists, partitions as their own netlists at the top
RESET_CHECK = $(PYTHON) scripts/reset_x_check.py --lef $(CHECK_LEFS) --cell-models $(CELL_MODELS) \
  --gate-model $(GATE_MODEL) --flavours $(VT_TAGS) \
  --qualify pay_data=pay_valid 'rpt_*=rpt_valid' --simulator '$(SIM_NETLIST_RUN)' --timeout 1800

RESET_PORT_ARGS = --top bmrx_port --clock rx_clk=1280 clk_core=709 --reset rx_rst_n=rx_clk core_rst_n=clk_core \
  --input rpt_ready=1
RESET_TOP_ARGS = --top bmrx_top --clock clk_core=709 clk_fabric=2500 $(foreach port,$(CHECK_PORTS),rx_clk$(port)=1280) \
  --reset core_rst_n=clk_core hresetn=clk_fabric $(foreach port,$(CHECK_PORTS),rx_rst$(port)_n=rx_clk$(port)) \
  --input hready=1 --model $(SRAM_MODEL)

check-reset: check-reset-port check-reset-top

check-reset-port: $(RESET_PORT_AFTER)
	$(RESET_CHECK) $(RESET_PORT_ARGS) --netlist $(PORT_BUILD)/synth.v --rtl $(PORT_SOURCES) --out $(CHECK_BUILD)/reset_port

check-reset-top: $(RESET_TOP_AFTER)
	$(RESET_CHECK) $(RESET_TOP_ARGS) --netlist $(TOP_NETLIST) $(PORT_BUILD)/synth.v \
	  --rtl $(TOP_SOURCES) $(filter-out $(TOP_SOURCES),$(PORT_SOURCES)) \
	  --out $(CHECK_BUILD)/reset_top

# the check must refuse a partition whose rx_active flop has lost its reset, and one whose burst controller has a
# clock gate that never opens
RESET_BAD := $(CHECK_BUILD)/reset_bad

check-reset-bad: $(RESET_PORT_AFTER)
	@mkdir -p $(RESET_BAD)
	$(PYTHON) scripts/break_netlist.py reset --netlist $(PORT_BUILD)/synth.v --top bmrx_port --lef $(CHECK_LEFS) \
	  --output rx_active --out $(RESET_BAD)/bmrx_port.v
	! $(RESET_CHECK) $(RESET_PORT_ARGS) --netlist $(RESET_BAD)/bmrx_port.v --rtl $(PORT_SOURCES) --out $(RESET_BAD) \
	  > $(RESET_BAD).txt
	@cat $(RESET_BAD).txt
	grep -q "^  rx_active is unknown" $(RESET_BAD).txt
	$(PYTHON) $(GATE_CASES)/tie_gate_pin.py --pin ENA --under u_burst_ctl. --netlist $(PORT_BUILD)/synth.v \
	  --top bmrx_port --lef $(CHECK_LEFS) --out $(RESET_BAD)_gate/bmrx_port.v
	! $(RESET_CHECK) $(RESET_PORT_ARGS) --netlist $(RESET_BAD)_gate/bmrx_port.v --rtl $(PORT_SOURCES) \
	  --out $(RESET_BAD)_gate > $(RESET_BAD)_gate.txt
	@cat $(RESET_BAD)_gate.txt
	grep -q "^  [0-9]* registers behind 1 clock gate missed their RTL value" $(RESET_BAD)_gate.txt
	@echo "check-reset-bad: the partition without its rx_active reset and the closed clock gate were refused"
