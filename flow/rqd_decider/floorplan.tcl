# Decider floorplan: no macros, so only the scan flops change here
source $::env(COMMON_DIR)/scan_swap.tcl
