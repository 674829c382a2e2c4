# The decider's modes, port budgets and macros, for the released decider and for its ECO

[[mode]]
name = "func"
sdc = ["constraints/rqd_decider.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqd_decider.sdc"]

# partition port budgets: half the cycle on each side of the boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.030, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis"

# only for the testbench, which runs the decider where it stands in the top
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
