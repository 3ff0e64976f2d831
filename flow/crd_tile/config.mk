TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
FLOW_LIB_DIR := $(TILE_ROOT)/flow/lib

export DESIGN_NAME = crd_tile
export DESIGN_NICKNAME = crd_tile
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(TILE_ROOT)/rtl/pkg/crd_pkg.sv \
  $(sort $(wildcard $(TILE_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(TILE_FLOW_DIR)/crd_tile.sdc
export TILE_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# hold to 12 ps on estimates, under an ordinary scan link's own slack; the ECO
# stage repairs what routing takes under sign-off's margin
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10

# floorplan: square die at the starting utilization, pins by edge, scan flops
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# placement and scan chains
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 2000
export PLACE_DENSITY_LB_ADDON = 0.10
# spare groups on a 5 by 5 grid, each within SPARE_SNAP um of its grid point,
# every cell within SPARE_REACH um of a group
export SPARE_GRID = 5
export SPARE_SNAP = 3.0
export SPARE_REACH = 12.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
# spare flops join the chains after the timing-driven placement: stitched in
# the ungated branch's lanes before it, they pulled its registers over the core
export SPARE_SPLICE = 1
export PRE_RESIZE_TCL = $(FLOW_LIB_DIR)/spare_chain.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/place.tcl

# clock tree in LVT buffers, then port budgets against the built tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/clock.tcl

# routing, then a timing ECO on the routed database ahead of the filler cells
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FILLCELL_TCL = $(TILE_FLOW_DIR)/eco.tcl

export FLOW_LIB_DIR
