# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

**Status: not signed off on the final outlines.** The outlines were cut to the planned utilisation (lane 87.264 x 116.64 um, decider 47.52 x 106.38 um, top 245.16 um square; specification, Floorplan). Both partitions give SIGNOFF PASS on them (`rqd_lane` run 106, `rqd_decider` run 027). The top has not yet been built through on its new outline: the first tries showed that the flow's I/O placer had moved every top pin away from the floorplan's pin map in every earlier top run (runs 024 to 026 included), since ORFS drops `FOOTPRINT_TCL` in its placement stage and the pins were only PLACED. With the pins fixed, the feed registers followed their pins along the west edge and setup missed by 44.7 ps after the tree; they are now held in the centre column during global placement, and the top's placement with that hook ended with setup +0.05 ps against its 20 ps placement margin; the clock tree, routing and sign-off have not been run on it. The last top that signed off (run 026, on the earlier 251.91 um outline and that earlier pin placement) therefore no longer stands for this design. One `make signoff` from a clean checkout is the next step.

RTL freeze: the RTL is frozen at commit d096b64. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates. The partitions' figures come from their sign-off runs and the flow's final reports on the final outlines (runs 106 and 027). The top's figures are from run 026, on the earlier outline and pin placement, and are kept only for reference.

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +19.4 ps | +27.6 ps | +16.6 ps (run 026) | 106, 027, 026 |
| hold at FF, 8 ps uncertainty | +1.2 ps (func and shift) | +8.7 ps | +6.3 ps (func), +9.7 ps (shift); flat across levels +3.9 ps (run 026) | 106, 027, 026 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, checked by sign-off | 106, 027, 026 |
| utilisation 54% lanes, 60% decider (to the whole percent) | 53.71% | 60.02% | | 106, 027 |
| tap spread 20 ps | | | 17.8 ps SS, 13.3 TT, 10.8 FF (estimate); 34.6 ps at SS in run 024, whose electrical ECO routed the whole trunk again | 026 |
| core skew 100 ps, all levels | 39.1 ps inside the lane (SRAM pins included) | 8.6 ps inside the decider | 85.5 ps across levels at SS, 68.8 TT, 61.6 FF (estimate) | 105, 023, 026 |
| insertion delay 595 ps | 191.6 ps mean from the lane's pin (SS) | 182.7 ps mean from its pin (SS) | 543.0 ps latest register at SS (estimate) | 105, 023, 026 |
| hold buffers under 10% of cell area | 0.84% | 1.30% | 3.10% | 106, 027, 026 |
| idle power at most 15% of the workload's | | | 2.88% of the whole chip's standard-cell power (estimate) | 025 |
| SLVT at most 28% of cells | 3.14% | 10.57% | 12.14% | 106, 027, 026 |
| static IR drop, 1% in a partition and 2% in the top | passes sign-off | passes sign-off | passes sign-off, with the partitions' supply pins in pieces in their hand-off LEFs | 106, 027, 026 |
| DRC and LVS | pass sign-off | pass sign-off | DRC, LVS and the routing check passed sign-off in run 026 after a routing ECO on listed nets, since taken out of the flow | 106, 027, 026 |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle | testbench `test=workload` |
| message to action at most 15 edges | | | 14 edges | testbench `test=wake` |
| flat timing across levels with extracted parasitics | | | setup +11.8 ps at SS, hold +3.9 ps at FF in func and shift, 51,797 endpoints, every net annotated | 026 |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,916 | 105, 023, 025 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2. The specification's Cell counts section gives the reasons.

The project's own checks: the four-state reset simulation passes on the RTL and on the synthesised netlists of all three levels, and the scan shift simulation passes on the final netlists of all three levels. Both fail on their planted faults. The Murphi models of the lane pass (`make model`, outside CI). The figure scripts (utilisation, hold buffers, SLVT, idle power, clock across levels) and flat timing each fail on a spoilt input (Checks beside the sign-off gives what each ran on).

## Known gaps

* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Checks beside the sign-off).
* The flow's own SDC has the func mode's minimum input delay of 30 ps, which hid a shift-mode hold miss in the lane (run 101). The partitions' back end repairs hold once more after global route with a minimum of 0.
* The tree builder does not balance a gated branch against the registers beside it, so delay buffers balance the top's trees after it (run 021). They balance at SS. A chain of small buffers shrinks more at FF than a long branch, so skew returns at FF; the scan chains now keep each clock group together (run 024), which left two word-to-word shift paths at group boundaries for the ECO to repair. Delay ahead of the partitions' taps comes off the write gates' gating check, because the arbiter's enables come from the lanes.
* The top has not been built on its 245.16 um outline. Two tries stopped in placement: a fence around the feed registers failed the detailed placer's region check (DPL-0033), and the first version of the hook that holds them in place used a placement status that odb does not know. The feed registers' new placement, the trunk's wider spacing and the tap estimate on the trunk's own wire have not yet been through a routed top.
* The trunk's spacing markers came from the router reading a kept trunk wire at the layer's width (32 nm) in place of the rule's 160 nm, so a net routed again in an ECO round could come 32 nm from a kept one. The rule's spacing is now five times the minimum, which covers that error; it was tested by repeating run 025's electrical round on copies of its database, not in a full build.
* The partitions' taps are estimated with the trunk's own wire (M6 and M7 at the rule's width) in place of the 0.86 factor of run 021; on run 025's tree that read 313 ps against 320 ps extracted.
* The lane keeps +1.2 ps of hold at FF alone (run 106). Flat timing read hold inside a block 4 to 6 ps worse than alone on other designs, so flat timing may miss once the top is rebuilt.
* The decider (run 027) was built before the partitions' slew repair aimed 20% under the limit; a clean build gives it that margin too.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur (Debian package `rumur`).

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on every level, takes `rqd_lane` through global placement from a clean build, runs `signoff run --early` on every level, and holds the placed lane and its flow settings to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | model-checks the lane's message rules and pipeline (outside CI) |
| `make lane-place`, `make decider-place`, `make top-place` | synthesis, floorplan and placement of a level under `build/` |
| `make lane-backend`, `make decider-backend` | a partition's clock tree, routing, GDS and final reports |
| `make top-backend TOP_VIEWS=build/handoff` | the top's H-tree and clock tree, routing, GDS, its timing ECO and its electrical ECO |
| `make top-eco-nets ECO_NETS='...'` | routes the named nets of the routed top again with every other trunk net held, with the final report, GDS and corner reports after it (outside the flow) |
| `make handoff`, `make budgets` | every level's hand-off views and the partitions' port budgets |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |
| `make flat-timing`, `make figures LEVEL=...`, `make figures-power`, `make figures-clock`, `make top-tap-report` | flat timing and the figures that sign-off does not measure |
| `make signoff` | every level from a clean build to GDS, the sign-off command at every level, then the project's own checks (hours, outside CI) |

`build/` is a working folder and is not committed.
