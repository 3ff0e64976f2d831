source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/spares.tcl

release_spare_clocks
