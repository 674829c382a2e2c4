# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Placed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_placed.png)

**Status: not signed off.** Every level is placed on its designed floorplan with the real clock. Clock trees, routing, GDS and the full sign-off run are still to come, so most targets below have no measured figure yet.

## Targets and measured results

Figures are from the placed databases with ideal clocks and placement parasitics, and every path through an SRAM rests on its typical-only Liberty view (derated 10%), so all timing figures are estimates.

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +1.7 ps (placed) | -29.2 ps (placed) | -3.4 ps (placed) | 002, 007, 012 |
| hold at SS and FF, 8 ps uncertainty | +1.2 ps FF (placed, ideal clock) | +12.7 ps FF (placed, ideal clock) | +0.3 ps FF (placed, ideal clock) | 002, 007, 012 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets 485 ps | partition budgets 485 ps | in the SDC; early sign-off passes | early runs |
| utilisation 54% lanes, 60% decider (final) | 50.9% placed | 59.2% placed | 31.2% outside partitions | 002, 007, 012 |
| tap spread 20 ps, core skew 100 ps, insertion 595 ps | not built | not built | not built | |
| hold buffers under 10% of cell area | not measured | not measured | not measured | |
| idle power at most 15% of full load | not measured | | | |
| SLVT at most 28% of cells | 1.6% | 11.6% | 18.5% | 002, 007, 012 |
| static IR drop 3% per rail (1% partition, 2% top) | not measured | not measured | not measured | |
| one decision and one lane message per cycle | 1.0 messages per cycle | 1.0 actions per cycle | | testbench `test=workload` |
| message to action at most 15 edges | | | 14 edges | testbench `test=wake` |
| flat timing across levels with extracted parasitics | not run | | | |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,652 | 35,895 | 001, 007, 012 |

The cell counts are well above the plan at every level. `CANDIDATES`, which sets the decider's size, therefore takes its lowest accepted value, 2. The top's own logic exceeds the size allowed by the locked ceiling, and that miss is listed in `signoff/pending`.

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
