# Timing ECO on the routed top: repair with extracted parasitics, then route the touched nets

source [file join [file dirname [info script]] eco_common.tcl]

proc slack_line {label} {
  utl::info FLW 960 [format "eco: %s, setup %.1f ps at SS, hold %.1f ps at FF" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
slack_line "extracted, before"
remove_fillers

# The router follows the repair's changes, or the resizer's callbacks find no router (a
# crash in GlobalRouter::addDirtyNet).
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Clock arrivals of the two levels brought to one mean (clock_balance.tcl, step 3), with
# extracted wires: the taps' arrival here, and each partition's own tree as measured on its
# routed database (TAP_INSERTION, make top-partition-insertion). New nets get placement
# estimates; every other net keeps its extracted parasitics.
source [file join [file dirname [info script]] clock_balance.tcl]
proc refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
proc level_means {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set part {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set file $::env(TAP_INSERTION)/[[$inst getMaster] getName]_slow.txt
    if {![file exists $file]} {
      utl::error FLW 975 "eco: no measured tree for [$inst getName] ($file)"
    }
    set channel [open $file]
    set own [string trim [read $channel]]
    close $channel
    lappend part [expr {[clock_arrival [$inst getName]/clk slow] + $own}]
  }
  set top {}
  foreach net {clk_tap_top clk_tap_write clk_tap_free} {
    lappend top {*}[tree_sinks [$block findNet $net]]
  }
  return [list [arrivals_mean $top] [expr {[::tcl::mathop::+ {*}$part] / [llength $part]}]]
}
lassign [level_means] top_mean part_mean
utl::info FLW 976 [format "eco: clock, top registers at %.1f ps, partitions' at %.1f ps (SS, mean)" $top_mean $part_mean]
set partition_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_taps [$block findInst clk_tap_buffer_[$inst getName]]
  }
}
set top_taps [lmap name {clk_tap_top_buffer clk_tap_write_buffer clk_tap_free_buffer} { $block findInst $name }]
set later [expr {$top_mean > $part_mean ? $partition_taps : $top_taps}]
set probe [expr {$top_mean > $part_mean ? "[[lindex $partition_taps 0] getName]/A" : "[[lindex $top_taps 0] getName]/A"}]
set gap [expr {abs($top_mean - $part_mean)}]
set added 0
# A delay ahead of the partitions comes off the write gates' gating check (their enables
# come from the lanes). The check may go short by ECO_GATING_DEFICIT ps here, which the
# setup repair below must win back.
set gating [gating_slack]
set budget [expr {$gating + $::env(ECO_GATING_DEFICIT)}]
set allowed [expr {$top_mean > $part_mean ? int(floor($budget / 15.0)) : 99}]
if {$gap > 6.0 && $allowed > 0} {
  lassign [stage_delay [lindex $later 0] A $probe] stage
  set count [expr {max(1, int($gap / max($stage, 3.0) + 0.5))}]
  if {$top_mean > $part_mean} {
    set count [expr {max(1, min($count, int(floor($budget / max($stage, 3.0)))))}]
  }
  foreach tap $later {
    for {set i [expr {$tap eq [lindex $later 0] ? 1 : 0}]} {$i < $count} {incr i} {
      delay_ahead $tap A
    }
  }
  set added $count
  refresh_parasitics
}
# partition taps to one arrival
sta::worst_slack_cmd max
set arrivals [tap_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
set tap_buffers 0
if {$spread > 10.0} {
  set stage 18.0
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $stage + 0.5)}]
    for {set i 0} {$i < $count} {incr i} {
      delay_ahead [$block findInst clk_tap_buffer_$name] A
      incr tap_buffers
    }
  }
  refresh_parasitics
  sta::worst_slack_cmd max
}
set arrivals [tap_arrivals]
utl::info FLW 979 [format "eco: partition taps %.1f ps apart, %d buffers, then %.1f ps apart (SS)" $spread $tap_buffers \
  [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]

lassign [level_means] top_mean part_mean
utl::info FLW 977 [format "eco: clock, %d buffers ahead of each of %d taps; top registers at %.1f ps, partitions' at %.1f ps; write gates' check %.1f ps before %.1f ps after" \
  $added [llength $later] $top_mean $part_mean $gating [gating_slack]]

# Slew first: with extracted wires some nets of the top broke the 320 ps limit (28 pins at
# SS in sign-off).
repair_design -verbose

# The repair re-estimates the nets it changes from placement. Setup gets a margin for the
# difference between that estimate and the extracted wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap,sizeup,swap,buffer -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# Slew again, with a margin: the hold buffers came after the first pass, and in run 020
# 42 of their pins broke the limit once the full re-route had lengthened their nets.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Only the new and resized cells move.
set changed [legalise_changed $before]

# Every signal net is routed again on its guides; only the guides of the nets that the
# repair changed are new. Routing only the changed nets (and those of the cells abutting
# them) stopped at pins of untouched cells without an access point (DRT-1231), once per
# run of the router, and routing again after such a stop left 380 to 1,472 shorts and
# spacing markers that the router could not clear (run 021's database, run 024). Clock
# nets off the changed cells keep their wires, so that the tree's skew stays as extracted,
# except the trunk's (non-default rule, twice the spacing on M6 and M7): the router holds
# kept wires to the default spacing only, and sign-off found 66 spacing markers between
# kept trunk wires and the signal wires routed beside them (run 024). Routed again here
# with the signal nets, as in the first detailed route, the trunk gets its own rule.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched [moved_pin_nets $pin_nets]]
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL" && ![dict exists $touched [$net getName]]} {
    continue
  }
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 961 "eco: [llength $changed] new or resized cells, [dict size $touched] nets on them or with moved pins, $unwired nets routed again"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
estimate_parasitics -placement
slack_line "estimated, after"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
