# The lane with the scan enable ECO (flow/backend/eco_scan_enable.tcl), judged against the
# released routed database. It goes by the lane's name, so its limits, record and outputs
# are the lane's.
include = ["signoff/rqd_lane.limits.toml", "signoff/rqd_lane_shared.toml"]
name = "rqd_lane"
design = "designs/rqd_lane.json"

[files]
synth = "build/rqd_lane/results/asap7/rqd_lane/base/1_2_yosys.v"
odb = "build/rqd_lane/results/asap7/rqd_lane/eco/6_final.odb"
gds = "build/rqd_lane/results/asap7/rqd_lane/eco/6_final.gds"

# Only buffers on scan_en's nets may be added, in free sites, and nothing else moves.
[frozen]
start = "build/rqd_lane/results/asap7/rqd_lane/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
