# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

**Status: every level gives SIGNOFF PASS.** `rqd_lane` (run 105), `rqd_decider` (run 023) and `rqd_top` (run 024) pass every check of the installed `signoff` command on their final databases, with the figures recorded in `runs/signoff.csv`; the partitions were rebuilt from a clean build and the top on their hand-off views. Two of the project's own figures miss and are listed in `signoff/pending`: the partition tap spread (34.6 ps at SS against 20) and the core skew across levels (101.2 ps at SS against 100), both since the last ECO round re-routed the clock trunk. Flat timing across both levels passes (setup +4.0 ps at SS, hold +3.9 ps at FF). `make signoff` was run in steps for run 024, not as one command (Known gaps).

RTL freeze: the RTL is frozen at commit d096b64. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates. The partitions' figures come from their sign-off runs and the flow's final reports; the top's from run 024 (its final database after both ECO rounds).

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +11.8 ps | +26.9 ps | +2.8 ps (+19.2 ps before the electrical ECO) | 105, 023, 024 |
| hold at FF, 8 ps uncertainty | +3.9 ps (func and shift) | +8.5 ps | +6.0 ps (func), +9.7 ps (shift); flat across levels +3.9 ps | 105, 023, 024 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, checked by sign-off | 105, 023, 024 |
| utilisation 54% lanes, 60% decider | 51.91% | 59.50% | | 105, 023 |
| tap spread 20 ps | | | 34.6 ps SS, 24.2 TT (listed), 19.5 FF (estimate); 16.2 / 11.3 / 8.4 before the electrical ECO re-routed the trunk | 024 |
| core skew 100 ps, all levels | 41.3 ps inside the lane (SRAM pins included) | 8.4 ps inside the decider | 101.2 ps across levels at SS (listed), 68.8 TT, 61.7 FF (estimate); 85.6 ps at SS before the electrical ECO | 105, 023, 024 |
| insertion delay 595 ps | 189.6 ps mean from the lane's pin (SS) | 183.9 ps mean from its pin (SS) | 558.9 ps latest register at SS (estimate) | 105, 023, 024 |
| hold buffers under 10% of cell area | 0.81% | 1.29% | 3.10% | 105, 023, 024 |
| idle power at most 15% of the workload's | | | 2.88% of the whole chip's standard-cell power (estimate) | 024 |
| SLVT at most 28% of cells | 3.59% | 8.85% | 12.14% | 105, 023, 024 |
| static IR drop, 1% in a partition and 2% in the top | passes sign-off | passes sign-off | passes sign-off, with the partitions' supply pins in pieces in their hand-off LEFs | 105, 023, 024 |
| DRC and LVS | pass sign-off | pass sign-off | both pass sign-off; static drop 0.41%; 0 router violations | 105, 023, 024 |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle | testbench `test=workload` |
| message to action at most 15 edges | | | 14 edges | testbench `test=wake` |
| flat timing across levels with extracted parasitics | | | setup +4.0 ps at SS, hold +3.9 ps at FF in func and shift, 51,797 endpoints, every net annotated | 024 |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,916 | 105, 023, 024 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2. The specification's Cell counts section gives the reasons.

The project's own checks: the four-state reset simulation passes on the RTL and on the synthesised netlists of all three levels, and the scan shift simulation passes on the final netlists of all three levels. Both fail on their planted faults. The Murphi models of the lane pass (`make model`, outside CI). The figure scripts (utilisation, hold buffers, SLVT, idle power, clock across levels) and flat timing each fail on a spoilt input (Checks beside the sign-off gives what each ran on).

## Known gaps

* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Checks beside the sign-off).
* The flow's own SDC has the func mode's minimum input delay of 30 ps, which hid a shift-mode hold miss in the lane (run 101). The partitions' back end repairs hold once more after global route with a minimum of 0.
* The tree builder does not balance a gated branch against the registers beside it, so delay buffers balance the top's trees after it (run 021). They balance at SS. A chain of small buffers shrinks more at FF than a long branch, so skew returns at FF; the scan chains now keep each clock group together (run 024), which left two word-to-word shift paths at group boundaries for the ECO to repair. Delay ahead of the partitions' taps comes off the write gates' gating check, because the arbiter's enables come from the lanes.
* The clock tree aligns the partitions' taps on a placement estimate scaled by a factor measured in run 021 (0.86). In run 024 it over-corrected: once routed, the partitions' registers came 27 ps after the top's, and the ECO delayed the top's taps to close the gap.
* The top's timing ECO routes every signal net again on its guides. Routing only the changed nets stopped on pins without an access point (DRT-1231) and then left shorts that the router could not clear (run 024). The electrical ECO that follows routes the trunk's nets again under their own rule, since the router held the kept trunk wires to the default spacing; that moved `u_lane3`'s tap 20 to 30 ps later, so the tap spread (34.6 ps at SS) and the core skew across levels (101.2 ps at SS) now miss, and setup fell from +19.2 to +2.8 ps.
* `make signoff` was run in steps in run 024 (the partitions' builds as `make signoff` makes them, then the top's stages one by one, the electrical ECO before its make target existed), not as the one command from a clean checkout; its last uninterrupted run from a clean checkout is run 022, which stopped in the lane's route before the repair order changed.
* The lane's own hold slack at FF is +3.9 ps, and flat timing across both levels reads +3.9 ps too; the lane keeps no margin for a flat analysis that reads worse than the block alone.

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
| `make top-backend TOP_VIEWS=build/handoff` | the top's H-tree and clock tree, routing, GDS, its timing ECO and its electrical ECO |
| `make handoff`, `make budgets` | every level's hand-off views and the partitions' port budgets |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |
| `make flat-timing`, `make figures LEVEL=...`, `make figures-power`, `make figures-clock`, `make top-tap-report` | flat timing and the figures that sign-off does not measure |
| `make signoff` | every level from a clean build to GDS, the sign-off command at every level, then the project's own checks (hours, outside CI) |

`build/` is a working folder and is not committed.
