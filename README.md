# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

**Status: not signed off.** Both partitions pass sign-off: `rqd_lane` (run 104) and `rqd_decider` (run 019) give SIGNOFF PASS on their routed databases. The top is placed, clocked, routed and repaired by a scripted ECO on its routed database (run 020), and its sign-off run gives SIGNOFF OPEN: 25 checks pass, and static drop, DRC, one port register's clock skew and slew after the ECO are open. Every miss is listed in `signoff/pending`.

RTL freeze: the RTL is frozen at commit d096b64. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates. The partitions' figures come from their sign-off runs and the flow's final reports; the top's from run 020.

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +7.1 ps | +36.0 ps | +19.1 ps after the ECO (+7.1 ps flat across levels); sign-off slack passes | 104, 019, 020 |
| hold at FF, 8 ps uncertainty | +4.8 ps (shift), +6.0 ps (func) | +8.3 ps | +7.3 ps (func), +8.4 ps (shift); flat across levels -5.2 ps (listed) | 104, 019, 020 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, checked by sign-off | 020 |
| utilisation 54% lanes, 60% decider | 51.83% | 59.58% | | 104, 019 |
| tap spread 20 ps | | | 12.7 ps SS, 8.4 TT, 5.8 FF | 020 |
| core skew 100 ps, all levels | 42.4 ps inside the lane (SRAM pins included) | 10.6 ps inside the decider | 108.8 ps among the top's registers; 135.0 ps across levels at SS (estimate, listed) | 104, 019, 020 |
| insertion delay 595 ps | 190.5 ps mean from the lane's pin (SS) | 185.4 ps mean from its pin (SS) | 536.3 ps latest register at SS (estimate) | 104, 019, 020 |
| hold buffers under 10% of cell area | 0.77% | 1.36% | 9.58% | 104, 019, 020 |
| idle power at most 15% of the workload's | | | 2.84% of the whole chip's standard-cell power (estimate) | 020 |
| SLVT at most 28% of cells | 4.57% | 9.02% | 10.13% | 104, 019, 020 |
| static IR drop, 1% in a partition and 2% in the top | passes sign-off | passes sign-off | 5.08% (listed) | 104, 019, 020 |
| DRC and LVS | pass sign-off | pass sign-off | LVS passes; DRC fails on M6 width and V7 enclosure at the grid's via stacks (listed); 0 router violations | 104, 019, 020 |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle | testbench `test=workload` |
| message to action at most 15 edges | | | 14 edges | testbench `test=wake` |
| flat timing across levels with extracted parasitics | | | setup +7.1 ps at SS, hold -5.2 ps at FF on 52 lane-to-arbiter paths (listed) | 020 |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,921 | 001, 019, 020 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2. The specification's Cell counts section gives the reasons.

The project's own checks: the four-state reset simulation passes on the RTL and on the synthesised netlists of all three levels, and the scan shift simulation passes on the final netlists of all three levels. Both fail on their planted faults. The Murphi models of the lane pass (`make model`, outside CI). The figure scripts (utilisation, hold buffers, SLVT, idle power, clock across levels) and flat timing each fail on a spoilt input (Checks beside the sign-off gives what each ran on).

## Known gaps

* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Checks beside the sign-off).
* The flow's own SDC has the func mode's minimum input delay of 30 ps, which hid a shift-mode hold miss in the lane (run 101). The partitions' back end repairs hold once more after global route with a minimum of 0.
* The tree builder does not balance a gated branch against the registers beside it, so the top's three trees are padded apart after the tree by script (run 020); the write-gated words spread more widely than the other registers.
* `make signoff` has not yet been run from a clean checkout in one piece; its stages were run one by one in the runs recorded here.
* The top's static drop (5.08% against 2%), its DRC markers, 42 slew misses left by its timing ECO, one port register's clock skew and the core skew across levels are open; `signoff/pending` gives each figure and cause. The drop and the DRC markers both come from the top's grid: the M5-to-M8 via stacks over the partitions are too few for their current, and their 1.6 um pads on M6 and M7 break M6's width rule. Both need a new grid and a rerun of the top, as does a clock trunk rule of other than double width on M6.
* Flat timing across levels finds hold 5.2 ps short at FF where the lanes' update registers feed the top's write-gated arbiter words, which the top's sign-off on the lanes' Liberty models does not see.
## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rqd_pkg.sv` holds the shared field positions |
| `macros/` | simulation model of the SRAM macro `fakeregfile_128x64`, with the ports of its LEF |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | one SDC per level, with the mode selected by `SIGNOFF_MODE` (`func` or `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks for each level, CI and check scripts |
| `checks/` | the project's own reset and scan simulations, flat timing and figure scripts |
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
| `make lane-backend`, `make decider-backend` | a partition's clock tree, routing, GDS and final reports |
| `make top-backend TOP_VIEWS=build/handoff` | the top's H-tree and clock tree, routing, GDS and its timing ECO |
| `make handoff`, `make budgets` | every level's hand-off views and the partitions' port budgets |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |
| `make flat-timing`, `make figures LEVEL=...`, `make figures-power`, `make figures-clock`, `make top-tap-report` | flat timing and the figures that sign-off does not measure |
| `make signoff` | every level from a clean build to GDS, the sign-off command at every level, then the project's own checks (hours, outside CI) |

`build/` is a working folder and is not committed.
