export TOP_BUILD := build/bmrx_top
export TOP_REPORTS := $(TOP_BUILD)/reports
export TOP_SCRIPTS := flow/bmrx_top
export TOP_COMMON := flow/common

# kit views, slow corner for placement
export TOP_PLATFORM := $(PLATFORM_DIR)
export TOP_TECH_LEF := $(TECH_LEF)
export TOP_CELL_LEFS := $(CELL_LEFS)
export TOP_SS_LIBS := $(LIBS_SS)
export TOP_SITE := $(SITE)
export TOP_DONT_USE := $(DONT_USE)

export TOP_SRAM_CELL := fakeregfile_128x64
export TOP_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export TOP_SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# the partition's own views once written, else a stand-in of its outline and pins. The layout is built against the
# writer's views as its flow wrote them; the sign-off reads the handed-off ones (make views-port-timing).
export TOP_PORT_CELL := bmrx_port
TOP_PORT_VIEWS = $(if $(wildcard build/bmrx_port/bmrx_port.lef),build/bmrx_port,$(TOP_BUILD)/stub)
export TOP_PORT_LEF = $(TOP_PORT_VIEWS)/bmrx_port.lef
export TOP_PORT_LIB = $(TOP_PORT_VIEWS)/bmrx_port_SS.lib
TOP_STUB_SIZE := 90 112

# synthesis, the partition a black box
TOP_SOURCES = rtl/bmrx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/bmrx_port.sv rtl/bmrx_top.sv
TOP_SDC_FUNC := constraints/bmrx_top.func.sdc
export TOP_SDC = $(if $(wildcard $(TOP_SDC_FUNC)),$(TOP_SDC_FUNC),$(TOP_BUILD)/minimal.sdc)
TOP_SDC_DIR := /opt/signoff
export TOP_NETLIST := $(TOP_BUILD)/synth.v

# floorplan, in um
export TOP_PORT_COUNT := 8
export TOP_CORE_MARGIN := 1.08
export TOP_CHANNEL := 8.0
export TOP_CHANNEL_MAX := 12.0
export TOP_GROWTH := 15
export TOP_MACRO_HALO := 1.08
export TOP_TRUNK_BAND := 8.64
export TOP_NORTH_BAND := 2.16
export TOP_SRAM_GAP := 0.432
export TOP_SRAM_WEST := *u_state*
export TOP_SRAM_EAST := *u_stats*
export TOP_AHB_PATTERN := u_ahb_regs.*
export TOP_WEST_UTILIZATION := 50
export TOP_CENTRE_WIDTH := 40
export TOP_TAP_CELL := $(TAP_CELL)
export TOP_TAP_DISTANCE := 25

# row pieces narrower than this get no tap and are dropped, which also keeps the channels free of rows;
# the west column is at least that wide plus its halo
export TOP_ROW_MIN_WIDTH := 14
export TOP_WEST_COLUMN_MIN := 15.12

# Rows under the partitions hold the buffers of the south ports. The band is four rows and the partitions' halo,
# a step of the 2.16 um grid, so the partitions keep their alignment to the rows and M4 tracks.
export TOP_SOUTH_BAND := 2.16

# pins
export TOP_PIN_LAYER_VERTICAL := M5
export TOP_PIN_LAYER_HORIZONTAL := M4
export TOP_WEST_PIN_PITCH := 0.48

# power grid
export TOP_RAIL_STRAP_PITCH := 10.8
export TOP_M7_WIDTH := 0.544
export TOP_M7_PITCH := 10.8
export TOP_BUMP_PITCH := 50.0
export TOP_BUMP_OFFSET := 12.5
export TOP_BUMP_STRAP_WIDTH := 1.6
export TOP_BUMP_PAD := 16.0
export TOP_BUMP_MESH := 3

# placement: the AHB unit held to the west column, the PON counter's own registers to the centre
export TOP_PLACE_DENSITY := 0.55
export TOP_AHB_FENCE := u_ahb_regs.*
export TOP_CENTRE_FENCE := u_core_rst_sync.* u_pon_time.raw_q* u_pon_time.prescale_q* u_pon_time.offset_q* \
  u_pon_time.prev_q* u_pon_time.load_raw_q* u_pon_time.recent_q* u_pon_time.ready_q* u_pon_time.pon_time_q*

# scan: chain number and its clock; no chain may end on a synchronizer's first stage
export TOP_SCAN_CHAINS := 16 clk_core 17 clk_fabric
export TOP_SCAN_NO_CHAIN_END := *stage1*
export TOP_SCAN_BUFFER := BUFx2_ASAP7_75t_R
export TOP_SCAN_BIN := 10.0

# routing
export TOP_SIGNAL_LAYERS := M2-M7
export TOP_CLOCK_LAYERS := M4-M7

# both corners and both modes from the clock tree on
export TOP_FF_LIBS := $(LIBS_FF)
export TOP_PORT_LIB_SS = $(TOP_PORT_VIEWS)/bmrx_port_SS.lib
export TOP_PORT_LIB_FF = $(TOP_PORT_VIEWS)/bmrx_port_FF.lib
export TOP_SDC_SCAN := constraints/bmrx_top.scan_shift.sdc

# clk_core H-tree on M6 and M7, the slices' trees from the tree builder, skew in ps
export TOP_TREE_LAYERS := M6-M7
export TOP_TREE_WIRE_LAYER := M6
export TOP_TREE_ROOT_CELL := BUFx16f_ASAP7_75t_SL
export TOP_TREE_BRANCH_CELL := BUFx12f_ASAP7_75t_SL
export TOP_TREE_LEAF_CELL := BUFx12f_ASAP7_75t_SL
export TOP_TREE_PORT_CELL := BUFx4f_ASAP7_75t_SL
export TOP_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export TOP_CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export TOP_CTS_MAX_SKEW := 30
export TOP_GRAY_FLOP := SDFHx4_ASAP7_75t_SL
# the PON count's own leaf buffer, and the sites of padding each side of its registers
export TOP_GRAY_LEAF_CELL := BUFx8_ASAP7_75t_SL
export TOP_GRAY_PADDING := 4
export TOP_SRAM_GATE_CELL := ICGx4_ASAP7_75t_SL
export TOP_TREE_BALANCE_STEP := 20

# Repair after the tree, margins in ps. The scan flops are in place by then, so the repairs may size them and
# change their flavour. Every port that switches gets a buffer of its own.
export TOP_LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*
export TOP_REPAIR_SETUP_MARGIN := 10
export TOP_REPAIR_HOLD_MARGIN := 0
export TOP_PORT_BUFFER := BUFx2_ASAP7_75t_R

# Detailed routing starts only above this worst slack at global route, in ps. The hold of rx_data at the
# partitions is a port budget that no repair at the top can meet, so the gate leaves out paths that end there.
# The worst path at global route is an AHB read-data output (hrdata) through the hold buffers that its output budget
# calls for; it read -7.2 ps at global route and +45.5 ps routed on the grid of run t04, and -15.5 ps and +39.6 ps
# once the rail-end straps were added after placement (run t05), which leave its west-column cells and wires where
# they were. With the bus skew checks in the constraints the partition came out of synthesis 3% smaller, the die 3.5 um
# narrower, and global route read -33.4 ps on a statistics counter fed from slice 0 and -26.0 ps on hrdata (run s05).
# A second repair round at global route made hrdata worse (-100.8 ps), so the gate sits at -40 ps and the routed
# repair closes these paths (run s05 once the gate was lowered: -2.0 ps in the flow with its sign-off forecast,
# +41.0 ps in sign-off).
export TOP_ROUTE_START_SLACK := -40
export TOP_GATE_LEFT_OUT := u_port*/rx_data*

# extraction after routing; fill after routing, each flavour for its own implant and no decap cells
export TOP_RCX_RULES := $(RCX_RULES)
export TOP_FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# threshold recovery on the routed database: the least slack of a swapped cell and the least slack left, in ps
export TOP_VT_RECOVER_MARGIN := 50
export TOP_VT_RECOVER_FLOOR := 20
# SLVT to LVT at the margin, then LVT to RVT where a cell keeps 90 ps, as in the partition
export TOP_VT_RECOVER_PASSES := SL:L L:R:90
# a path without a swapped cell near it may move this many ps through the coupling of swapped neighbours (trial g8:
# 1.8 ps on a Gray bus check)
export TOP_VT_RECOVER_COUPLING := 5

# GDS: the kit's cells and the partition's layout; the SRAM model has no layout
TOP_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_PORT_GDS = $(TOP_PORT_VIEWS)/final.gds
export TOP_GDS_ALLOW_EMPTY := fakeregfile_.*
