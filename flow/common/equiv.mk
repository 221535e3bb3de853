include $(TOOLS_DIR)/equiv.mk

EQUIV_BUILD := build/equiv
EQUIV_PORT := $(EQUIV_BUILD)/port
EQUIV_TOP := $(EQUIV_BUILD)/top
EQUIV_BAD := $(EQUIV_BUILD)/port_bad
EQUIV_BAD_GATE := $(EQUIV_BUILD)/port_bad_gate

# the checks run the flow first, unless EQUIV_AFTER is set empty
EQUIV_AFTER ?= flow

# the routed database where there is one, else the placed one
EQUIV_PORT_DBS := $(PORT_BUILD)/final.odb $(PORT_BUILD)/7_place.odb
EQUIV_TOP_DBS := $(TOP_BUILD)/final.odb $(TOP_BUILD)/3_3_place.odb

EQUIV_PORT_LIBS = $(LIBS_SS)
EQUIV_TOP_LIBS = $(TOP_SS_LIBS) $(TOP_SRAM_LIB)
EQUIV_PORT_CLOCKS := rx_clk clk_core
EQUIV_TOP_CLOCKS := clk_core clk_fabric $(addprefix rx_clk,0 1 2 3 4 5 6 7)

# scan_en is held low, and the scan outputs, which the rtl ties low, leave both sides
EQUIV_SCAN_OUTPUT := scan_out
EQUIV_HOLD := scan_en=0

EQUIV_PORT_JOB = $(EQUIV_JOB) --top bmrx_port --libs $(EQUIV_PORT_LIBS) --clocks $(EQUIV_PORT_CLOCKS) --hold $(EQUIV_HOLD)
EQUIV_TOP_JOB = $(EQUIV_JOB) --top bmrx_top --libs $(EQUIV_TOP_LIBS) --clocks $(EQUIV_TOP_CLOCKS) --hold $(EQUIV_HOLD)

# netlist of the first database of a list that exists
equiv_export = db=""; for file in $(1); do if [ -f $$file ]; then db=$$file; break; fi; done; \
  if [ -z "$$db" ]; then echo "none of $(1) exists"; exit 1; fi; \
  echo "netlist of $$db"; \
  env CHECK_DB=$$db CHECK_NETLIST=$(2) $(EQUIV_EXPORT_RUN) scripts/write_netlist.tcl > $(2:.v=.log) 2>&1 \
  || { tail -n 20 $(2:.v=.log); exit 1; }

# the inner stages of a second synthesis guide the check, and fit best where it repeats the flow's netlist
equiv_same_netlist = cmp -s $(1) $(2) || echo "note: $(1) differs from $(2), so the hints fit the netlist less well"

.PHONY: equiv equiv-port equiv-top equiv-bad equiv-port-inputs equiv-top-inputs
.NOTPARALLEL: equiv

equiv: equiv-port equiv-top equiv-bad

equiv-port-inputs: $(EQUIV_AFTER)
	rm -rf $(EQUIV_PORT)
	mkdir -p $(EQUIV_PORT)/in $(EQUIV_PORT)/export $(EQUIV_PORT)/synth
	@$(call equiv_export,$(EQUIV_PORT_DBS),$(EQUIV_PORT)/export/bmrx_port.v)
	$(PYTHON) scripts/remove_ports.py --netlist $(EQUIV_PORT)/export/bmrx_port.v --top bmrx_port \
	  --port $(EQUIV_SCAN_OUTPUT) --out $(EQUIV_PORT)/in/net.v
	@echo "reference of bmrx_port from the rtl"
	@$(call EQUIV_REFERENCE,bmrx_port,$(EQUIV_PORT_LIBS),,$(EQUIV_SCAN_OUTPUT),$(PORT_SOURCES),$(EQUIV_PORT)/in/ref.v)
	@echo "synthesis of bmrx_port again, with its inner stages"
	@env SYNTH_TOP=bmrx_port SYNTH_NETLIST=$(EQUIV_PORT)/synth/synth.v SYNTH_REPORTS=$(EQUIV_PORT)/synth \
	  SYNTH_STAGES=$(EQUIV_PORT)/in/st SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS="$(LIBS_SS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_GATED_DONT_USE)" $(SYNTH_GATING) SYNTH_RC_TCL=$(RC_TCL) \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLACKBOXES= \
	  SYNTH_SOURCES="$(PORT_SOURCES)" SYNTH_SDC=$(PORT_SDC) SYNTH_SDC_DIR=$(PORT_SDC_DIR) \
	  $(SYNTH_RUN) > $(EQUIV_PORT)/synth/synth.log 2>&1 || { tail -n 20 $(EQUIV_PORT)/synth/synth.log; exit 1; }
	@$(call equiv_same_netlist,$(EQUIV_PORT)/synth/synth.v,$(PORT_BUILD)/synth.v)
	@$(EQUIV_PORT_JOB) --dir $(EQUIV_PORT)

equiv-port: equiv-port-inputs
	$(EQUIV_RUN) --dir $(EQUIV_PORT) --name equiv-port

# the partitions are boxes here, proved at their own level, and the SRAMs are compared at their pins
equiv-top-inputs: $(EQUIV_AFTER)
	rm -rf $(EQUIV_TOP)
	mkdir -p $(EQUIV_TOP)/in $(EQUIV_TOP)/export $(EQUIV_TOP)/synth
	@$(call equiv_export,$(EQUIV_TOP_DBS),$(EQUIV_TOP)/export/bmrx_top.v)
	$(PYTHON) scripts/remove_ports.py --netlist $(EQUIV_TOP)/export/bmrx_top.v --top bmrx_top \
	  --port $(EQUIV_SCAN_OUTPUT) --out $(EQUIV_TOP)/in/net.v
	@echo "reference of bmrx_top from the rtl"
	@$(call EQUIV_REFERENCE,bmrx_top,$(EQUIV_TOP_LIBS),bmrx_port,$(EQUIV_SCAN_OUTPUT),$(TOP_SOURCES),$(EQUIV_TOP)/in/ref.v)
	@echo "synthesis of bmrx_top again, with its inner stages"
	@env SYNTH_TOP=bmrx_top SYNTH_NETLIST=$(EQUIV_TOP)/synth/synth.v SYNTH_REPORTS=$(EQUIV_TOP)/synth \
	  SYNTH_STAGES=$(EQUIV_TOP)/in/st SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS="$(TOP_SS_LIBS) $(TOP_SRAM_LIB)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF)" SYNTH_DONT_USE="$(SYNTH_GATED_DONT_USE)" $(SYNTH_GATING) \
	  SYNTH_RC_TCL=$(RC_TCL) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_BLACKBOXES=bmrx_port SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(TOP_SDC_DIR) \
	  $(SYNTH_RUN) > $(EQUIV_TOP)/synth/synth.log 2>&1 || { tail -n 20 $(EQUIV_TOP)/synth/synth.log; exit 1; }
	@$(call equiv_same_netlist,$(EQUIV_TOP)/synth/synth.v,$(TOP_NETLIST))
	@$(EQUIV_TOP_JOB) --dir $(EQUIV_TOP)

equiv-top: equiv-top-inputs
	$(EQUIV_RUN) --dir $(EQUIV_TOP) --name equiv-top

# reference and hints of the partition's check, for a broken copy of its netlist
equiv_bad_inputs = rm -rf $(1); mkdir -p $(1)/in; \
  cp -r $(EQUIV_PORT)/in/ref.v $(EQUIV_PORT)/in/ref.v.boxes $(EQUIV_PORT)/in/st $(1)/in/

# the check must find the partition with one AND gate of the slicer turned into an OR gate, and with the enable of
# one inferred clock gate of the burst control tied high
equiv-bad: equiv-port-inputs
	$(call equiv_bad_inputs,$(EQUIV_BAD))
	$(PYTHON) tests/cases/equiv/change_gate.py --netlist $(EQUIV_PORT)/in/net.v --scope u_slicer. \
	  --cell AND2x2 --to OR2x2 --out $(EQUIV_BAD)/in/net.v
	@$(EQUIV_PORT_JOB) --dir $(EQUIV_BAD)
	$(EQUIV_RUN) --dir $(EQUIV_BAD) --name equiv-bad --expect different
	$(call equiv_bad_inputs,$(EQUIV_BAD_GATE))
	$(PYTHON) tests/cases/equiv/tie_gate_enable.py --netlist $(EQUIV_PORT)/in/net.v --scope u_burst_ctl. \
	  --out $(EQUIV_BAD_GATE)/in/net.v
	@$(EQUIV_PORT_JOB) --dir $(EQUIV_BAD_GATE)
	$(EQUIV_RUN) --dir $(EQUIV_BAD_GATE) --name equiv-bad-gate --expect different
