# Sensa-RQD

Sensa-RQD is the queue-position requote decider of an equities market-making ASIC. It takes four 128-bit order-feed channels from the book builder, tracks the order records and level aggregates of 64 instruments in four lanes (six SRAMs each), and for every change at one of our quoted levels sends keep, cancel or reprice as a 96-bit action to order entry. It is built in ASAP7 at 1.03125 GHz as two hardened partitions, `rqd_lane` (four copies) and `rqd_decider`, under the top level `rqd_top`, 245.16 um square.

![Routed top level: four lanes at the corners, the decider in the centre column](runs/rqd_top_final.png)

## Sign-off

**Release 1.1 is commit 6841c4f, signed off in run 039** (runs/039-release-1.1-make-signoff.rst). `make signoff` ran as one command from a clean checkout of that commit, with `build/` empty and the locked limits beside the checkout so that the lock check compared, in 4 h 27 min (run 039, exit 0), and every level gave SIGNOFF PASS with `--record`:

    SIGNOFF PASS rqd_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_decider: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqd_top: 31 passed; not applicable: antenna, rebuilt, record

Every project check passed in the same run: the four-state reset simulation (the patched RTL and the synthesised netlists of all three levels), the scan shift simulation through every chain of the three ECO'd netlists, flat timing across the ECO'd levels in both modes, the figure scripts (utilisation, hold buffers, SLVT, idle power, tap report, clock across levels, the worst `scan_en` paths of each level) and the check that every hand-off view holds `scan_en`'s setup and hold arcs; each fails on its planted fault. The tap report then took the tap spread over the five partition taps only. Taken over all eight taps of the H-tree, as the requirements ask, the tap spread target is missed on these databases (Targets and measured results), and the tap report and the clock-across-levels script now fail on it unless it is listed as pending. The run's duration depends on the machine (run 036 took 4 h 31 min without the ECOs).

Release 1.1 is the design signed off at commit ca2751f (run 036, runs/036-make-signoff-closure.rst) with three fixes (Sensa-RQD design review, Release 1.1), each made as an ECO on the released routed databases, so that the released RTL and flow still rebuild those databases unchanged. `make signoff` builds the released levels first, and each ECO starts only from a released netlist and DEF whose checksums equal those in `eco/` (run 036's):

* The ring's configuration node took table writes while the core was in reset and set their done bit, and those writes never reached the decider. The fix (`eco/ring_write_reset_rtl.patch`) takes a write only while the ring sees the core out of reset. On the routed top it is one OR2 (`flow/rqd_top/eco_ring_write.tcl`); sign-off's `equiv` proves the patched netlist against the patched RTL, and its `faults` check sees the bench fail on the released RTL.
* `scan_en` is now timed in shift at every level, in the partitions' views and in flat timing. Timed, it missed hold in both partitions (-34.2 ps in the lane and -17.1 ps in the decider at SS) and had no port buffer there, and at the top it missed hold by 22.8 ps at SS on crossbar slice 0's FIFO words (run 037). The scan enable ECO (`flow/backend/eco_scan_enable.tcl`) adds the port buffer and repairs hold in shift in each partition; the top's ECO repairs hold of `scan_en`'s paths in shift with four buffers (`flow/rqd_top/eco_scan_enable_top.tcl`).
* The partitions' timing views carried no arc from `scan_en`; they now do, and the hand-off fails on a view without them.

| ECO (run 039, sign-off's `frozen` check) | cells added | removed | resized | moved | nets routed again | setup SS before / after | hold FF before / after |
|---|---|---|---|---|---|---|---|
| `rqd_lane`: port buffer and hold repair of `scan_en` | 3 | 0 | 0 | 0 | 27 | +19.4 → +19.7 ps | func +1.2 → +7.9 ps; shift -34.2 ps at SS (run 037) → +26.9 ps SS, +5.8 ps FF |
| `rqd_decider`: the same | 1 | 0 | 0 | 0 | 6 | +27.6 → +27.6 ps | func +8.7 → +8.7 ps; shift -17.1 ps at SS (run 037) → +18.9 ps SS, +3.9 ps FF |
| `rqd_top`: the ring write's OR2 and four hold buffers on `scan_en`'s paths | 5 | 0 | 0 | 0 | 12 | +12.7 → +12.7 ps | func +3.8 → +5.4 ps; shift -22.8 ps at SS (run 037) → +18.6 ps SS, +5.4 ps FF |

The "before" figures are run 036's sign-off of the released databases, which run 039 rebuilt from the released RTL and flow with the same netlists and DEFs (checksums in `eco/`); the shift figures before the ECOs are sign-off's on those databases in run 037, when `scan_en` was first timed.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | e56b94a | 031 | not signed off: the top failed sign-off's routing check on three Rect Only markers at the `clk` pin, and flat timing failed hold at FF by 13.9 ps; both were mended by commit ca2751f, signed off in run 036 |
| 1.1 | 6841c4f | 039 | signed off: SIGNOFF PASS at every level with `--record` and every project check passing; the ring write in core reset, `scan_en` timed in shift and the views' `scan_en` arcs, each by ECO on the released databases (above); the tap spread over every tap is missed (run 040) and other known gaps are below |

The repository contains the RTL (frozen at d096b64), the testbench and reference model, the constraints of both modes, the flow scripts of every level (synthesis, scan, floorplan, power grid, placement, H-tree and clock tree, routing, ECO), the sign-off configurations and the project's own checks. `make signoff` rebuilds every database, and `make handoff` and `make budgets` write the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode, budgets, the top's clock arrivals and tap report), listed in the integration notes (Sensa-RQD integration notes, Hand-off views).

## Targets and measured results

Every figure comes from run 039 (release 1.1, commit 6841c4f): sign-off's reports of the ECO'd levels and the project's checks of that run. The tap spread over every tap comes from run 040, which rebuilt the same released databases (checksums in `eco/`). Every path through an SRAM rests on its typical-only Liberty view (derated 10%), and the top's own timing rests on the partitions' Liberty models, so those timing figures are estimates.

| target (specification) | lane | decider | top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 31 passed |
| setup at SS, 5% OCV, 30 ps uncertainty | +19.7 ps | +27.6 ps | +12.7 ps |
| hold at FF, 8 ps uncertainty (func and shift) | +5.8 ps (shift; func +7.9 ps) | +3.9 ps (shift; func +8.7 ps) | +5.4 ps |
| feed input 390 ps, action output 485 ps, ring 40% | partition budgets of 485 ps | partition budgets of 485 ps | in the SDC, passed by sign-off |
| `scan_en` timed in shift (10 ns), input delay 40% of the period, worst paths from `scan_en` | setup +4,878.4 ps SS; hold +26.9 ps SS, +5.8 FF | setup +4,958.4 ps; hold +18.9 ps SS, +3.9 FF | setup +2,012.3 ps SS (into the ring); hold +28.2 ps SS, +9.3 FF |
| utilisation 54% lanes, 60% decider (to the whole percent) | 53.71% | 60.02% | |
| die area goal (um2) | 10,178 (at most 10,200) | 5,055 (5,090) | 60,103 (60,500) |
| tap spread 20 ps, every tap of the H-tree | | | **missed**: 177.2 ps SS, 124.5 TT, 95.2 FF over the eight taps (tap report, run 040; estimate), of which the partitions' five spread over 14.2 / 10.7 / 9.2 ps (run 039); listed in `signoff/pending` |
| core skew 100 ps, all levels | 18.6 ps inside the lane | 8.6 ps inside the decider | 77.6 ps across levels at SS, 51.2 TT, 53.2 FF (estimate) |
| insertion delay 595 ps | 191.7 ps mean from the lane's pin (SS) | 182.8 ps (SS) | 561.6 ps latest register at SS (estimate) |
| hold buffers under 10% of cell area | 0.85% | 1.30% | 1.69% |
| idle power at most 15% of the workload's | | | 2.69% of the whole block's standard-cell power (estimate) |
| SLVT at most 28% of cells | 3.13% | 10.57% | 13.42% |
| static IR drop, 1% in a partition, 2% in the top, 3% summed | VDD 0.36%, VSS 0.37% | VDD 0.09%, VSS 0.11% | VDD 0.99%, VSS 0.33%; with a lane 1.35% and 0.70% |
| DRC and LVS | pass | pass | pass |
| one decision and one lane message per cycle | | | 1.0 actions and 1.0 messages per cycle (testbench `test=workload`) |
| message to action at most 15 edges | | | 14 edges (testbench `test=wake`) |
| flat timing across levels with extracted parasitics | | | passes: setup +2.2 ps at SS, hold +5.4 ps at FF, func and shift; 51,829 endpoints in func, every net annotated |
| cells after synthesis (plan 20,000 / 22,000 / 10,000) | 29,062 | 20,847 | 27,796 (patched RTL) |

The cell counts are above the plan at every level, so `CANDIDATES`, which sets the decider's size, takes its lowest accepted value, 2 (specification, Cell counts).

The Murphi models of the lane pass (`make model`, outside CI).

## Known gaps

* The tap spread target is missed. The write gates' tap sees the clock at 176.9 ps at SS, ahead of the partitions' taps at 340.0 to 354.1 ps, because the words behind the write gates need the deepest tree of the top. Brought within 20 ps of the partitions' taps, it would take those words past the 595 ps insertion limit, so an ECO cannot meet both; that needs a new clock tree for the top (specification, Clock tree).
* The top's ECO routes its changed nets with every other net held as special wiring, which the router does not keep to the corner spacing rule; the ECO therefore checks each round with the router's own checker and routes a net that a marker names beside a routed net again (run 038). In the checked area that checker also reports 59 markers between unchanged nets of the released wiring, which sign-off's routing check and DRC deck do not find; the ECO leaves them as they are.
* Flat timing passes with thin margins: setup +2.2 ps at SS and hold +5.4 ps at FF in run 039 (+2.5 and +1.2 ps on the released design in run 036). The worst flat hold is now the top's own path (slice 0's `held_data[40]` into `g_entry[0].word[40]`); the lane's thinnest path, +1.2 ps at FF alone in the released lane, has +7.9 ps since the lane's scan enable ECO put a hold buffer into it.
* The flat session keeps only the top's piece of a net that crosses a partition's edge, which reads those outputs a little early (checks, Flat timing across levels).
* The partitions' timing views measure the clock-to-output arcs (early in the fast view, late in the slow and typical views); the inputs' setup and hold arcs are the model's own and are not measured. The fast view reads setup with early arcs and the slow view hold with late ones; flat timing is the check for both.
* Six mutants survive the testbench. Each changes only power, a cycle that the ports cannot fix, or a state that the credit rules never reach; the testbench's list of survivors (Surviving mutants) gives the reason for each.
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
