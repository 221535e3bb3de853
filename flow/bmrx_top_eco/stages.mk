# Release 1.1 is a functional change made as an ECO on the routed top of release 1.0. The 1.0 sources stay as they
# are; the patches of eco/ are applied to a copy, which the ECO's synthesis, bench and sign-off read.
ECO_BUILD := build/bmrx_top_eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_COPY := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAGE = $(PYTHON) flow/common/stage.py --stamps $(ECO_BUILD)/stamps

# the bench cases whose vectors the patched generator writes anew in the copy
ECO_CASES := ahb resets fresh hold

# what the copy holds, and the files of it that synthesis reads
ECO_COPIED := $(sort $(shell git ls-files rtl tb model tests 2>/dev/null))
ECO_TOP_SOURCES = $(addprefix $(ECO_COPY)/,$(TOP_SOURCES))
ECO_NETLIST := $(ECO_BUILD)/synth.v
ECO_CHANGED := $(ECO_BUILD)/changed_registers.txt
ECO_ROUTED_DEF := $(ECO_BUILD)/final.def
ECO_ROUTED_IMAGE := doc/images/bmrx_top_eco_routed.png

.PHONY: eco-copy synth-eco diff-eco layout-eco final-eco final-report-eco gds-eco route-eco picture-routed-eco \
  clean-eco

eco-copy:
	@$(ECO_STAGE) --name copy --log $(ECO_REPORTS)/copy.log \
	  --inputs $(ECO_COPIED) $(ECO_PATCHES) \
	  --outputs $(ECO_TOP_SOURCES) $(ECO_CASES:%=$(ECO_COPY)/tests/cases/%/actions.hex) \
	  -- \
	  bash -c 'set -e; rm -rf $(ECO_COPY); mkdir -p $(ECO_COPY); \
	    tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_COPY); \
	    for patch in $(abspath $(ECO_PATCHES)); do echo "applying $$patch"; patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < $$patch; done; \
	    cd $(ECO_COPY) && $(PYTHON) model/gen_vectors.py $(ECO_CASES)'

# the patched rtl, synthesized as the top of release 1.0 was
synth-eco: eco-copy
	@$(ECO_STAGE) --name synth --log $(ECO_REPORTS)/synth.log \
	  --inputs $(ECO_TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) \
	  --outputs $(ECO_NETLIST) \
	  --variables SYNTH_EFFORT SYNTH_LEAK_PRICE TOP_SS_LIBS TOP_DONT_USE -- \
	  env SYNTH_TOP=bmrx_top SYNTH_NETLIST=$(ECO_NETLIST) SYNTH_REPORTS=$(ECO_REPORTS) \
	  SYNTH_THREADS=$(PNR_THREADS) SYNTH_LIBS="$(TOP_SS_LIBS) $(TOP_SRAM_LIB)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_RC_TCL=$(RC_TCL) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLACKBOXES=bmrx_port SYNTH_SOURCES="$(ECO_TOP_SOURCES)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(TOP_SDC_DIR) $(SYNTH_RUN)

# registers whose next state differs between the two synthesized netlists
diff-eco: synth-eco synth-top
	@$(ECO_STAGE) --name diff --log $(ECO_REPORTS)/diff.log \
	  --inputs $(TOP_NETLIST) $(ECO_NETLIST) scripts/eco_diff.py \
	  --outputs $(ECO_CHANGED) $(ECO_REPORTS)/diff.txt -- \
	  $(PYTHON) scripts/eco_diff.py --before $(TOP_NETLIST) --after $(ECO_NETLIST) --changed $(ECO_CHANGED) \
	    --report $(ECO_REPORTS)/diff.txt --libs $(TOP_SS_LIBS)
	@cat $(ECO_REPORTS)/diff.txt

# the change on the routed database of release 1.0
layout-eco: diff-eco final-top
	@$(ECO_STAGE) --name layout --log $(ECO_REPORTS)/layout.log \
	  --inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ECO_CHANGED) flow/bmrx_top_eco/eco.tcl \
	    $(TOP_CORNER_TCL) $(TOP_RCX_RULES) $(ECO_HOOK) \
	  --outputs $(ECO_BUILD)/eco.odb $(ECO_REPORTS)/eco_changes.txt \
	  --variables $(TOP_REPAIR_VARIABLES) TOP_FILL_CELLS -- \
	  env ECO_DB_IN=$(TOP_BUILD)/final.odb ECO_SPEF_IN=$(TOP_BUILD)/final.spef ECO_CHANGED=$(ECO_CHANGED) \
	    ECO_DB_OUT=$(ECO_BUILD)/eco.odb ECO_REPORTS=$(ECO_REPORTS) TOP_REPORTS=$(ECO_REPORTS) ECO_TOOL_HOOK=$(ECO_HOOK) \
	    $(PNR_RUN) flow/bmrx_top_eco/eco.tcl
	@grep -h "^summary\|^eco:" $(ECO_REPORTS)/layout.log | head -60

final-eco: layout-eco
	@$(ECO_STAGE) --name final --log $(ECO_REPORTS)/final.log \
	  --inputs $(ECO_BUILD)/eco.odb flow/bmrx_top/final.tcl $(TOP_TCL) $(TOP_RCX_RULES) \
	  --outputs $(ECO_BUILD)/final.odb $(ECO_ROUTED_DEF) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef -- \
	  env TOP_DB_IN=$(ECO_BUILD)/eco.odb TOP_BUILD=$(ECO_BUILD) TOP_REPORTS=$(ECO_REPORTS) \
	    $(PNR_RUN) flow/bmrx_top/final.tcl

final-report-eco: final-eco
	@$(ECO_STAGE) --name final_report --log $(ECO_REPORTS)/final_report.log \
	  --inputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/bmrx_top/final_report.tcl $(TOP_CORNER_TCL) \
	  --outputs $(ECO_REPORTS)/final_corners.rpt \
	  --variables TOP_TREE_LAYERS TOP_TREE_WIRE_LAYER TOP_LAYOUT_DONT_USE -- \
	  env TOP_BUILD=$(ECO_BUILD) TOP_REPORTS=$(ECO_REPORTS) $(PNR_RUN) flow/bmrx_top/final_report.tcl

gds-eco: final-eco
	@$(ECO_STAGE) --name gds --log $(ECO_REPORTS)/gds.log \
	  --inputs $(ECO_ROUTED_DEF) flow/common/gds_merge.py $(TOP_GDS_TECH) $(CELL_GDS) $(TOP_PORT_GDS) $(TOP_PORT_LEF) \
	  --outputs $(ECO_BUILD)/final.gds \
	  --variables TOP_GDS_ALLOW_EMPTY -- \
	  $(PYTHON) flow/common/gds_merge.py --def $(ECO_ROUTED_DEF) --tech $(TOP_GDS_TECH) \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_PORT_LEF) --gds $(CELL_GDS) $(TOP_PORT_GDS) \
	  --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' --out $(ECO_BUILD)/final.gds

route-eco: final-report-eco gds-eco

picture-routed-eco: final-eco
	@$(ECO_STAGE) --name picture_routed --log $(ECO_REPORTS)/picture_routed.log \
	  --inputs $(ECO_ROUTED_DEF) flow/bmrx_top/routed_image.tcl \
	  --outputs $(ECO_ROUTED_IMAGE) -- \
	  env TOP_DEF_IN=$(ECO_ROUTED_DEF) TOP_IMAGE=$(ECO_ROUTED_IMAGE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/bmrx_top/routed_image.tcl

clean-eco:
	rm -rf $(ECO_BUILD)
