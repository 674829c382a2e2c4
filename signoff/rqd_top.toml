# The released top as the flow builds it
include = ["signoff/rqd_top.limits.toml", "signoff/rqd_top_shared.toml"]
design = "designs/rqd_top.json"

[files]
synth = "build/rqd_top/results/asap7/rqd_top/base/1_2_yosys.v"
odb = "build/rqd_top/results/asap7/rqd_top/base/6_final.odb"
gds = "build/rqd_top/results/asap7/rqd_top/base/6_final.gds"
