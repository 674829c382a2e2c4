# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`, 245.16 um square.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

## Sign-off

**The design is signed off at commit ca2751f.** Run 036 (runs/036-make-signoff-closure.rst) ran `make signoff` as one command from a clean checkout of that commit, with `build/` empty, in 4 h 31 min, and every level gave SIGNOFF PASS with `--record`:

    SIGNOFF PASS rqd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_decider: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project check passed in the same run: the four-state reset simulation (RTL and the synthesised netlists of all three levels), the scan shift simulation through every chain of the final netlists of all three levels, flat timing across the levels, and the figure scripts (utilisation, hold buffers, SLVT, idle power, tap report, clock across levels); each fails on its planted fault. The lock check has nothing to compare in a clone that stands alone; `signoff lock` in the working repository at that commit passes. `signoff/pending` is empty.

Release 1.0 (commit e56b94a, run 031) was not signed off: its top failed sign-off's routing check on three Rect Only markers at the `clk` pin, and flat timing failed hold at FF by 13.9 ps. Runs 032 to 035 (runs/033-partition-views-and-flat-hold.rst) found both causes: the pin is now as wide as the trunk's wire, and the partitions' timing views, which counted each output's wire twice and gave one late clock-to-output arc, are written with output pins at 0 fF, measured clock-to-output tables and the clock pin's transition.

The repository contains the RTL (frozen at d096b64), the testbench and reference model, the constraints of both modes, the flow scripts of every level (synthesis, scan, floorplan, power grid, placement, H-tree and clock tree, routing, ECO), the sign-off configurations and the project's own checks. `make signoff` rebuilds every database, and `make handoff` and `make budgets` write the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode, budgets, the top's clock arrivals and tap report), listed in the integration notes (Sensa-RQD integration notes, Hand-off views).

## Targets and measured results

Every figure comes from run 036 (commit ca2751f): sign-off's reports, the flow's final reports and the project's checks of that run. Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates.

| target (specification) | lane | decider | top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 26 passed | SIGNOFF PASS, 28 passed |
| setup at SS, 5% OCV, 30 ps uncertainty | +19.4 ps | +27.6 ps | +12.7 ps |
| hold at FF, 8 ps uncertainty (func and shift) | +1.2 ps | +8.7 ps | +3.8 ps |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, passed by sign-off |
| utilisation 54% lanes, 60% decider (to the whole percent) | 53.71% | 60.02% | |
| die area goal (um2) | 10,178 (at most 10,200) | 5,055 (5,090) | 60,103 (60,500) |
| tap spread 20 ps | | | 14.2 ps SS, 10.7 TT, 9.2 FF (estimate) |
| core skew 100 ps, all levels | 18.5 ps inside the lane | 8.6 ps inside the decider | 77.5 ps across levels at SS, 51.3 TT, 53.1 FF (estimate) |
| insertion delay 595 ps | 191.6 ps mean from the lane's pin (SS) | 182.7 ps (SS) | 561.5 ps latest register at SS (estimate) |
| hold buffers under 10% of cell area | 0.84% | 1.30% | 1.68% |
| idle power at most 15% of the workload's | | | 2.69% of the whole block's standard-cell power (estimate) |
| SLVT at most 28% of cells | 3.14% | 10.57% | 13.42% |
| static IR drop, 1% in a partition, 2% in the top, 3% summed | VDD 0.36%, VSS 0.37% | VDD 0.09%, VSS 0.11% | VDD 0.99%, VSS 0.33%; with a lane 1.35% and 0.70% |
| DRC and LVS | pass | pass | pass |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle (testbench `test=workload`) |
| message to action at most 15 edges | | | 14 edges (testbench `test=wake`) |
| flat timing across levels with extracted parasitics | | | passes: setup +2.5 ps at SS, hold +1.2 ps at FF, func and shift; 51,829 endpoints, every net annotated |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,916 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2 (specification, Cell counts).

The Murphi models of the lane pass (`make model`, outside CI).

## Known gaps

* Flat timing passes with thin margins in run 036: setup +2.5 ps at SS and hold +1.2 ps at FF. The worst flat hold is the lane's own path (+1.2 ps at FF alone), so the lane keeps no hold margin for flat analysis beyond it.
* The flat session keeps only the top's piece of a net that crosses a partition's edge, which reads those outputs a little early (checks, Flat timing across levels).
* The partitions' timing views measure the clock-to-output arcs (early in the fast view, late in the slow and typical views); the inputs' setup and hold arcs are the model's own and are not measured. The fast view reads setup with early arcs and the slow view hold with late ones; flat timing is the check for both.
* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Checks beside the sign-off).
* The flow's own SDC has the func mode's minimum input delay of 30 ps, which hid a shift-mode hold miss in the lane (run 101). The partitions' back end repairs hold once more after global route with a minimum of 0.
* The tree builder does not balance a gated branch against the registers beside it, so delay buffers balance the top's trees after it. They balance at SS, and some skew returns at FF.
* The static drop figures hold every M9 strap at the supply; the drop from the chip's bumps to M9 is not included (integration notes, Power).
* The lock comparison has nothing to compare in a clone that stands alone; `signoff lock` in the working repository passes.
* The kit has no antenna rules, so sign-off's antenna check does not apply at any level.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur (Debian package `rumur`).

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on every level, takes `rqd_lane` through global placement from a clean build, runs `signoff run --early` on every level, and holds the placed lane and its flow settings to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make signoff` | every level from a clean build to GDS, its hand-off views, the sign-off command at every level, then the project's own checks (hours, outside CI) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | model-checks the lane's message rules and pipeline (outside CI) |
| `make lane-place`, `make decider-place`, `make top-place` | synthesis, floorplan and placement of a level under `build/` |
| `make lane-backend`, `make decider-backend` | a partition's clock tree, routing, GDS and final reports |
| `make top-backend TOP_VIEWS=build/handoff` | the top's H-tree and clock tree, routing, GDS, its timing ECO and its electrical ECO |
| `make handoff`, `make budgets` | every level's hand-off views and the partitions' port budgets (Sensa-RQD integration notes, Hand-off views) |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |
| `make flat-timing`, `make figures LEVEL=...`, `make figures-power`, `make figures-clock`, `make top-tap-report` | flat timing and the figures that sign-off does not measure |
| `make top-eco-nets ECO_NETS='...'` | routes the named nets of the routed top again with every other trunk net held (outside the flow) |

`build/` is a working folder and is not committed.
