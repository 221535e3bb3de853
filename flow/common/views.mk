VIEWS_BUILD ?= build/views
VIEWS_PORT = $(VIEWS_BUILD)/bmrx_port
VIEWS_TOP = $(VIEWS_BUILD)/bmrx_top
VIEWS_CORNERS := SS TT FF
VIEWS_PARTITIONS := 0 1 2 3 4 5 6 7
VIEWS_CONSTRAINTS ?= constraints

VIEWS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEWS_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
VIEWS_SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# A view may ask more of its ports than flat timing of the layout does, but may promise at most this much less, in
# ps. It is the smallest setup uncertainty of the block's clocks. The views of run v01 promise at most 13.3 ps less,
# and the partition's fast view read against the slow corner up to 258 ps less.
VIEWS_OPTIMISM := 20

VIEWS_PORT_FILES = $(addprefix $(VIEWS_PORT)/bmrx_port,.gds .lef .v .pg.v .spef $(VIEWS_CORNERS:%=_%.lib))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/bmrx_top,.gds .lef .v .pg.v .spef $(VIEWS_CORNERS:%=_%.lib))
VIEWS_CHECKS = $(foreach level,$(VIEWS_PORT) $(VIEWS_TOP),\
  $(addprefix $(level)/check/,abstract.txt netlist.txt $(VIEWS_CORNERS:%=liberty_%.txt)))

.PHONY: views views-bad

# every view is read back once, and the target fails on a missing view or a failed read-back
views: $(VIEWS_PORT_FILES) $(VIEWS_TOP_FILES) $(VIEWS_CHECKS)
	@for file in $(VIEWS_PORT_FILES) $(VIEWS_TOP_FILES); do \
	  test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@grep -h -e ": PASS" $(VIEWS_CHECKS)
	@echo "views: $(words $(VIEWS_PORT_FILES) $(VIEWS_TOP_FILES)) views in $(VIEWS_BUILD)," \
	  "$(words $(VIEWS_CHECKS)) read-backs passed"

# partition: the layout, abstract and timing views that its flow wrote for the top, and its netlists and parasitics
$(VIEWS_PORT)/bmrx_port.gds: $(PORT_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_PORT)/bmrx_port.lef: $(PORT_BUILD)/bmrx_port.lef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_PORT)/bmrx_port_%.lib: $(PORT_BUILD)/bmrx_port_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_PORT)/bmrx_port.spef: $(PORT_BUILD)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_PORT)/bmrx_port.v $(VIEWS_PORT)/bmrx_port.pg.v &: $(PORT_BUILD)/final.odb scripts/views_netlist.tcl
	mkdir -p $(@D)
	env VIEWS_DB=$< VIEWS_NETLIST=$(VIEWS_PORT)/bmrx_port.v VIEWS_PG_NETLIST=$(VIEWS_PORT)/bmrx_port.pg.v \
	  $(PNR_RUN) scripts/views_netlist.tcl > $(VIEWS_PORT)/netlist.log

# top: the SRAMs' abstracts and the partition's layout merged into the routed DEF
$(VIEWS_TOP)/fakeregfile_128x64.gds: $(VIEWS_SRAM_LEF) scripts/views_sram_gds.py
	mkdir -p $(@D)
	$(PYTHON) scripts/views_sram_gds.py --tech $(VIEWS_TECH) --tech-lef $(TECH_LEF) --lef $(VIEWS_SRAM_LEF) \
	  --cell fakeregfile_128x64 --out $@

$(VIEWS_TOP)/bmrx_top.gds: $(TOP_BUILD)/final.def $(VIEWS_PORT)/bmrx_port.gds $(VIEWS_PORT)/bmrx_port.lef \
  $(VIEWS_TOP)/fakeregfile_128x64.gds flow/common/gds_merge.py
	$(PYTHON) flow/common/gds_merge.py --def $< --tech $(VIEWS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(VIEWS_SRAM_LEF) $(VIEWS_PORT)/bmrx_port.lef \
	  --gds $(CELL_GDS) $(VIEWS_PORT)/bmrx_port.gds $(VIEWS_TOP)/fakeregfile_128x64.gds --out $@

# one session a corner, on the partitions' own views of that corner; the SS session writes the abstract too
VIEWS_TOP_SESSION = $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef scripts/views_top.tcl \
  $(addprefix $(VIEWS_CONSTRAINTS)/,bmrx_top.func.sdc bmrx_top.crossings.sdc bmrx_common.sdc)

views_top_session = env VIEWS_CORNER=$(1) VIEWS_DB=$(TOP_BUILD)/final.odb VIEWS_SPEF=$(TOP_BUILD)/final.spef \
  VIEWS_LIBS="$(LIBS_$(1)) $(VIEWS_SRAM_LIB) $(VIEWS_PORT)/bmrx_port_$(1).lib" \
  VIEWS_SDC=$(VIEWS_CONSTRAINTS)/bmrx_top.func.sdc VIEWS_LIB_OUT=$(VIEWS_TOP)/bmrx_top_$(1).lib $(2) \
  $(PNR_RUN) scripts/views_top.tcl > $(VIEWS_TOP)/views_$(1).log

$(VIEWS_TOP)/bmrx_top_SS.lib $(VIEWS_TOP)/bmrx_top.lef &: $(VIEWS_TOP_SESSION) $(VIEWS_PORT)/bmrx_port_SS.lib
	mkdir -p $(VIEWS_TOP)
	$(call views_top_session,SS,VIEWS_LEF_OUT=$(VIEWS_TOP)/bmrx_top.lef)

$(VIEWS_TOP)/bmrx_top_%.lib: $(VIEWS_TOP_SESSION) $(VIEWS_PORT)/bmrx_port_%.lib
	mkdir -p $(@D)
	$(call views_top_session,$*)

$(VIEWS_TOP)/bmrx_top.spef: $(TOP_BUILD)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/bmrx_top.v $(VIEWS_TOP)/bmrx_top.pg.v &: $(TOP_BUILD)/final.odb scripts/views_netlist.tcl
	mkdir -p $(@D)
	env VIEWS_DB=$< VIEWS_NETLIST=$(VIEWS_TOP)/bmrx_top.v VIEWS_PG_NETLIST=$(VIEWS_TOP)/bmrx_top.pg.v \
	  $(PNR_RUN) scripts/views_netlist.tcl > $(VIEWS_TOP)/netlist.log

# Read-backs. Each report is kept only when its check passes, so that make runs a failed one again.
views_check = $(1) > $@.part; status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@

# the abstracts as the layout session reads them
views_dump = env VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$< VIEWS_CELL=$(1) VIEWS_DUMP=$@ \
  $(PNR_RUN) scripts/views_abstract.tcl > $(@D)/abstract.log

$(VIEWS_PORT)/check/abstract.dump: $(VIEWS_PORT)/bmrx_port.lef scripts/views_abstract.tcl
	mkdir -p $(@D)
	$(call views_dump,bmrx_port)

$(VIEWS_TOP)/check/abstract.dump: $(VIEWS_TOP)/bmrx_top.lef scripts/views_abstract.tcl
	mkdir -p $(@D)
	$(call views_dump,bmrx_top)

$(VIEWS_PORT)/check/abstract.txt: $(VIEWS_PORT)/check/abstract.dump $(VIEWS_PORT)/bmrx_port.gds \
  scripts/views_check_abstract.py
	$(call views_check,$(PYTHON) scripts/views_check_abstract.py --dump $< --gds $(VIEWS_PORT)/bmrx_port.gds \
	  --cell bmrx_port --tech $(VIEWS_TECH) --top-layer M6)

$(VIEWS_TOP)/check/abstract.txt: $(VIEWS_TOP)/check/abstract.dump $(VIEWS_TOP)/bmrx_top.gds \
  scripts/views_check_abstract.py
	$(call views_check,$(PYTHON) scripts/views_check_abstract.py --dump $< --gds $(VIEWS_TOP)/bmrx_top.gds \
	  --cell bmrx_top --tech $(VIEWS_TECH) --top-layer M7)

$(VIEWS_PORT)/check/netlist.txt: $(VIEWS_PORT)/check/abstract.dump $(VIEWS_PORT)/bmrx_port.v \
  $(VIEWS_PORT)/bmrx_port.pg.v $(VIEWS_PORT)/bmrx_port.spef scripts/views_check_netlist.py \
  scripts/views_netlist_check.tcl
	$(call views_check,$(PYTHON) scripts/views_check_netlist.py --top bmrx_port --netlist $(VIEWS_PORT)/bmrx_port.v \
	  --pg-netlist $(VIEWS_PORT)/bmrx_port.pg.v --spef $(VIEWS_PORT)/bmrx_port.spef --def $(PORT_BUILD)/final.def \
	  --dump $< --libs $(LIBS_SS) --timer '$(PNR_RUN)' --out $(@D)/netlist)

$(VIEWS_TOP)/check/netlist.txt: $(VIEWS_TOP)/check/abstract.dump $(VIEWS_TOP)/bmrx_top.v $(VIEWS_TOP)/bmrx_top.pg.v \
  $(VIEWS_TOP)/bmrx_top.spef $(VIEWS_PORT)/bmrx_port_SS.lib scripts/views_check_netlist.py \
  scripts/views_netlist_check.tcl
	$(call views_check,$(PYTHON) scripts/views_check_netlist.py --top bmrx_top --netlist $(VIEWS_TOP)/bmrx_top.v \
	  --pg-netlist $(VIEWS_TOP)/bmrx_top.pg.v --spef $(VIEWS_TOP)/bmrx_top.spef --def $(TOP_BUILD)/final.def \
	  --dump $< --libs $(LIBS_SS) $(VIEWS_SRAM_LIB) $(VIEWS_PORT)/bmrx_port_SS.lib --timer '$(PNR_RUN)' \
	  --out $(@D)/netlist)

# each timing view against flat timing of the handed-off netlists and parasitics at its own corner
VIEWS_PORT_FLAT = --netlists $(VIEWS_PORT)/bmrx_port.v --parasitics =$(VIEWS_PORT)/bmrx_port.spef \
  --sdc $(VIEWS_CONSTRAINTS)/bmrx_port.func.sdc
VIEWS_TOP_FLAT = --netlists $(VIEWS_TOP)/bmrx_top.v $(VIEWS_PORT)/bmrx_port.v \
  --parasitics =$(VIEWS_TOP)/bmrx_top.spef $(VIEWS_PARTITIONS:%=u_port%=$(VIEWS_PORT)/bmrx_port.spef) \
  --sdc $(VIEWS_CONSTRAINTS)/bmrx_top.func.sdc

# scan outputs are not timed in functional mode, so their arcs are counted apart
VIEWS_TIMING = $(PYTHON) scripts/views_timing.py --optimism $(VIEWS_OPTIMISM) --apart 'scan_*' --timer '$(PNR_RUN)'

$(VIEWS_PORT)/check/liberty_%.txt: $(VIEWS_PORT)/bmrx_port_%.lib $(VIEWS_PORT)/bmrx_port.v \
  $(VIEWS_PORT)/bmrx_port.spef scripts/views_timing.py scripts/views_timing.tcl
	mkdir -p $(@D)
	$(call views_check,$(VIEWS_TIMING) --view $< --cell bmrx_port --libs $(LIBS_$*) $(VIEWS_PORT_FLAT) \
	  --out $(@D)/liberty_$*)

$(VIEWS_TOP)/check/liberty_%.txt: $(VIEWS_TOP)/bmrx_top_%.lib $(VIEWS_TOP)/bmrx_top.v $(VIEWS_TOP)/bmrx_top.spef \
  $(VIEWS_PORT)/bmrx_port.v $(VIEWS_PORT)/bmrx_port.spef scripts/views_timing.py scripts/views_timing.tcl
	mkdir -p $(@D)
	$(call views_check,$(VIEWS_TIMING) --view $< --cell bmrx_top --libs $(LIBS_$*) $(VIEWS_SRAM_LIB) \
	  $(VIEWS_TOP_FLAT) --out $(@D)/liberty_$*)

# Bad inputs, from the partition's views: a pin moved off its edge in the abstract, a pin without arcs in the timing
# view, the fast view timed against the slow corner, and an instance without ground in the netlist with supplies.
VIEWS_BAD = $(VIEWS_BUILD)/bad

views-bad: $(VIEWS_PORT_FILES) $(VIEWS_PORT)/check/abstract.dump
	mkdir -p $(VIEWS_BAD)/check
	$(PYTHON) scripts/views_bad_inputs.py --lef $(VIEWS_PORT)/bmrx_port.lef --lib $(VIEWS_PORT)/bmrx_port_SS.lib \
	  --pg-netlist $(VIEWS_PORT)/bmrx_port.pg.v --out $(VIEWS_BAD)
	env VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(VIEWS_BAD)/bmrx_port.lef VIEWS_CELL=bmrx_port \
	  VIEWS_DUMP=$(VIEWS_BAD)/check/abstract.dump $(PNR_RUN) scripts/views_abstract.tcl > $(VIEWS_BAD)/abstract.log
	! $(PYTHON) scripts/views_check_abstract.py --dump $(VIEWS_BAD)/check/abstract.dump \
	  --gds $(VIEWS_PORT)/bmrx_port.gds --cell bmrx_port --tech $(VIEWS_TECH) --top-layer M6 > $(VIEWS_BAD)/abstract.txt
	@cat $(VIEWS_BAD)/abstract.txt
	grep -q "pin rx_data\[0\] at .* does not reach the outline" $(VIEWS_BAD)/abstract.txt
	grep -q "pin rx_data\[0\] on M5 at .*: no pin shape in the layout" $(VIEWS_BAD)/abstract.txt
	! $(VIEWS_TIMING) --view $(VIEWS_BAD)/bmrx_port_SS.lib --cell bmrx_port --libs $(LIBS_SS) $(VIEWS_PORT_FLAT) \
	  --out $(VIEWS_BAD)/liberty_SS > $(VIEWS_BAD)/liberty_SS.txt
	@tail -4 $(VIEWS_BAD)/liberty_SS.txt
	grep -q "rx_data\[0\] setup against rx_clk: in flat timing, not in the view" $(VIEWS_BAD)/liberty_SS.txt
	! $(VIEWS_TIMING) --view $(VIEWS_PORT)/bmrx_port_FF.lib --cell bmrx_port --libs $(LIBS_SS) $(VIEWS_PORT_FLAT) \
	  --out $(VIEWS_BAD)/liberty_FF_at_SS > $(VIEWS_BAD)/liberty_FF_at_SS.txt
	@tail -4 $(VIEWS_BAD)/liberty_FF_at_SS.txt
	grep -q "setup against clk_core: view .* ps, flat .* ps" $(VIEWS_BAD)/liberty_FF_at_SS.txt
	! $(PYTHON) scripts/views_check_netlist.py --top bmrx_port --netlist $(VIEWS_PORT)/bmrx_port.v \
	  --pg-netlist $(VIEWS_BAD)/bmrx_port.pg.v --spef $(VIEWS_PORT)/bmrx_port.spef --def $(PORT_BUILD)/final.def \
	  --dump $(VIEWS_PORT)/check/abstract.dump --libs $(LIBS_SS) --timer '$(PNR_RUN)' --out $(VIEWS_BAD)/netlist \
	  > $(VIEWS_BAD)/netlist.txt
	@cat $(VIEWS_BAD)/netlist.txt
	grep -q "pg_netlist: 1 instances without VSS" $(VIEWS_BAD)/netlist.txt
	@echo "views-bad: the moved pin, the missing arcs, the wrong corner and the missing ground were refused"
