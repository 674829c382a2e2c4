# Setup, hold and slew repair on a global route of its own

# Every repair that moves or resizes cells runs here, before the flow's pin access. After
# pin access, the incremental route crashed in FlexPA::genInstRowPattern (signal 11) once
# detailed placement had moved repaired cells, so the flow's own repair is skipped
# (SKIP_INCREMENTAL_REPAIR) and its pin access and route start from this legal placement.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# The setup pass holds scan_en at 0, as in the func mode, and keeps a margin for
# detailed routing.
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

# Slew and capacitance after both passes. The global route's estimate read up to 12% under
# extraction on the lane's long fanout nets (34 pins over 320 ps at SS in run 106), so the
# repair aims 20% under the limit.
repair_design -slew_margin 20 -verbose

detailed_placement
check_placement -verbose
