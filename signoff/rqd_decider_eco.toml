# The decider with the scan enable ECO (flow/backend/eco_scan_enable.tcl), judged against the
# released routed database. It goes by the decider's name, so its limits, record and outputs
# are the decider's.
include = ["signoff/rqd_decider.limits.toml", "signoff/rqd_decider_shared.toml"]
name = "rqd_decider"
design = "designs/rqd_decider.json"

[files]
synth = "build/rqd_decider/results/asap7/rqd_decider/base/1_2_yosys.v"
odb = "build/rqd_decider/results/asap7/rqd_decider/eco/6_final.odb"
gds = "build/rqd_decider/results/asap7/rqd_decider/eco/6_final.gds"

# Only buffers on scan_en's nets may be added, in free sites, and nothing else moves.
[frozen]
start = "build/rqd_decider/results/asap7/rqd_decider/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
