# Setup repair after buffering, with the slow and fast corners loaded
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_worst_slack -min
global_connect
