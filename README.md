# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`, 245.16 um square.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

## Release 1.0

Release 1.0 is commit e56b94a, the commit of the release run (run 031): one `make signoff` from a clean checkout, with `build/` empty.

**The design is not signed off.** In that run `rqd_lane` and `rqd_decider` give SIGNOFF PASS, and `rqd_top` gives SIGNOFF FAIL on one item: sign-off's routing check finds three Rect Only markers on M7 at the `clk` pin, where the clock trunk's 160 nm wire meets a 32 nm pin. Every other item of the top passes (27 passed), setup and hold among them. Flat timing across the levels, one of the project's own checks, fails on hold at FF (below). The release carries these misses.

Since the release (runs 032 to 035, runs/033-partition-views-and-flat-hold.rst): the `clk` pin is as wide as the trunk's wire, and sign-off's routing check then finds nothing at the top (runs 033 and 034). A second `make signoff` from a clean checkout (run 034, commit 7d7b661) gave SIGNOFF PASS at both partitions and SIGNOFF FAIL at the top only on the stale routing row in `signoff/pending`, and flat timing failed again (setup -0.2 ps at SS, hold -8.0 ps at FF). The cause of the flat misses is in the partitions' timing views, which `write_timing_model` wrote with each output's wire counted twice and with one arc near the late arrival, so that the top's sign-off read a lane's outputs 10 to 20 ps later than they are. The views are now written with output pins at 0 fF, clock-to-output tables measured early (fast view) and late (slow and typical views), and the clock pin's transition; the electrical ECO closes the last hold on the extracted top with a margin. On those views the top built again in the working tree (run 035, commit 35cb6be's scripts, the partitions of the release) gives SIGNOFF PASS (30 passed; setup +12.7 ps at SS, hold +3.8 ps at FF) and flat timing passes (setup +2.5 ps, hold +1.2 ps). No `make signoff` from a clean checkout has run on those commits yet, so the design stays not signed off until one does.

The release contains the RTL (frozen at d096b64), the testbench and reference model, the constraints of both modes, the flow scripts of every level (synthesis, scan, floorplan, power grid, placement, H-tree and clock tree, routing, ECO), the sign-off configurations and the project's own checks. `make signoff` rebuilds every database, and `make handoff` and `make budgets` write the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode, budgets, the top's clock arrivals and tap report), listed in the integration notes (Sensa-RQD integration notes, Hand-off views).

## Targets and measured results

Figures from release run 031 (sign-off reports and the flow's final reports) unless a row names another run. Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates.

| target (specification) | lane | decider | top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 26 passed | SIGNOFF FAIL, 27 passed, routing failed (3 Rect Only markers at the `clk` pin) |
| setup at SS, 5% OCV, 30 ps uncertainty | +19.4 ps | +27.6 ps | +6.7 ps |
| hold at FF, 8 ps uncertainty (func and shift) | +1.2 ps | +8.7 ps | +3.9 ps |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, passed by sign-off |
| utilisation 54% lanes, 60% decider (to the whole percent) | 53.71% | 60.02% | |
| die area goal (um2) | 10,178 (at most 10,200) | 5,055 (5,090) | 60,103 (60,500) |
| tap spread 20 ps | | | 4.4 ps SS, 2.6 TT, 2.3 FF (estimate) |
| core skew 100 ps, all levels | 18.5 ps inside the lane | 8.6 ps inside the decider | 71.0 ps across levels at SS, 70.4 TT, 73.6 FF (estimate) |
| insertion delay 595 ps | 191.6 ps mean from the lane's pin (SS) | 182.7 ps (SS) | 533.7 ps latest register at SS (estimate) |
| hold buffers under 10% of cell area | 0.84% | 1.30% | 1.31% |
| idle power at most 15% of the workload's | | | 2.71% of the whole block's standard-cell power (estimate) |
| SLVT at most 28% of cells | 3.14% | 10.57% | 12.90% |
| static IR drop, 1% in a partition, 2% in the top, 3% summed | VDD 0.36%, VSS 0.37% | VDD 0.09%, VSS 0.11% | VDD 1.10%, VSS 0.32%; with a lane 1.46% and 0.70% |
| DRC and LVS | pass | pass | pass |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle (testbench `test=workload`) |
| message to action at most 15 edges | | | 14 edges (testbench `test=wake`) |
| flat timing across levels with extracted parasitics | | | **fails**: hold -13.9 ps at FF in func and shift (153 endpoints, lane outputs into the arbiter's write-gated words); setup +6.7 ps at SS; 51,838 endpoints, every net annotated |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,916 |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2 (specification, Cell counts).

The project's own checks in the release run: the four-state reset simulation passes on the RTL and on the synthesised netlists of all three levels, the scan shift simulation passes on the final netlists of all three levels, and the figure scripts (utilisation, hold buffers, SLVT, idle power, tap report, clock across levels) pass; each fails on its planted fault. **Flat timing across the levels fails** on hold at FF, by 13.9 ps, where the top's sign-off on the lane's timing model reads +3.9 ps on the same paths; the cause is not yet found. The Murphi models of the lane pass (`make model`, outside CI).

## Known gaps

* The top fails sign-off's routing check in the release run: three Rect Only markers on M7 at the `clk` pin. The wider pin removed them (runs 033 and 034), and the row is out of `signoff/pending`.
* Eight mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
* Icarus rejects some of the RTL's packed-array selects, so the four-state reset check runs the RTL as a word-level Yosys netlist, which treats every `if` as a multiplexer (see Checks beside the sign-off).
* The flow's own SDC has the func mode's minimum input delay of 30 ps, which hid a shift-mode hold miss in the lane (run 101). The partitions' back end repairs hold once more after global route with a minimum of 0.
* The tree builder does not balance a gated branch against the registers beside it, so delay buffers balance the top's trees after it. They balance at SS, and some skew returns at FF.
* Flat timing fails in the release run (hold -13.9 ps at FF) and in run 034 (setup -0.2 ps at SS, hold -8.0 ps at FF), on the lanes' outputs into the arbiter, while the top's sign-off read +3.9 and +1.1 ps there through views that counted a lane's output wire twice and gave one late arc. The views are mended since commit 8eef386; the flat session itself keeps only the top's piece of a net that crosses a partition's edge, which reads those outputs a little early (checks, Flat timing across levels).
* The static drop figures hold every M9 strap at the supply; the drop from the chip's bumps to M9 is not included (integration notes, Power).
* The electrical ECO's wider trunk spacing (160 nm for trunk nets routed beside kept ones) was exercised once, in run 035 (10 trunk nets), whose database passed sign-off's routing check; no clean `make signoff` has run it yet.
* The lock comparison has nothing to compare in a clone that stands alone; `signoff lock` in the working repository passes.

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
