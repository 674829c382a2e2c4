# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`, 245.16 um square.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

## Sign-off

**The design is signed off at commit ca2751f.** Run 036 (runs/036-make-signoff-closure.rst) ran `make signoff` as one command from a clean checkout of that commit, with `build/` empty, in 4 h 31 min, and every level gave SIGNOFF PASS with `--record`:

    SIGNOFF PASS rqd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_decider: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project check passed in the same run: the four-state reset simulation (RTL and the synthesised netlists of all three levels), the scan shift simulation through every chain of the final netlists of all three levels, flat timing across the levels, and the figure scripts (utilisation, hold buffers, SLVT, idle power, tap report, clock across levels); each fails on its planted fault. The lock check has nothing to compare in a clone that stands alone; `signoff lock` in the working repository at that commit passes.

**Release 1.1 is not signed off yet.** It adds three fixes to that design (Sensa-RQD design review, Release 1.1), each as an ECO on the released routed databases, so that the released RTL and flow still rebuild them unchanged:

* The ring's configuration node took table writes while the core was in reset and set their done bit, and those writes never reached the decider. The fix (`eco/ring_write_reset_rtl.patch`) takes a write only while the ring sees the core out of reset. It is one OR2 on the routed top (`flow/rqd_top/eco_ring_write.tcl`).
* `scan_en` is now timed in shift at every level, in the partitions' views and in flat timing. Timed, it missed hold in both partitions (-34.2 ps in the lane and -17.1 ps in the decider at SS) and had no port buffer there. The scan enable ECO (`flow/backend/eco_scan_enable.tcl`) adds the port buffer and repairs hold in shift. At the top it missed hold by 22.8 ps at SS on crossbar slice 0's FIFO words; the top's ECO repairs hold of its paths in shift with four buffers (`flow/rqd_top/eco_scan_enable_top.tcl`).
* The partitions' timing views carried no arc from `scan_en`; they now do, and the hand-off fails on a view without them.

The ECOs were run on a rebuild of the released databases (run 037, runs/037-release-1.1-ecos.rst), whose figures equal run 036's. There both patched partitions gave SIGNOFF PASS in the working build. The top's ECO (run 038, runs/038-top-eco-route-and-scan-enable.rst) adds five cells, moves none, and routes only the nets whose pins changed, with every other net held, in rounds checked by the router's own checker; in the working build sign-off passed every check of the patched top but `record`, which compares with run 036's figures (31 passed, drc, lvs and gatesim among them), with setup +12.7 ps at SS and hold +5.4 ps at FF. The steps of `make signoff` that follow the released base, run from a clean clone of 63bc8c0 with run 037's released databases copied in, gave SIGNOFF PASS at all three levels with every project check passing (run 038). The one `make signoff` of a release 1.1 commit from a clean checkout, which names the release, has not been run. `make signoff` now builds the released databases, runs the ECOs on copies of them and signs off the results (`signoff/NAME_eco.toml`). Its duration depends on the machine (run 036 took 4 h 31 min without the ECOs), so it is best started at the beginning of a working day.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | e56b94a | 031 | not signed off: the top failed sign-off's routing check on three Rect Only markers at the `clk` pin, and flat timing failed hold at FF by 13.9 ps; both were mended by commit ca2751f, signed off in run 036 |
| 1.1 | not yet named | none yet | not signed off: on a working build the partitions' ECOs (run 037) and the top's (run 038) pass every sign-off check but `record`; its clean `make signoff` has not been run |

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

* Release 1.1 is not signed off: its one clean `make signoff` has not been run, so its ECOs, the partitions' views with `scan_en` arcs and the new shift-mode timing rest on the working builds of runs 037 and 038.
* The top's ECO routes its changed nets with every other net held as special wiring, which the router does not keep to the corner spacing rule; the ECO therefore checks each round with the router's own checker and routes a net that a marker names beside a routed net again (run 038). In the checked area that checker also reports 59 markers between unchanged nets of the released wiring, which sign-off's routing check and DRC deck do not find; the ECO leaves them as they are.
* Flat timing passes with thin margins in run 036: setup +2.5 ps at SS and hold +1.2 ps at FF. The worst flat hold is the lane's own path (+1.2 ps at FF alone), so the lane keeps no hold margin for flat analysis beyond it. The lane's scan enable ECO puts a hold buffer into that path (+7.9 ps at FF alone in run 037).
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

It runs `signoff run --only lock,design,bench,coverage,mutants` on every level (the top's with the ring write patch and the `faults` check, which must see the bench fail on the released RTL), takes `rqd_lane` through global placement from a clean build, runs `signoff run --early` on every level, and holds the placed lane and its flow settings to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make signoff` | the released levels from a clean build to GDS, the ECOs on copies of them, the hand-off views, the sign-off command at every level on the ECOs' results, then the project's own checks (hours, outside CI) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | model-checks the lane's message rules and pipeline (outside CI) |
| `make lane-place`, `make decider-place`, `make top-place` | synthesis, floorplan and placement of a level under `build/` |
| `make lane-backend`, `make decider-backend` | a partition's clock tree, routing, GDS and final reports |
| `make top-backend TOP_VIEWS=build/handoff` | the top's H-tree and clock tree, routing, GDS, its timing ECO and its electrical ECO |
| `make handoff`, `make budgets` | every level's hand-off views and the partitions' port budgets (Sensa-RQD integration notes, Hand-off views) |
| `make xreset`, `make scan-shift LEVEL=rqd_lane` | the project's own reset and scan checks |
| `make flat-timing`, `make figures LEVEL=...`, `make figures-power`, `make figures-clock`, `make top-tap-report` | flat timing and the figures that sign-off does not measure |
| `make top-eco-nets ECO_NETS='...'` | routes the named nets of the routed top again with every other trunk net held (outside the flow) |
| `make eco-lane`, `make eco-decider` | the scan enable ECO on a copy of the released partition (flow variant `eco`) |
| `make eco` | the patched RTL's copy and synthesis, and the ring write ECO on a copy of the released top (flow variant `eco`) |
| `make figures-scan-enable LEVEL=... FIGURES_CORNER=...`, `make handoff-selftest` | the worst `scan_en` paths of a level in shift, and the check that every view holds `scan_en`'s arcs |

`build/` is a working folder and is not committed.
