# Setup touch-up on the final route, then the stage report

# Only threshold-voltage and pin swaps are used here, so that no cell moves or grows after
# pin access. Last gasp is skipped because it upsized cells in the decider. Setup read 14 to
# 18 ps worse on this route than on the one before pin access.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence swap -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
check_placement -verbose
estimate_parasitics -global_routing

set ::backend_stage 5_1_grt
source [file join [file dirname [info script]] report_stage.tcl]
