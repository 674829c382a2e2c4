# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

**Status: not signed off.** Both partitions pass sign-off: `rqd_lane` (run 104) and `rqd_decider` (run 019) give SIGNOFF PASS on their routed databases. The top was taken through its clock tree, routing and a scripted ECO again in run 021, with balanced clock trees, a grid whose via stacks keep to the kit's width rules and the partitions' supply pins given in pieces for the drop analysis. Its sign-off run passes static drop (0.41%), clocks, DRC and LVS, and fails setup (-85.0 ps at SS) and hold (-23.8 ps at FF) after the ECO's re-route, four slew pins, and the comparison of the partitions' hand-off LEFs with the layout. Every miss is listed in `signoff/pending`. `make signoff` does not yet complete from a clean checkout (run 022).

RTL freeze: the RTL is frozen at commit d096b64. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates. The partitions' figures come from their sign-off runs and the flow's final reports; the top's from run 021 (its ECO's final database), except where run 020 is named.

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +7.1 ps | +36.0 ps | -85.0 ps after the ECO, 87 endpoints (listed); -6.9 ps before it; +19.1 ps in run 020 | 104, 019, 021 |
| hold at FF, 8 ps uncertainty | +4.8 ps (shift), +6.0 ps (func) | +8.3 ps | -23.8 ps, 352 endpoints (listed); flat across levels -5.2 ps in run 020 (listed) | 104, 019, 021 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, checked by sign-off | 020 |
| utilisation 54% lanes, 60% decider | 51.83% | 59.58% | | 104, 019 |
| tap spread 20 ps | | | 21.5 ps SS (listed), 14.5 TT, 10.4 FF | 021 |
| core skew 100 ps, all levels | 42.4 ps inside the lane (SRAM pins included) | 10.6 ps inside the decider | 86.4 ps among the top's registers; 92.6 ps across levels at SS, 91.3 TT, 91.1 FF (estimate) | 104, 019, 021 |
| insertion delay 595 ps | 190.5 ps mean from the lane's pin (SS) | 185.4 ps mean from its pin (SS) | 526.4 ps latest register at SS (estimate) | 104, 019, 021 |
| hold buffers under 10% of cell area | 0.77% | 1.36% | 9.48% | 104, 019, 021 |
| idle power at most 15% of the workload's | | | 2.84% of the whole chip's standard-cell power (estimate, not run on run 021) | 020 |
| SLVT at most 28% of cells | 4.57% | 9.02% | 10.49% | 104, 019, 021 |
| static IR drop, 1% in a partition and 2% in the top | passes sign-off | passes sign-off | 0.41% VDD, 0.36% VSS with the partitions' supply pins in pieces (5.08% in run 020) | 104, 019, 021 |
| DRC and LVS | pass sign-off | pass sign-off | both pass sign-off (DRC in the 136 windows checked); 0 router violations | 104, 019, 021 |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle | testbench `test=workload` |
| message to action at most 15 edges | | | 14 edges | testbench `test=wake` |
| flat timing across levels with extracted parasitics | | | setup +7.1 ps at SS, hold -5.2 ps at FF on 52 lane-to-arbiter paths (listed); not run on run 021 | 020 |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,921 | 001, 019, 020 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2. The specification's Cell counts section gives the reasons.

The project's own checks: the four-state reset simulation passes on the RTL and on the synthesised netlists of all three levels, and the scan shift simulation passes on the final netlists of all three levels. Both fail on their planted faults. The Murphi models of the lane pass (`make model`, outside CI). The figure scripts (utilisation, hold buffers, SLVT, idle power, clock across levels) and flat timing each fail on a spoilt input (Checks beside the sign-off gives what each ran on).

## Known gaps

* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Checks beside the sign-off).
* The flow's own SDC has the func mode's minimum input delay of 30 ps, which hid a shift-mode hold miss in the lane (run 101). The partitions' back end repairs hold once more after global route with a minimum of 0.
* The tree builder does not balance a gated branch against the registers beside it, so delay buffers balance the top's trees after it (run 021). They balance at SS. A chain of small buffers shrinks more at FF than a long branch, so skew returns at FF, where the write gates' words missed hold by 23.8 ps on scan paths after the ECO. Delay ahead of the partitions' taps comes off the write gates' gating check, because the arbiter's enables come from the lanes.
* `make signoff` from a clean checkout stops in the lane's global route, where OpenROAD crashes (signal 11 in pin access) after the stock repair, twice in a row (run 022). The clean build also differs from runs 104 and 019 from placement on, because the flow SDC's false path from `scan_en` came after those partitions were placed. A repair order that avoids the crash was tried and is not adopted, since it means rebuilding and signing off both partitions again.
* The top's ECO routes the signal nets again, and its repair works on placement estimates for the nets it changes. In run 021 this left setup at -85.0 ps on one lane-to-arbiter path whose re-routed net grew, and a second ECO round stalled in the incremental global route. Setup, hold, four slew pins and the tap spread (21.5 ps at SS) are open.
* The partitions' supply pins are given in pieces in the top's final database so that the drop analysis loads them as the rows do (Specification, Power). The sign-off's macro check reports that as a difference from the hand-off LEFs, which keep whole straps because the grid is built on them. * Flat timing across levels (hold -5.2 ps at FF in run 020) and idle power were not run on run 021's database.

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
