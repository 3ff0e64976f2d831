TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_LIB_DIR = $(TOP_ROOT)/flow/lib

export DESIGN_NAME = crd_top
export DESIGN_NICKNAME = crd_top
export PLATFORM = asap7

# hardened tile, from the tile's abstract target
export TILE_VIEWS ?= $(TOP_ROOT)/build/flow_tile/abstract
export TILE_LEF ?= $(TILE_VIEWS)/crd_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/crd_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/crd_tile_fast.lib
export TILE_SIDE ?= $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(TILE_LEF) 2>/dev/null)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)

# synthesis, with crd_tile taken from its Liberty view as a black box
export VERILOG_FILES = $(TOP_ROOT)/rtl/pkg/crd_pkg.sv \
  $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/test/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_FLOW_DIR)/crd_top.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# repair at both corners, macros' views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)
# hold to 12 ps on estimates, under an ordinary scan link's own slack; the ECO
# stage repairs what routing takes under sign-off's margin
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10

# slew and load repair overfix by a fifth: one long spine net repaired on
# estimates read 400 ps against 320 ps once extracted (top run 14)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# floorplan: die from the tile side, pins by edge, macros by script
export BUMP_MAP ?= $(TOP_ROOT)/flow/bumps/crd_top.bumps
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bump_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl

# placement and the top's two scan chains
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 2
export SCAN_CHAIN_LIMIT = 2000
export SCAN_FIRST_CHAIN = 32
export SCAN_UNSCANNED = u_tap.* u_reset_sync.* u_ingress.ev_ready*
# spare groups on a grid of SPARE_PITCH um along the spine and the strips,
# each within SPARE_SNAP um of its point, every cell within SPARE_REACH um of one
export SPARE_PITCH = 20.0
export SPARE_SPINE_OFFSET = 14.5
export SPARE_CENTRE_OFFSET = 6.0
export SPARE_SNAP = 10.0
export SPARE_REACH = 20.0
export SPARE_CLOCK_REPEAT = 25.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock: the trunk and taps by script, the tree below the taps, then port budgets
# against the built tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl

# timing ECO on the routed database, ahead of the filler cells
export PRE_FILLCELL_TCL = $(TOP_FLOW_DIR)/eco.tcl

# GDS: the routed tile merged in; fakeram has an abstract only
export ADDITIONAL_GDS = $(TILE_VIEWS)/crd_tile.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
