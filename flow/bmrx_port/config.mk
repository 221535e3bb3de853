PORT_BUILD := build/bmrx_port
PORT_REPORTS := $(PORT_BUILD)/reports

# synthesis
PORT_SOURCES = rtl/bmrx_pkg.sv $(sort $(wildcard rtl/common/bmrx_*.sv)) $(sort $(wildcard rtl/port/*.sv)) rtl/bmrx_port.sv
PORT_SDC_FUNC := constraints/bmrx_port.func.sdc
PORT_SDC = $(if $(wildcard $(PORT_SDC_FUNC)),$(PORT_SDC_FUNC),$(PORT_BUILD)/minimal.sdc)
PORT_SDC_FILES = $(PORT_SDC) $(wildcard constraints/bmrx_common.sdc constraints/bmrx_port.crossings.sdc)
PORT_SDC_DIR := /opt/signoff

# floorplan: outline from the synthesized area, all sizes in um. Placement aims at 66.5% so that the routed partition,
# which the tree, hold and repair buffers fill by about 3.3 points more (run s12: 68.3% placed, 71.6% routed), comes
# out near 70%: inside the target of 68 +- 3% and under the die goal of 8,400 um2, which a routed 68% (about
# 8,640 um2) would break.
export FP_UTILIZATION := 66.5
export FP_ASPECT := 1.25
export FP_GROWTH := 0.03
export FP_CORE_SPACE := 1.08
export FP_PIN_LAYER := M5
export FP_TAP_DISTANCE := 25

# power grid
export PDN_M5_WIDTH := 0.12
export PDN_M5_PITCH := 5.4
export PDN_M6_WIDTH := 0.288
export PDN_M6_PITCH := 5.4

# placement
export PLACE_DENSITY := 0.72
export PLACE_GUIDES := flow/bmrx_port/guides.tcl

# scan: chain number and its clock; no chain may end on a synchronizer's first stage
export SCAN_CHAINS := 0 rx_clk 1 clk_core
export SCAN_BAND_HEIGHT := 2.7
export SCAN_NO_CHAIN_END := *stage1*

# routing
export ROUTE_SIGNAL_LAYERS := M2-M6
export ROUTE_CLOCK_LAYERS := M5-M6

# clock tree: strong buffers, trunks priced and routed on M5 and M6
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_WIRE_LAYER := M5
export CTS_MAX_SKEW := 30
# clocks whose trees are swapped to LVT after they are built (the receive tree; the clk_core tree keeps SLVT, since the
# top is balanced against its latency)
export CTS_LVT_CLOCKS := rx_clk

# repair after the tree, margins in ps
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R
export REPAIR_SETUP_MARGIN := 0
export REPAIR_HOLD_MARGIN := 6

# detailed routing starts only above this worst slack at global route, in ps
export ROUTE_START_SLACK := -10

# fill after routing, with a filler of each flavour for its own implant and no decap cells, whose M1 shapes may
# meet routed wires
export FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# threshold recovery on the routed database: the least slack of a swapped cell and the least slack left, in ps
export VT_RECOVER_MARGIN := 50
export VT_RECOVER_FLOOR := 20
# flavour passes of the recovery, from:to and the least slack of a swapped cell if not the margin
export VT_RECOVER_PASSES := SL:L L:R:90
