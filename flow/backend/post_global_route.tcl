# Func-mode setup and shift-mode input hold repair after global route, then the report

# One more setup pass with scan_en held at 0, as in the func mode, repairs the functional
# paths with a margin for detailed routing.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]

# Sign-off's shift mode gives every input a minimum delay of 0, against the 30 ps of the
# flow SDC, and rst_n then missed hold by 15 ps. This hold pass uses 0 and the flow's
# figure is put back after it. The reference pin is the one written after the tree, so
# that only the minimum of each input delay changes.
set sdc [open $::env(RESULTS_DIR)/4_cts.sdc]
regexp {set_input_delay [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc] -> reference
close $sdc
set inputs [all_inputs -no_clocks]
set_input_delay -min 0 -clock clk -reference_pin [get_pins $reference] $inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_input_delay -min 30 -clock clk -reference_pin [get_pins $reference] $inputs

# Slew and capacitance once more, after both passes
repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_func_repair.rpt
estimate_parasitics -global_routing

set ::backend_stage 5_1_grt
source [file join [file dirname [info script]] report_stage.tcl]
