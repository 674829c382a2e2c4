# Setup repair after repair_design, ahead of detailed placement. Both corners are
# loaded, so the worst of them is repaired.
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

# supplies of the new buffers
global_connect
