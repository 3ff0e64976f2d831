source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/spares.tcl

# spare flops back on the ungated tree, near their groups
hang_spare_clocks clk

# port budgets count from the mean clock arrival of the built tree, so the SDC is
# read again before the timing repair that the flow was told to skip
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers join the supply nets
global_connect
