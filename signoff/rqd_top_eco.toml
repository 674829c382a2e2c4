# The top with the ring write ECO (eco/), judged against the released routed database. It
# goes by the top's name, so its limits, record and outputs are the top's.
include = ["signoff/rqd_top.limits.toml", "signoff/rqd_top_shared.toml"]
name = "rqd_top"
design = "build/eco/rqd_top_eco.json"

[files]
synth = "build/eco/synth/results/asap7/rqd_top/base/1_2_yosys.v"
odb = "build/rqd_top/results/asap7/rqd_top/eco/6_final.odb"
gds = "build/rqd_top/results/asap7/rqd_top/eco/6_final.gds"

# Only the new gate may be placed, in filler sites, and only nets on changed pins routed again.
[frozen]
start = "build/rqd_top/results/asap7/rqd_top/base/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The released RTL with the ECO's bench must fail the ring write test.
[[fault]]
name = "ring_write_unfixed"
build = "make eco-source ECO_RTL_PATCHES="
fails = "bench"
