# The released lane as the flow builds it
include = ["signoff/rqd_lane.limits.toml", "signoff/rqd_lane_shared.toml"]
design = "designs/rqd_lane.json"

[files]
synth = "build/rqd_lane/results/asap7/rqd_lane/base/1_2_yosys.v"
odb = "build/rqd_lane/results/asap7/rqd_lane/base/6_final.odb"
gds = "build/rqd_lane/results/asap7/rqd_lane/base/6_final.gds"
