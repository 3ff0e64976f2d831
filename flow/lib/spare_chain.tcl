source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/spares.tcl

splice_spare_flops clk $::env(REPORTS_DIR)/spare_chains.txt
