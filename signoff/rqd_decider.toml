# The released decider as the flow builds it
include = ["signoff/rqd_decider.limits.toml", "signoff/rqd_decider_shared.toml"]
design = "designs/rqd_decider.json"

[files]
synth = "build/rqd_decider/results/asap7/rqd_decider/base/1_2_yosys.v"
odb = "build/rqd_decider/results/asap7/rqd_decider/base/6_final.odb"
gds = "build/rqd_decider/results/asap7/rqd_decider/base/6_final.gds"
