VIEWS_BUILD ?= build/views

VIEWS_TOP_LAYOUT ?= $(TOP_BUILD)
VIEWS_PORT = $(VIEWS_BUILD)/bmrx_port
VIEWS_TOP = $(VIEWS_BUILD)/bmrx_top
VIEWS_CORNERS := SS TT FF
VIEWS_PARTITIONS := 0 1 2 3 4 5 6 7
VIEWS_CONSTRAINTS ?= constraints

VIEWS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEWS_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
VIEWS_SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# A handed-off timing view may ask more of its ports than flat timing of the layout does, never less. The writer's
# own views promised up to 13.9 ps less (run s06); see scripts/views_safe.py for the derates and guard bands that
# the handed-off views get, and doc/integration.rst for how they are derived.
VIEWS_OPTIMISM := 0

# The late and early derates of constraints/bmrx_common.sdc, which the writer leaves out of its delay arcs.
VIEWS_DERATES := --late 1.05 --early 0.95

# Operating points of the comparison with flat timing: transition at every input (ps) and load on every output (fF).
# p0 is the ideal port and the constraints' own 5 fF; p1 a port driven through a chip wire and a heavier load.
VIEWS_POINTS := p0 p1
VIEWS_SLEW_p0 := 0
VIEWS_LOAD_p0 := 5
VIEWS_SLEW_p1 := 40
VIEWS_LOAD_p1 := 20
# every class of arcs reads at least this many ps at each point once its guard band is in
VIEWS_MARGIN := 1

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

$(VIEWS_TOP)/bmrx_top.gds: $(VIEWS_TOP_LAYOUT)/final.def $(VIEWS_PORT)/bmrx_port.gds $(VIEWS_PORT)/bmrx_port.lef \
  $(VIEWS_TOP)/fakeregfile_128x64.gds flow/common/gds_merge.py
	$(PYTHON) flow/common/gds_merge.py --def $< --tech $(VIEWS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(VIEWS_SRAM_LEF) $(VIEWS_PORT)/bmrx_port.lef \
	  --gds $(CELL_GDS) $(VIEWS_PORT)/bmrx_port.gds $(VIEWS_TOP)/fakeregfile_128x64.gds --out $@

# one session a corner, on the partitions' own views of that corner; the SS session writes the abstract too
VIEWS_TOP_SESSION = $(VIEWS_TOP_LAYOUT)/final.odb $(VIEWS_TOP_LAYOUT)/final.spef scripts/views_top.tcl \
  $(addprefix $(VIEWS_CONSTRAINTS)/,bmrx_top.func.sdc bmrx_top.crossings.sdc bmrx_common.sdc)

views_top_session = env VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_TOP_LAYOUT)/final.odb VIEWS_SPEF=$(VIEWS_TOP_LAYOUT)/final.spef \
  VIEWS_LIBS="$(LIBS_$(1)) $(VIEWS_SRAM_LIB) $(VIEWS_PORT)/bmrx_port_$(1).lib" \
  VIEWS_SDC=$(VIEWS_CONSTRAINTS)/bmrx_top.func.sdc VIEWS_LIB_OUT=$(VIEWS_TOP)/work/bmrx_top_$(1).lib $(2) \
  $(PNR_RUN) scripts/views_top.tcl > $(VIEWS_TOP)/views_$(1).log

$(VIEWS_TOP)/work/bmrx_top_SS.lib $(VIEWS_TOP)/bmrx_top.lef &: $(VIEWS_TOP_SESSION) $(VIEWS_PORT)/bmrx_port_SS.lib
	mkdir -p $(VIEWS_TOP)/work
	$(call views_top_session,SS,VIEWS_LEF_OUT=$(VIEWS_TOP)/bmrx_top.lef)

$(VIEWS_TOP)/work/bmrx_top_%.lib: $(VIEWS_TOP_SESSION) $(VIEWS_PORT)/bmrx_port_%.lib
	mkdir -p $(@D)
	$(call views_top_session,$*)

$(VIEWS_TOP)/bmrx_top.spef: $(VIEWS_TOP_LAYOUT)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/bmrx_top.v $(VIEWS_TOP)/bmrx_top.pg.v &: $(VIEWS_TOP_LAYOUT)/final.odb scripts/views_netlist.tcl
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
	  --pg-netlist $(VIEWS_TOP)/bmrx_top.pg.v --spef $(VIEWS_TOP)/bmrx_top.spef --def $(VIEWS_TOP_LAYOUT)/final.def \
	  --dump $< --libs $(LIBS_SS) $(VIEWS_SRAM_LIB) $(VIEWS_PORT)/bmrx_port_SS.lib --timer '$(PNR_RUN)' \
	  --out $(@D)/netlist)

.SECONDEXPANSION:

# Timing views. The writer's view of each corner (the partition's from its flow, the top's from the sessions above) gets
# its derates back and is measured against flat timing of the handed-off netlists and parasitics at each operating
# point; the handed-off view then gets a guard band on each class of arcs whose worst arc reads below the margin, and
# is measured again, where it must read 0 or more everywhere. The writer's own view is measured too, for the record.
VIEWS_PORT_FLAT = --netlists $(VIEWS_PORT)/bmrx_port.v --parasitics =$(VIEWS_PORT)/bmrx_port.spef \
  --sdc $(VIEWS_CONSTRAINTS)/bmrx_port.func.sdc
VIEWS_TOP_FLAT = --netlists $(VIEWS_TOP)/bmrx_top.v $(VIEWS_PORT)/bmrx_port.v \
  --parasitics =$(VIEWS_TOP)/bmrx_top.spef $(VIEWS_PARTITIONS:%=u_port%=$(VIEWS_PORT)/bmrx_port.spef) \
  --sdc $(VIEWS_CONSTRAINTS)/bmrx_top.func.sdc
VIEWS_PORT_FLAT_FILES = $(VIEWS_PORT)/bmrx_port.v $(VIEWS_PORT)/bmrx_port.spef
VIEWS_TOP_FLAT_FILES = $(VIEWS_TOP)/bmrx_top.v $(VIEWS_TOP)/bmrx_top.spef $(VIEWS_PORT_FLAT_FILES)
VIEWS_TIMING_SCRIPTS = scripts/views_timing.py scripts/views_timing.tcl
VIEWS_SAFE_SCRIPT = scripts/views_safe.py

# scan outputs are not timed in functional mode, so their arcs are counted apart
VIEWS_TIMING = $(PYTHON) scripts/views_timing.py --apart 'scan_*' --timer '$(PNR_RUN)'
views_point = --slew $(VIEWS_SLEW_$(1)) --load $(VIEWS_LOAD_$(1))
views_safe = $(PYTHON) $(VIEWS_SAFE_SCRIPT) $(VIEWS_DERATES) --apart 'scan_*' --margin $(VIEWS_MARGIN)

# corner and point of a stem such as SS_p0
views_corner = $(word 1,$(subst _, ,$(1)))
views_pt = $(word 2,$(subst _, ,$(1)))

# the partition's writer view is the one that its flow wrote for the top
$(VIEWS_PORT)/work/bmrx_port_%.lib: $(PORT_BUILD)/bmrx_port_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_PORT)/work/bmrx_port_%.derated.lib: $(VIEWS_PORT)/work/bmrx_port_%.lib $(VIEWS_SAFE_SCRIPT)
	$(views_safe) --lib $< --out $@ > $@.log

$(VIEWS_TOP)/work/bmrx_top_%.derated.lib: $(VIEWS_TOP)/work/bmrx_top_%.lib $(VIEWS_SAFE_SCRIPT)
	$(views_safe) --lib $< --out $@ > $@.log

# a view measured at the corner and point of the stem, without a bar
views_measure = $(VIEWS_TIMING) --optimism 1e9 $(call views_point,$(call views_pt,$(1))) --json $@ \
  --libs $(LIBS_$(call views_corner,$(1))) $(2) $(3) --out $(@:.json=) > $(@:.json=.txt)

$(VIEWS_PORT)/work/writer_%.json: $(VIEWS_PORT_FLAT_FILES) $(VIEWS_TIMING_SCRIPTS) \
  $$(VIEWS_PORT)/work/bmrx_port_$$(call views_corner,$$*).lib
	$(call views_measure,$*,,--view $(VIEWS_PORT)/work/bmrx_port_$(call views_corner,$*).lib --cell bmrx_port \
	  $(VIEWS_PORT_FLAT))

$(VIEWS_PORT)/work/derated_%.json: $(VIEWS_PORT_FLAT_FILES) $(VIEWS_TIMING_SCRIPTS) \
  $$(VIEWS_PORT)/work/bmrx_port_$$(call views_corner,$$*).derated.lib
	$(call views_measure,$*,,--view $(VIEWS_PORT)/work/bmrx_port_$(call views_corner,$*).derated.lib \
	  --cell bmrx_port $(VIEWS_PORT_FLAT))

$(VIEWS_TOP)/work/writer_%.json: $(VIEWS_TOP_FLAT_FILES) $(VIEWS_TIMING_SCRIPTS) \
  $$(VIEWS_TOP)/work/bmrx_top_$$(call views_corner,$$*).lib
	$(call views_measure,$*,$(VIEWS_SRAM_LIB),--view $(VIEWS_TOP)/work/bmrx_top_$(call views_corner,$*).lib \
	  --cell bmrx_top $(VIEWS_TOP_FLAT))

$(VIEWS_TOP)/work/derated_%.json: $(VIEWS_TOP_FLAT_FILES) $(VIEWS_TIMING_SCRIPTS) \
  $$(VIEWS_TOP)/work/bmrx_top_$$(call views_corner,$$*).derated.lib
	$(call views_measure,$*,$(VIEWS_SRAM_LIB),--view $(VIEWS_TOP)/work/bmrx_top_$(call views_corner,$*).derated.lib \
	  --cell bmrx_top $(VIEWS_TOP_FLAT))

# the handed-off views: derates back and the guard bands that the derated view's measurements call for
$(VIEWS_PORT)/bmrx_port_%.lib: $(VIEWS_PORT)/work/bmrx_port_%.lib $(VIEWS_SAFE_SCRIPT) \
  $(VIEWS_POINTS:%=$(VIEWS_PORT)/work/derated_$$*_%.json)
	$(views_safe) --lib $< --measured $(filter %.json,$^) --out $@ > $(VIEWS_PORT)/work/safe_$*.log
	@cat $(VIEWS_PORT)/work/safe_$*.log

$(VIEWS_TOP)/bmrx_top_%.lib: $(VIEWS_TOP)/work/bmrx_top_%.lib $(VIEWS_SAFE_SCRIPT) \
  $(VIEWS_POINTS:%=$(VIEWS_TOP)/work/derated_$$*_%.json)
	$(views_safe) --lib $< --measured $(filter %.json,$^) --out $@ > $(VIEWS_TOP)/work/safe_$*.log
	@cat $(VIEWS_TOP)/work/safe_$*.log

# the writer's views and the measurements stay, for the record
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PORT)/work/bmrx_port_$(corner).lib \
  $(VIEWS_PORT)/work/bmrx_port_$(corner).derated.lib $(VIEWS_TOP)/work/bmrx_top_$(corner).lib \
  $(VIEWS_TOP)/work/bmrx_top_$(corner).derated.lib $(foreach point,$(VIEWS_POINTS),\
  $(foreach what,writer derated,$(VIEWS_PORT)/work/$(what)_$(corner)_$(point).json \
  $(VIEWS_TOP)/work/$(what)_$(corner)_$(point).json)))

# the partition's handed-off views, which the top's sign-off times the partitions through
.PHONY: views-port-timing
views-port-timing: $(VIEWS_CORNERS:%=$(VIEWS_PORT)/bmrx_port_%.lib)

# table of every arc class: the writer's view, the derated one, the guard band and the handed-off view
.PHONY: views-summary
views-summary: $(VIEWS_CORNERS:%=$(VIEWS_PORT)/check/liberty_%.txt) $(VIEWS_CORNERS:%=$(VIEWS_TOP)/check/liberty_%.txt)
	$(PYTHON) scripts/views_summary.py --views $(VIEWS_BUILD) --corners $(VIEWS_CORNERS) --points $(VIEWS_POINTS)

# Read-back of each handed-off view at every point, with no optimism allowed. The writer's view is measured beside
# it, so that the report gives both.
views_liberty_check = $(call views_check,( status=0; $(foreach point,$(VIEWS_POINTS),\
  $(VIEWS_TIMING) --optimism $(VIEWS_OPTIMISM) $(call views_point,$(point)) --view $(1) --cell $(2) \
  --libs $(LIBS_$*) $(4) $(3) --json $(@D)/liberty_$*_$(point).json --out $(@D)/liberty_$*_$(point) \
  || status=1;) exit $$status ))

$(VIEWS_PORT)/check/liberty_%.txt: $(VIEWS_PORT)/bmrx_port_%.lib $(VIEWS_PORT_FLAT_FILES) $(VIEWS_TIMING_SCRIPTS) \
  $(VIEWS_POINTS:%=$(VIEWS_PORT)/work/writer_$$*_%.json)
	mkdir -p $(@D)
	$(call views_liberty_check,$<,bmrx_port,$(VIEWS_PORT_FLAT))

$(VIEWS_TOP)/check/liberty_%.txt: $(VIEWS_TOP)/bmrx_top_%.lib $(VIEWS_TOP_FLAT_FILES) $(VIEWS_TIMING_SCRIPTS) \
  $(VIEWS_POINTS:%=$(VIEWS_TOP)/work/writer_$$*_%.json)
	mkdir -p $(@D)
	$(call views_liberty_check,$<,bmrx_top,$(VIEWS_TOP_FLAT),$(VIEWS_SRAM_LIB))

# Bad inputs, from the partition's views: a pin moved off its edge in the abstract, a pin without arcs in the timing
# view, the fast view timed against the slow corner, the writer's own slow view, and an instance without ground in
# the netlist with supplies.
VIEWS_BAD = $(VIEWS_BUILD)/bad

views-bad: $(VIEWS_PORT_FILES) $(VIEWS_PORT)/check/abstract.dump $(VIEWS_PORT)/work/bmrx_port_SS.lib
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
	! $(VIEWS_TIMING) --optimism $(VIEWS_OPTIMISM) --view $(VIEWS_BAD)/bmrx_port_SS.lib --cell bmrx_port --libs $(LIBS_SS) $(VIEWS_PORT_FLAT) \
	  --out $(VIEWS_BAD)/liberty_SS > $(VIEWS_BAD)/liberty_SS.txt
	@tail -4 $(VIEWS_BAD)/liberty_SS.txt
	grep -q "rx_data\[0\] setup against rx_clk: in flat timing, not in the view" $(VIEWS_BAD)/liberty_SS.txt
	! $(VIEWS_TIMING) --optimism $(VIEWS_OPTIMISM) --view $(VIEWS_PORT)/bmrx_port_FF.lib --cell bmrx_port \
	  --libs $(LIBS_SS) $(VIEWS_PORT_FLAT) --out $(VIEWS_BAD)/liberty_FF_at_SS > $(VIEWS_BAD)/liberty_FF_at_SS.txt
	@tail -4 $(VIEWS_BAD)/liberty_FF_at_SS.txt
	grep -q "setup against clk_core: view .* ps, flat .* ps" $(VIEWS_BAD)/liberty_FF_at_SS.txt
	! $(VIEWS_TIMING) --optimism $(VIEWS_OPTIMISM) --view $(VIEWS_PORT)/work/bmrx_port_SS.lib --cell bmrx_port \
	  --libs $(LIBS_SS) $(VIEWS_PORT_FLAT) --out $(VIEWS_BAD)/liberty_writer_SS > $(VIEWS_BAD)/liberty_writer_SS.txt
	@tail -4 $(VIEWS_BAD)/liberty_writer_SS.txt
	grep -q "rx_data\[[0-9]*\] setup against rx_clk: view .* ps, flat .* ps" $(VIEWS_BAD)/liberty_writer_SS.txt
	! $(PYTHON) scripts/views_check_netlist.py --top bmrx_port --netlist $(VIEWS_PORT)/bmrx_port.v \
	  --pg-netlist $(VIEWS_BAD)/bmrx_port.pg.v --spef $(VIEWS_PORT)/bmrx_port.spef --def $(PORT_BUILD)/final.def \
	  --dump $(VIEWS_PORT)/check/abstract.dump --libs $(LIBS_SS) --timer '$(PNR_RUN)' --out $(VIEWS_BAD)/netlist \
	  > $(VIEWS_BAD)/netlist.txt
	@cat $(VIEWS_BAD)/netlist.txt
	grep -q "pg_netlist: 1 instances without VSS" $(VIEWS_BAD)/netlist.txt
	@echo "views-bad: the moved pin, the missing arcs, the wrong corner, the writer's own view and the missing ground" \
	  "were refused"

# The top's worst paths through a partition pin, timed once with the partition's writer views and once with its
# handed-off views, at SS and FF, in functional mode.
.PHONY: views-boundary
views_boundary = env BOUNDARY_TAG="$(1) $(2)" BOUNDARY_LIBS="$(LIBS_$(1)) $(VIEWS_SRAM_LIB) $(3)" \
  BOUNDARY_NETLIST=$(VIEWS_TOP)/bmrx_top.v BOUNDARY_SPEF=$(VIEWS_TOP)/bmrx_top.spef \
  BOUNDARY_SDC=$(VIEWS_CONSTRAINTS)/bmrx_top.func.sdc $(PNR_RUN) scripts/views_boundary.tcl | grep "^boundary"

views-boundary: $(VIEWS_TOP)/bmrx_top.v $(VIEWS_TOP)/bmrx_top.spef views-port-timing \
  $(VIEWS_CORNERS:%=$(VIEWS_PORT)/work/bmrx_port_%.lib)
	$(foreach corner,SS FF,$(call views_boundary,$(corner),writer,$(VIEWS_PORT)/work/bmrx_port_$(corner).lib) && \
	  $(call views_boundary,$(corner),handed-off,$(VIEWS_PORT)/bmrx_port_$(corner).lib) &&) true

# The top's views of release 1.1, built from that release's commit in a folder of their own, and what this release
# changed in them. Release 2.0 is laid out anew, so outline and pin shapes may change; the comparison fails on a pin
# or arc that was added, removed or turned, and gives the largest changes of the tables. The release is a clone, not
# an archive, because its top flow copies the files that git lists, and its views need its layout built first.
RELEASE_BEFORE ?= 92d7952
RELEASE_BEFORE_DIR ?= build/release_$(RELEASE_BEFORE)
VIEWS_BEFORE ?= $(RELEASE_BEFORE_DIR)/build/views

.PHONY: views-release-before views-compare views-compare-bad
views-release-before:
	rm -rf $(RELEASE_BEFORE_DIR)
	git clone --quiet --no-checkout . $(RELEASE_BEFORE_DIR)
	git -C $(RELEASE_BEFORE_DIR) checkout --quiet $(RELEASE_BEFORE)
	$(MAKE) -C $(RELEASE_BEFORE_DIR) flow
	$(MAKE) -C $(RELEASE_BEFORE_DIR) views

views-compare: views
	test -d $(VIEWS_BEFORE)/bmrx_top || $(MAKE) views-release-before
	$(PYTHON) scripts/views_compare.py --cell bmrx_top --new-layout \
	  --lef $(VIEWS_BEFORE)/bmrx_top/bmrx_top.lef $(VIEWS_TOP)/bmrx_top.lef \
	  --before $(VIEWS_CORNERS:%=$(VIEWS_BEFORE)/bmrx_top/bmrx_top_%.lib) --after $(VIEWS_CORNERS:%=$(VIEWS_TOP)/bmrx_top_%.lib)

# the comparison must refuse a view in which one output pin has another name
views-compare-bad: views
	mkdir -p $(VIEWS_BUILD)/bad
	sed 's/pin("hrdata\[0\]")/pin("hrdata_moved[0]")/' $(VIEWS_TOP)/bmrx_top_SS.lib > $(VIEWS_BUILD)/bad/bmrx_top_SS.lib
	! $(PYTHON) scripts/views_compare.py --cell bmrx_top --before $(VIEWS_TOP)/bmrx_top_SS.lib \
	  --after $(VIEWS_BUILD)/bad/bmrx_top_SS.lib > $(VIEWS_BUILD)/bad/compare.txt
	cat $(VIEWS_BUILD)/bad/compare.txt
	grep -q "(2 added, removed or turned)" $(VIEWS_BUILD)/bad/compare.txt
	@echo "views-compare-bad: the renamed pin was refused"
