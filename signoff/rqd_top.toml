include = "signoff/rqd_top.limits.toml"
design = "designs/rqd_top.json"

[files]
synth = "build/rqd_top/results/asap7/rqd_top/base/1_2_yosys.v"
odb = "build/rqd_top/results/asap7/rqd_top/base/6_final.odb"
gds = "build/rqd_top/results/asap7/rqd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqd_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rqd_lane"
lef = "build/handoff/rqd_lane/rqd_lane.lef"
gds = "build/handoff/rqd_lane/rqd_lane.gds"
lib = { slow = "build/handoff/rqd_lane/rqd_lane_slow.lib", fast = "build/handoff/rqd_lane/rqd_lane_fast.lib", typical = "build/handoff/rqd_lane/rqd_lane_typical.lib" }

[[macro]]
name = "rqd_decider"
lef = "build/handoff/rqd_decider/rqd_decider.lef"
gds = "build/handoff/rqd_decider/rqd_decider.gds"
lib = { slow = "build/handoff/rqd_decider/rqd_decider_slow.lib", fast = "build/handoff/rqd_decider/rqd_decider_fast.lib", typical = "build/handoff/rqd_decider/rqd_decider_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each released through a two-stage synchroniser in each domain"
