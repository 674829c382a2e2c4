# Func-mode setup pass after global route

# The flow leaves scan_en free, and the stock repair above then also works on scan-enable
# paths that sign-off times only as a constant. One more setup pass with scan_en held at 0
# repairs the functional paths, with a margin for detailed routing.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_func_repair.rpt
estimate_parasitics -global_routing

foreach {corner side} {slow max fast min} {
  utl::info FLW 953 [format "route: %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
