include flow/bmrx_top/config.mk

TOP_STAGE = $(PYTHON) flow/common/stage.py --stamps $(TOP_BUILD)/stamps
TOP_TCL = flow/bmrx_top/load.tcl $(PNR_HOOK) $(TOP_SDC) $(TOP_PORT_LEF) $(TOP_PORT_LIB)
TOP_PYTHON = flow/bmrx_top/top_session.py flow/common/pnr_session.py
TOP_PLACED_DEF := $(TOP_BUILD)/placed.def
TOP_IMAGE := doc/images/bmrx_top_placed.png

TOP_DB = env TOP_DB_IN=$(TOP_BUILD)/$(1).odb TOP_DB_OUT=$(TOP_BUILD)/$(2).odb

# the common scan swap opens its database through the shared session
TOP_COMMON_ENV = env FLOW_DESIGN=bmrx_top FLOW_RESULTS=$(TOP_BUILD) FLOW_REPORTS=$(TOP_REPORTS) FLOW_SDC=$(TOP_SDC) \
  FLOW_STAGE_IN=$(1) FLOW_STAGE_OUT=$(2)

.PHONY: stub-top synth-top floorplan-top pins-top scan-swap-top pdn-top global-place-top scan-stitch-top \
  detail-place-top report-top place-top picture-top cts-top repair-top global-route-top detail-route-top fill-top vt-top \
  final-top final-report-top gds-top route-top picture-routed-top clean-top

# stages after the tree time both corners and both modes
TOP_CORNER_TCL = flow/bmrx_top/corners.tcl $(PNR_HOOK) $(TOP_SDC) $(TOP_SDC_SCAN) \
  $(wildcard constraints/bmrx_common.sdc constraints/bmrx_top.crossings.sdc) $(TOP_PORT_LEF) $(TOP_PORT_LIB_SS) \
  $(TOP_PORT_LIB_FF)
TOP_REPAIR_VARIABLES = TOP_SIGNAL_LAYERS TOP_TREE_LAYERS TOP_TREE_WIRE_LAYER TOP_LAYOUT_DONT_USE \
  TOP_REPAIR_SETUP_MARGIN TOP_REPAIR_HOLD_MARGIN TOP_GATE_LEFT_OUT
TOP_ROUTED_DEF := $(TOP_BUILD)/final.def
TOP_ROUTED_IMAGE := doc/images/bmrx_top_routed.png

$(TOP_BUILD)/minimal.sdc:
	mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/bmrx_top/minimal_sdc.py $@

# stand-in views of the partition, from its port list and its floorplan's outline
stub-top:
	@$(if $(filter $(TOP_BUILD)/stub,$(TOP_PORT_VIEWS)), \
	  $(TOP_STAGE) --name stub --log $(TOP_REPORTS)/stub.log \
	  --inputs rtl/bmrx_port.sv rtl/bmrx_pkg.sv flow/bmrx_top/make_stub.py \
	    $(wildcard build/bmrx_port/reports/floorplan.rpt) \
	  --outputs $(TOP_PORT_LEF) $(TOP_PORT_LIB) -- \
	  $(PYTHON) flow/bmrx_top/make_stub.py --rtl rtl/bmrx_port.sv --package rtl/bmrx_pkg.sv \
	    --report build/bmrx_port/reports/floorplan.rpt --size $(TOP_STUB_SIZE) --out $(TOP_BUILD)/stub, \
	  echo "stub: the partition's own views are used")

synth-top: $(if $(wildcard $(TOP_SDC_FUNC)),,$(TOP_BUILD)/minimal.sdc)
	@$(TOP_STAGE) --name synth --log $(TOP_REPORTS)/synth.log \
	  --inputs $(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) \
	  --outputs $(TOP_NETLIST) \
	  --variables SYNTH_EFFORT SYNTH_LEAK_PRICE TOP_SS_LIBS TOP_DONT_USE SYNTH_GATED_DONT_USE CLOCK_GATE CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS -- \
	  env SYNTH_TOP=bmrx_top SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_REPORTS=$(TOP_REPORTS) \
	  SYNTH_THREADS=$(PNR_THREADS) SYNTH_LIBS="$(TOP_SS_LIBS) $(TOP_SRAM_LIB)" \
	  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF)" \
	  SYNTH_DONT_USE="$(SYNTH_GATED_DONT_USE)" $(SYNTH_GATING) SYNTH_RC_TCL=$(RC_TCL) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLACKBOXES=bmrx_port SYNTH_SOURCES="$(TOP_SOURCES)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(TOP_SDC_DIR) $(SYNTH_RUN)

floorplan-top: synth-top stub-top
	@$(TOP_STAGE) --name floorplan --log $(TOP_REPORTS)/floorplan_stage.log \
	  --inputs $(TOP_NETLIST) flow/bmrx_top/floorplan.py flow/common/tracks.tcl $(TOP_PYTHON) $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/2_2_macros.odb $(TOP_BUILD)/regions.tcl \
	  --variables TOP_CORE_MARGIN TOP_CHANNEL TOP_CHANNEL_MAX TOP_GROWTH TOP_AHB_PATTERN TOP_WEST_UTILIZATION \
	    TOP_WEST_COLUMN_MIN TOP_TRUNK_BAND TOP_NORTH_BAND TOP_MACRO_HALO TOP_SRAM_GAP TOP_SRAM_WEST \
	    TOP_SRAM_EAST TOP_TAP_DISTANCE TOP_ROW_MIN_WIDTH TOP_CENTRE_WIDTH TOP_SOUTH_BAND -- \
	  $(PYTHON) flow/bmrx_top/floorplan.py

pins-top: floorplan-top
	@$(TOP_STAGE) --name pins --log $(TOP_REPORTS)/pins_stage.log \
	  --inputs $(TOP_BUILD)/2_2_macros.odb $(TOP_BUILD)/regions.tcl flow/bmrx_top/pins.py $(TOP_PYTHON) $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/2_3_pins.odb \
	  --variables TOP_PIN_LAYER_VERTICAL TOP_PIN_LAYER_HORIZONTAL TOP_WEST_PIN_PITCH -- \
	  $(PYTHON) flow/bmrx_top/pins.py

scan-swap-top: pins-top
	@$(TOP_STAGE) --name scan_swap --log $(TOP_REPORTS)/scan_swap.log \
	  --inputs $(TOP_BUILD)/2_3_pins.odb flow/common/scan_swap.tcl flow/common/session.tcl $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/2_4_scan_swap.odb -- \
	  $(call TOP_COMMON_ENV,2_3_pins,2_4_scan_swap) $(PNR_RUN) flow/common/scan_swap.tcl

pdn-top: scan-swap-top
	@$(TOP_STAGE) --name pdn --log $(TOP_REPORTS)/pdn.log \
	  --inputs $(TOP_BUILD)/2_4_scan_swap.odb flow/bmrx_top/pdn.tcl $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/2_5_pdn.odb $(TOP_BUILD)/power_sources.toml \
	  --variables TOP_RAIL_STRAP_PITCH TOP_M7_WIDTH TOP_M7_PITCH TOP_BUMP_PITCH TOP_BUMP_OFFSET \
	    TOP_BUMP_STRAP_WIDTH TOP_BUMP_PAD TOP_BUMP_MESH TOP_MACRO_HALO -- \
	  $(call TOP_DB,2_4_scan_swap,2_5_pdn) $(PNR_RUN) flow/bmrx_top/pdn.tcl

global-place-top: pdn-top
	@$(TOP_STAGE) --name global_place --log $(TOP_REPORTS)/global_place.log \
	  --inputs $(TOP_BUILD)/2_5_pdn.odb $(TOP_BUILD)/regions.tcl flow/bmrx_top/global_place.tcl $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/3_1_global_place.odb \
	  --variables TOP_PLACE_DENSITY TOP_AHB_FENCE TOP_CENTRE_FENCE TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS -- \
	  $(call TOP_DB,2_5_pdn,3_1_global_place) $(PNR_RUN) flow/bmrx_top/global_place.tcl

scan-stitch-top: global-place-top
	@$(TOP_STAGE) --name scan_stitch --log $(TOP_REPORTS)/scan_stitch.log \
	  --inputs $(TOP_BUILD)/3_1_global_place.odb flow/bmrx_top/scan_stitch.tcl $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/3_2_scan_stitch.odb \
	  --variables TOP_SCAN_CHAINS TOP_SCAN_NO_CHAIN_END TOP_SCAN_BUFFER TOP_SCAN_BIN -- \
	  $(call TOP_DB,3_1_global_place,3_2_scan_stitch) $(PNR_RUN) flow/bmrx_top/scan_stitch.tcl

detail-place-top: scan-stitch-top
	@$(TOP_STAGE) --name detail_place --log $(TOP_REPORTS)/detail_place.log \
	  --inputs $(TOP_BUILD)/3_2_scan_stitch.odb flow/bmrx_top/detail_place.tcl flow/bmrx_top/rail_ends.tcl $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/3_3_place.odb $(TOP_PLACED_DEF) -- \
	  $(call TOP_DB,3_2_scan_stitch,3_3_place) TOP_DEF_OUT=$(TOP_PLACED_DEF) $(PNR_RUN) flow/bmrx_top/detail_place.tcl

report-top: detail-place-top
	@$(TOP_STAGE) --name report --log $(TOP_REPORTS)/report.log \
	  --inputs $(TOP_BUILD)/3_3_place.odb flow/bmrx_top/report.tcl $(TOP_TCL) \
	  --outputs $(TOP_REPORTS)/placed.rpt -- \
	  env TOP_DB_IN=$(TOP_BUILD)/3_3_place.odb $(PNR_RUN) flow/bmrx_top/report.tcl
	@cat $(TOP_REPORTS)/placed.rpt
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_REPORTS)/report.log

place-top: report-top

picture-top: detail-place-top
	@$(TOP_STAGE) --name picture --log $(TOP_REPORTS)/picture.log \
	  --inputs $(TOP_PLACED_DEF) flow/bmrx_top/image.tcl \
	  --outputs $(TOP_IMAGE) -- \
	  env TOP_DEF_IN=$(TOP_PLACED_DEF) TOP_IMAGE=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/bmrx_top/image.tcl

# clk_core H-tree by computed places, the tree builder below its taps, and the partitions balanced by their views
cts-top: detail-place-top
	@$(TOP_STAGE) --name cts --log $(TOP_REPORTS)/cts.log \
	  --inputs $(TOP_BUILD)/3_3_place.odb flow/bmrx_top/cts.tcl flow/bmrx_top/balance.tcl $(TOP_CORNER_TCL) $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/4_1_cts.odb \
	  --variables TOP_SIGNAL_LAYERS TOP_TREE_LAYERS TOP_TREE_WIRE_LAYER TOP_TREE_ROOT_CELL TOP_TREE_BRANCH_CELL \
	    TOP_TREE_LEAF_CELL TOP_TREE_PORT_CELL TOP_TREE_BALANCE_STEP TOP_SRAM_GATE_CELL TOP_CTS_ROOT_BUFFER \
	    TOP_CTS_BUFFERS TOP_CTS_MAX_SKEW TOP_GRAY_FLOP TOP_GRAY_LEAF_CELL TOP_GRAY_PADDING -- \
	  $(call TOP_DB,3_3_place,4_1_cts) $(PNR_RUN) flow/bmrx_top/cts.tcl

repair-top: cts-top
	@$(TOP_STAGE) --name repair --log $(TOP_REPORTS)/repair.log \
	  --inputs $(TOP_BUILD)/4_1_cts.odb flow/bmrx_top/repair.tcl $(TOP_CORNER_TCL) \
	  --outputs $(TOP_BUILD)/4_2_repair.odb \
	  --variables $(TOP_REPAIR_VARIABLES) TOP_PORT_BUFFER -- \
	  $(call TOP_DB,4_1_cts,4_2_repair) $(PNR_RUN) flow/bmrx_top/repair.tcl

global-route-top: repair-top
	@$(TOP_STAGE) --name global_route --log $(TOP_REPORTS)/global_route.log \
	  --inputs $(TOP_BUILD)/4_2_repair.odb flow/bmrx_top/global_route.tcl flow/bmrx_top/balance.tcl \
	    $(TOP_CORNER_TCL) \
	  --outputs $(TOP_BUILD)/5_1_global_route.odb \
	  --variables $(TOP_REPAIR_VARIABLES) TOP_ROUTE_START_SLACK TOP_TREE_BALANCE_STEP TOP_TREE_PORT_CELL -- \
	  $(call TOP_DB,4_2_repair,5_1_global_route) $(PNR_RUN) flow/bmrx_top/global_route.tcl

detail-route-top: global-route-top
	@$(TOP_STAGE) --name detail_route --log $(TOP_REPORTS)/detail_route.log \
	  --inputs $(TOP_BUILD)/5_1_global_route.odb flow/bmrx_top/detail_route.tcl $(TOP_CORNER_TCL) $(TOP_RCX_RULES) \
	  --outputs $(TOP_BUILD)/5_2_route.odb \
	  --variables $(TOP_REPAIR_VARIABLES) -- \
	  $(call TOP_DB,5_1_global_route,5_2_route) $(PNR_RUN) flow/bmrx_top/detail_route.tcl

fill-top: detail-route-top
	@$(TOP_STAGE) --name fill --log $(TOP_REPORTS)/fill.log \
	  --inputs $(TOP_BUILD)/5_2_route.odb flow/bmrx_top/fill.tcl flow/bmrx_top/corners.tcl $(TOP_TCL) \
	  --outputs $(TOP_BUILD)/5_3_fill.odb \
	  --variables TOP_FILL_CELLS -- \
	  $(call TOP_DB,5_2_route,5_3_fill) $(PNR_RUN) flow/bmrx_top/fill.tcl

# SLVT cells with slack to spare become LVT on the routed database (same footprint, no wire moves)
vt-top: fill-top
	@$(TOP_STAGE) --name vt --log $(TOP_REPORTS)/vt.log \
	  --inputs $(TOP_BUILD)/5_3_fill.odb flow/bmrx_top/vt_recover.tcl flow/common/vt_recover.tcl \
	    $(TOP_CORNER_TCL) $(TOP_RCX_RULES) \
	  --outputs $(TOP_BUILD)/5_4_vt.odb \
	  --variables TOP_VT_RECOVER_MARGIN TOP_VT_RECOVER_FLOOR TOP_VT_RECOVER_COUPLING TOP_VT_RECOVER_PASSES -- \
	  $(call TOP_DB,5_3_fill,5_4_vt) $(PNR_RUN) flow/bmrx_top/vt_recover.tcl

final-top: vt-top
	@$(TOP_STAGE) --name final --log $(TOP_REPORTS)/final.log \
	  --inputs $(TOP_BUILD)/5_4_vt.odb flow/bmrx_top/final.tcl $(TOP_TCL) $(TOP_RCX_RULES) \
	  --outputs $(TOP_BUILD)/final.odb $(TOP_ROUTED_DEF) $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef -- \
	  env TOP_DB_IN=$(TOP_BUILD)/5_4_vt.odb $(PNR_RUN) flow/bmrx_top/final.tcl

final-report-top: final-top
	@$(TOP_STAGE) --name final_report --log $(TOP_REPORTS)/final_report.log \
	  --inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/bmrx_top/final_report.tcl $(TOP_CORNER_TCL) \
	  --outputs $(TOP_REPORTS)/final_corners.rpt \
	  --variables TOP_TREE_LAYERS TOP_TREE_WIRE_LAYER TOP_LAYOUT_DONT_USE -- \
	  $(PNR_RUN) flow/bmrx_top/final_report.tcl

# the kit's cells and the partition's layout merged into the routed DEF
gds-top: final-top
	@$(TOP_STAGE) --name gds --log $(TOP_REPORTS)/gds.log \
	  --inputs $(TOP_ROUTED_DEF) flow/common/gds_merge.py $(TOP_GDS_TECH) $(CELL_GDS) $(TOP_PORT_GDS) $(TOP_PORT_LEF) \
	  --outputs $(TOP_BUILD)/final.gds \
	  --variables TOP_GDS_ALLOW_EMPTY -- \
	  $(PYTHON) flow/common/gds_merge.py --def $(TOP_ROUTED_DEF) --tech $(TOP_GDS_TECH) \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_PORT_LEF) --gds $(CELL_GDS) $(TOP_PORT_GDS) \
	  --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' --out $(TOP_BUILD)/final.gds

route-top: final-report-top gds-top

picture-routed-top: final-top
	@$(TOP_STAGE) --name picture_routed --log $(TOP_REPORTS)/picture_routed.log \
	  --inputs $(TOP_ROUTED_DEF) flow/bmrx_top/routed_image.tcl \
	  --outputs $(TOP_ROUTED_IMAGE) -- \
	  env TOP_DEF_IN=$(TOP_ROUTED_DEF) TOP_IMAGE=$(TOP_ROUTED_IMAGE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/bmrx_top/routed_image.tcl

clean-top:
	rm -rf $(TOP_BUILD)
