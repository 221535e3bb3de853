include flow/bmrx_port/config.mk

PORT_STAGE = $(PYTHON) flow/common/stage.py --stamps $(PORT_BUILD)/stamps
PORT_COMMON_TCL = flow/common/session.tcl $(PNR_HOOK) $(PORT_SDC_FILES)

PORT_ENV = env FLOW_DESIGN=bmrx_port FLOW_RESULTS=$(PORT_BUILD) FLOW_REPORTS=$(PORT_REPORTS) FLOW_SDC=$(PORT_SDC)
PORT_STAGE_ENV = $(PORT_ENV) FLOW_STAGE_IN=$(1) FLOW_STAGE_OUT=$(2)

# stages after the clock tree time both corners in both modes, and those after routing extract with the kit's rules
PORT_SDC_SCAN := constraints/bmrx_port.scan_shift.sdc
PORT_CORNER_TCL = flow/bmrx_port/corners.tcl $(PORT_COMMON_TCL) $(PORT_SDC_SCAN)
PORT_CORNER_ENV = $(call PORT_STAGE_ENV,$(1),$(2)) FLOW_SDC_SCAN=$(PORT_SDC_SCAN)
PORT_ROUTE_ENV = $(call PORT_CORNER_ENV,$(1),$(2)) FLOW_RCX_RULES=$(RCX_RULES)

.PHONY: synth-port floorplan-port scan-swap-port pdn-port global-place-port scan-stitch-port \
  detail-place-port place-port cts-port repair-port global-route-port detail-route-port fill-port vt-port final-port \
  report-port gds-port route-port views-port picture-port picture-routed-port clean-port

$(PORT_BUILD)/minimal.sdc:
	mkdir -p $(PORT_BUILD)
	$(PYTHON) flow/bmrx_port/minimal_sdc.py $@

synth-port: $(if $(wildcard $(PORT_SDC_FUNC)),,$(PORT_BUILD)/minimal.sdc)
	@$(PORT_STAGE) --name synth --log $(PORT_REPORTS)/synth.log \
	  --inputs $(PORT_SOURCES) $(PORT_SDC_FILES) $(SYNTH_SCRIPT) \
	  --outputs $(PORT_BUILD)/synth.v \
	  --variables SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_DONT_USE SYNTH_LIBS SYNTH_GATED_DONT_USE CLOCK_GATE CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS -- \
	  env SYNTH_TOP=bmrx_port SYNTH_NETLIST=$(PORT_BUILD)/synth.v SYNTH_REPORTS=$(PORT_REPORTS) \
	  SYNTH_THREADS=$(PNR_THREADS) SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_GATED_DONT_USE)" $(SYNTH_GATING) SYNTH_RC_TCL=$(RC_TCL) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLACKBOXES= SYNTH_SOURCES="$(PORT_SOURCES)" \
	  SYNTH_SDC=$(PORT_SDC) SYNTH_SDC_DIR=$(PORT_SDC_DIR) $(SYNTH_RUN)

floorplan-port: synth-port
	@$(PORT_STAGE) --name floorplan --log $(PORT_REPORTS)/floorplan_stage.log \
	  --inputs $(PORT_BUILD)/synth.v flow/bmrx_port/floorplan.py flow/common/pnr_session.py \
	  flow/common/tracks.tcl $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/2_floorplan.odb \
	  --variables FP_UTILIZATION FP_ASPECT FP_GROWTH FP_CORE_SPACE FP_PIN_LAYER FP_TAP_DISTANCE -- \
	  $(PORT_ENV) FLOW_NETLIST=$(PORT_BUILD)/synth.v $(PYTHON) flow/bmrx_port/floorplan.py

scan-swap-port: floorplan-port
	@$(PORT_STAGE) --name scan_swap --log $(PORT_REPORTS)/scan_swap.log \
	  --inputs $(PORT_BUILD)/2_floorplan.odb flow/common/scan_swap.tcl $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/3_scan_swap.odb -- \
	  $(call PORT_STAGE_ENV,2_floorplan,3_scan_swap) $(PNR_RUN) flow/common/scan_swap.tcl

pdn-port: scan-swap-port
	@$(PORT_STAGE) --name pdn --log $(PORT_REPORTS)/pdn.log \
	  --inputs $(PORT_BUILD)/3_scan_swap.odb flow/bmrx_port/pdn.tcl $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/4_pdn.odb \
	  --variables PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH -- \
	  $(call PORT_STAGE_ENV,3_scan_swap,4_pdn) $(PNR_RUN) flow/bmrx_port/pdn.tcl

global-place-port: pdn-port
	@$(PORT_STAGE) --name global_place --log $(PORT_REPORTS)/global_place.log \
	  --inputs $(PORT_BUILD)/4_pdn.odb flow/bmrx_port/global_place.tcl $(PLACE_GUIDES) $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/5_global_place.odb \
	  --variables PLACE_DENSITY -- \
	  $(call PORT_STAGE_ENV,4_pdn,5_global_place) $(PNR_RUN) flow/bmrx_port/global_place.tcl

scan-stitch-port: global-place-port
	@$(PORT_STAGE) --name scan_stitch --log $(PORT_REPORTS)/scan_stitch.log \
	  --inputs $(PORT_BUILD)/5_global_place.odb flow/common/scan_stitch.tcl $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/6_scan_stitch.odb \
	  --variables SCAN_CHAINS SCAN_BAND_HEIGHT SCAN_NO_CHAIN_END -- \
	  $(call PORT_STAGE_ENV,5_global_place,6_scan_stitch) $(PNR_RUN) flow/common/scan_stitch.tcl

detail-place-port: scan-stitch-port
	@$(PORT_STAGE) --name place --log $(PORT_REPORTS)/place.log \
	  --inputs $(PORT_BUILD)/6_scan_stitch.odb flow/bmrx_port/detail_place.tcl $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/7_place.odb $(PORT_BUILD)/placed.def \
	  --variables ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS -- \
	  $(call PORT_STAGE_ENV,6_scan_stitch,7_place) $(PNR_RUN) flow/bmrx_port/detail_place.tcl

cts-port: detail-place-port
	@$(PORT_STAGE) --name cts --log $(PORT_REPORTS)/cts.log \
	  --inputs $(PORT_BUILD)/7_place.odb flow/bmrx_port/cts.tcl flow/common/vt_recover.tcl $(PORT_CORNER_TCL) \
	  --outputs $(PORT_BUILD)/8_cts.odb \
	  --variables ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_WIRE_LAYER CTS_MAX_SKEW \
	    CTS_LVT_CLOCKS -- \
	  $(call PORT_STAGE_ENV,7_place,8_cts) $(PNR_RUN) flow/bmrx_port/cts.tcl

repair-port: cts-port
	@$(PORT_STAGE) --name repair --log $(PORT_REPORTS)/repair.log \
	  --inputs $(PORT_BUILD)/8_cts.odb flow/bmrx_port/repair.tcl $(PORT_CORNER_TCL) \
	  --outputs $(PORT_BUILD)/9_repair.odb \
	  --variables ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS PORT_BUFFER_CELL REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN -- \
	  $(call PORT_CORNER_ENV,8_cts,9_repair) $(PNR_RUN) flow/bmrx_port/repair.tcl

global-route-port: repair-port
	@$(PORT_STAGE) --name global_route --log $(PORT_REPORTS)/global_route.log \
	  --inputs $(PORT_BUILD)/9_repair.odb flow/bmrx_port/global_route.tcl $(PORT_CORNER_TCL) \
	  --outputs $(PORT_BUILD)/10_global_route.odb \
	  --variables ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN ROUTE_START_SLACK -- \
	  $(call PORT_CORNER_ENV,9_repair,10_global_route) $(PNR_RUN) flow/bmrx_port/global_route.tcl

detail-route-port: global-route-port
	@$(PORT_STAGE) --name detail_route --log $(PORT_REPORTS)/detail_route.log \
	  --inputs $(PORT_BUILD)/10_global_route.odb flow/bmrx_port/detail_route.tcl $(PORT_CORNER_TCL) $(RCX_RULES) \
	  --outputs $(PORT_BUILD)/11_route.odb \
	  --variables ROUTE_SIGNAL_LAYERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN -- \
	  $(call PORT_ROUTE_ENV,10_global_route,11_route) $(PNR_RUN) flow/bmrx_port/detail_route.tcl

fill-port: detail-route-port
	@$(PORT_STAGE) --name fill --log $(PORT_REPORTS)/fill.log \
	  --inputs $(PORT_BUILD)/11_route.odb flow/bmrx_port/fill.tcl $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/12_fill.odb \
	  --variables FILL_CELLS -- \
	  $(call PORT_STAGE_ENV,11_route,12_fill) $(PNR_RUN) flow/bmrx_port/fill.tcl

# SLVT cells with slack to spare become LVT on the routed database (same footprint, no wire moves)
vt-port: fill-port
	@$(PORT_STAGE) --name vt --log $(PORT_REPORTS)/vt.log \
	  --inputs $(PORT_BUILD)/12_fill.odb flow/bmrx_port/vt_recover.tcl flow/common/vt_recover.tcl \
	    $(PORT_CORNER_TCL) $(RCX_RULES) \
	  --outputs $(PORT_BUILD)/13_vt.odb \
	  --variables VT_RECOVER_MARGIN VT_RECOVER_FLOOR VT_RECOVER_PASSES -- \
	  $(call PORT_ROUTE_ENV,12_fill,13_vt) $(PNR_RUN) flow/bmrx_port/vt_recover.tcl

final-port: vt-port
	@$(PORT_STAGE) --name final --log $(PORT_REPORTS)/final.log \
	  --inputs $(PORT_BUILD)/13_vt.odb flow/bmrx_port/final.tcl $(PORT_COMMON_TCL) $(RCX_RULES) \
	  --outputs $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.def $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef -- \
	  $(call PORT_ROUTE_ENV,13_vt,final) $(PNR_RUN) flow/bmrx_port/final.tcl

report-port: final-port
	@$(PORT_STAGE) --name report --log $(PORT_REPORTS)/report.log \
	  --inputs $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef flow/bmrx_port/report.tcl $(PORT_CORNER_TCL) \
	  --outputs $(PORT_REPORTS)/final_corners.rpt -- \
	  $(call PORT_CORNER_ENV,final,) $(PNR_RUN) flow/bmrx_port/report.tcl

# the kit's cell layouts merged into the routed DEF
PORT_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

gds-port: final-port
	@$(PORT_STAGE) --name gds --log $(PORT_REPORTS)/gds.log \
	  --inputs $(PORT_BUILD)/final.def flow/common/gds_merge.py $(PORT_GDS_TECH) $(CELL_GDS) \
	  --outputs $(PORT_BUILD)/final.gds -- \
	  $(PYTHON) flow/common/gds_merge.py --def $(PORT_BUILD)/final.def --tech $(PORT_GDS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --out $(PORT_BUILD)/final.gds

views-port: final-port
	@$(PORT_STAGE) --name views --log $(PORT_REPORTS)/views.log \
	  --inputs $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef flow/bmrx_port/views.py flow/bmrx_port/views.tcl \
	    $(PORT_COMMON_TCL) \
	  --outputs $(PORT_BUILD)/bmrx_port.lef $(PORT_BUILD)/bmrx_port_SS.lib $(PORT_BUILD)/bmrx_port_TT.lib \
	    $(PORT_BUILD)/bmrx_port_FF.lib -- \
	  $(call PORT_STAGE_ENV,final,) FLOW_SPEF=$(PORT_BUILD)/final.spef $(PYTHON) flow/bmrx_port/views.py

# the top takes the partition's views, which are written from the routed database
place-port: detail-place-port views-port

route-port: views-port report-port gds-port

picture-port: detail-place-port
	@$(PORT_STAGE) --name picture --log $(PORT_REPORTS)/picture.log \
	  --inputs $(PORT_BUILD)/placed.def flow/common/picture.tcl \
	  --outputs doc/images/bmrx_port_placed.png -- \
	  env FLOW_DEF=$(PORT_BUILD)/placed.def FLOW_IMAGE=doc/images/bmrx_port_placed.png FLOW_PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/picture.tcl

picture-routed-port: final-port
	@$(PORT_STAGE) --name picture_routed --log $(PORT_REPORTS)/picture_routed.log \
	  --inputs $(PORT_BUILD)/final.def flow/common/routed_picture.tcl \
	  --outputs doc/images/bmrx_port_routed.png -- \
	  env FLOW_DEF=$(PORT_BUILD)/final.def FLOW_IMAGE=doc/images/bmrx_port_routed.png FLOW_PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/routed_picture.tcl

clean-port:
	rm -rf $(PORT_BUILD)
