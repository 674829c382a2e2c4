# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

**Status: every level gives SIGNOFF PASS.** `rqd_lane` (run 105), `rqd_decider` (run 023) and `rqd_top` (run 026) pass every check of the installed `signoff` command on their final databases. The top's last stage is a routing ECO on the nets of two M6 spacing markers that sign-off had found after run 025's electrical round, with the rest of the clock trunk held while the router runs (run 026). Every project figure meets its target: the partition tap spread is 17.8 ps at SS (20), the core skew across levels 85.5 ps (100), and flat timing across both levels passes (setup +11.8 ps at SS, hold +3.9 ps at FF). The figures are in `runs/signoff.csv`. `make signoff` from a clean checkout of commit 7806f1c ran to its end as one command: it rebuilt the partitions (SIGNOFF PASS both) and the top file for file as run 025 (SIGNOFF OPEN on the same two markers); the ECO rounds that end the top's back end since then were run on that same database in run 026.

RTL freeze: the RTL is frozen at commit d096b64. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates. The partitions' figures come from their sign-off runs and the flow's final reports; the top's from run 026 (its final database after every ECO round).

| target (specification) | lane | decider | top | run |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | +11.8 ps | +26.9 ps | +16.6 ps | 105, 023, 026 |
| hold at FF, 8 ps uncertainty | +3.9 ps (func and shift) | +8.5 ps | +6.3 ps (func), +9.7 ps (shift); flat across levels +3.9 ps | 105, 023, 026 |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, checked by sign-off | 105, 023, 026 |
| utilisation 54% lanes, 60% decider | 51.91% | 59.50% | | 105, 023 |
| tap spread 20 ps | | | 17.8 ps SS, 13.3 TT, 10.8 FF (estimate); 34.6 ps at SS in run 024, whose electrical ECO routed the whole trunk again | 026 |
| core skew 100 ps, all levels | 41.3 ps inside the lane (SRAM pins included) | 8.4 ps inside the decider | 85.5 ps across levels at SS, 68.8 TT, 61.6 FF (estimate) | 105, 023, 026 |
| insertion delay 595 ps | 189.6 ps mean from the lane's pin (SS) | 183.9 ps mean from its pin (SS) | 543.0 ps latest register at SS (estimate) | 105, 023, 026 |
| hold buffers under 10% of cell area | 0.81% | 1.29% | 3.10% | 105, 023, 026 |
| idle power at most 15% of the workload's | | | 2.88% of the whole chip's standard-cell power (estimate) | 025 |
| SLVT at most 28% of cells | 3.59% | 8.85% | 12.14% | 105, 023, 026 |
| static IR drop, 1% in a partition and 2% in the top | passes sign-off | passes sign-off | passes sign-off, with the partitions' supply pins in pieces in their hand-off LEFs | 105, 023, 026 |
| DRC and LVS | pass sign-off | pass sign-off | DRC, LVS and the routing check pass sign-off (run 025's two M6 markers mended by the listed routing ECO) | 105, 023, 026 |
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
* The clock tree aligns the partitions' taps on a placement estimate scaled by a factor measured in run 021 (0.86). In runs 024 and 025 it over-corrected: once routed, the partitions' registers came 27 ps after the top's, and the ECO delayed the top's taps to close the gap.
* The top's timing ECO routes every signal net and the trunk's nets again on their guides; routing only the changed nets stopped on pins without an access point (DRT-1231) and then left shorts that the router could not clear (run 024). After the electrical ECO of run 025, sign-off's routing check found two M6 spacing markers between trunk nets that the router's own check did not report, and the router's check over the die does not show them either. The top's back end therefore ends with a routing ECO on nets named from sign-off's routing report (`TOP_ECO_ROUNDS` in `flow/top.mk`), which holds every other trunk net as special wiring while the router runs (run 026). The list fits the databases that this flow makes at its fixed thread counts; on other inputs sign-off's routing check shows what it misses. The router keeps held shapes to less than every rule (a corner-spacing marker against `clk_root` after the first round, mended by the second), and its own check, run in the same session before the hold, left it with stale trunk shapes and ten shorts (run 026), so the ECO runs no check of its own.
* In the electrical ECO, the delay of a stage for evening out the taps is measured as the mean arrival step over the buffers right ahead of the taps; it read 48.0 ps in run 025, where a BUFx2 alone gives about 18 ps, so the measure takes in wire as well. It made no change there, because the taps (15.2 ps apart) could come no closer by whole stages.
* `make signoff` ran to its end as one command from a clean checkout of commit 7806f1c (run 026's record), before the listed routing ECO rounds were added to the top's back end; those rounds were run on the same database by their make target, not inside a second `make signoff`.
* The lane's own hold slack at FF is +3.9 ps, and flat timing across both levels reads +3.9 ps too; the lane keeps no margin for a flat analysis that reads worse than the block alone.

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
| `make top-backend TOP_VIEWS=build/handoff` | the top's H-tree and clock tree, routing, GDS, its timing ECO, its electrical ECO and its listed routing ECO rounds |
| `make top-eco-nets ECO_NETS='...'` | routes the named nets of the routed top again with every other trunk net held, with the final report, GDS and corner reports after it; `make top-eco-rounds` runs the listed rounds |
| `make handoff`, `make budgets` | every level's hand-off views and the partitions' port budgets |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |
| `make flat-timing`, `make figures LEVEL=...`, `make figures-power`, `make figures-clock`, `make top-tap-report` | flat timing and the figures that sign-off does not measure |
| `make signoff` | every level from a clean build to GDS, the sign-off command at every level, then the project's own checks (hours, outside CI) |

`build/` is a working folder and is not committed.
