# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Placed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_placed.png)

**Status: not signed off.** Every level is placed on its designed floorplan with the real clock. The lane has been through its clock tree, routing and GDS and two full sign-off runs. In the second (run 103) every check but one passes, and the verdict is SIGNOFF OPEN with one listed miss: `scan_out[0]` has no port buffer. The decider is routed with setup 33 ps short at SS (run 018). The top has its H-tree and clock tree on the placed partitions' views. No level has passed sign-off.

## Targets and measured results

Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's figures rest on abstracts of the placed partitions, so those timing figures are estimates. "Placed" figures use ideal clocks and placement parasitics.

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +11.9 ps, sign-off slack passes (run 103) | -33.2 ps routed (018) | -0.8 ps placed (017); -80.6 ps after the tree on the earlier netlist (015) | 103, 018, 017, 015 |
| hold at SS and FF, 8 ps uncertainty | +1.3 ps FF in func and shift (103) | +8.9 ps FF routed (018) | +7.1 ps FF after the tree | 103, 018, 015 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC; early sign-off passes | CI |
| utilisation 54% lanes, 60% decider | 52.4% final | 61.5% final | | 101, 018 |
| tap spread 20 ps | | | 3.4 ps SS, 1.9 TT, 1.1 FF | 015 |
| core skew 100 ps | 18.8 ps inside the lane | 11.8 ps inside the decider | 79.6 ps in the top; about 104 ps across levels (estimate) | 101, 018, 015 |
| insertion delay 595 ps | 191.5 ps from the lane's pin (SS) | 149.6 ps from its pin (SS) | top mean 417 ps; lane registers about 460 ps (SS) | 101, 018, 015 |
| hold buffers under 10% of cell area | 0.74% | | | 101 |
| idle power at most 15% of full load | not measured | | | |
| SLVT at most 28% of cells | 4.7% final | 19.5% final | 11.9% placed | 103, 018, 017 |
| static IR drop, 1% in a partition and 2% in the top | 0.35% | not measured | not measured | 101 |
| DRC and LVS | 0 markers beyond a stock block's; LVS passes | 0 router violations | | 103, 018 |
| one decision and one lane message per cycle | 1.0 messages per cycle | 1.0 actions per cycle | | testbench `test=workload` |
| message to action at most 15 edges | | | 14 edges | testbench `test=wake` |
| flat timing across levels with extracted parasitics | not run | | | |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,652 | 25,018 (25,592 placed) | 001, 007, 016, 017 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2. The specification's Cell counts section gives the reasons. The misses are listed in `signoff/pending`.

The figures come from these sources: the lane's RTL as of commit b56a377 (unchanged since), the decider's as of commit 687c38f, and the top's as of commit 76e7ef2 for run 016 and of commit ed5234b for runs 012 to 015, which predate the top's write clock gates. Run 017 places the gated netlist of commit 76e7ef2.

The project's own checks: the four-state reset simulation passes on the RTL and the synthesised netlists, and the scan shift simulation passes on the placed netlists of all three levels. Both fail on their planted faults. The Murphi models of the lane pass (`make model`, outside CI).

## Known gaps

* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Reset and scan simulations).
* The flow's own SDC leaves `scan_en` free, so repair spends effort on scan-enable paths that sign-off times only in shift mode, and its minimum input delay is the func mode's 30 ps, which hid a shift-mode hold miss in the lane (run 101). The lane's back end works round both after global route (run 102).
* The top's H-tree was built before the write clock gates, and the lanes' own trees reach their registers 43 ps after the top's mean arrival (run 015).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rqd_pkg.sv` holds the shared field positions |
| `macros/` | simulation model of the SRAM macro `fakeregfile_128x64`, with the ports of its LEF |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | one SDC per level, with the mode selected by `SIGNOFF_MODE` (`func` or `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks for each level, CI and check scripts |
| `checks/` | the project's own four-state reset simulation and scan shift simulation |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions read by the sign-off tool |
| `doc/` | specification, interface, integration notes, design review, models and checks |
| `runs/` | run records and the table of runs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur (Debian package `rumur`).

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on every level, takes `rqd_lane` through global placement from a clean build, runs `signoff run --early` on every level, and holds the placed lane and its flow settings to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its ten runs |
| `make model` | model-checks the lane's message rules and pipeline (outside CI) |
| `make lane-place`, `make decider-place`, `make top-place` | synthesis, floorplan and placement of a level under `build/` |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |

`build/` is a working folder and is not committed.
