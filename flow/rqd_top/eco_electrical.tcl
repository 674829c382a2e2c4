# Electrical ECO on the routed top: slew and capacitance repair with extracted wires, then
# routing of the changed nets and of the trunk's nets beside them
#
# The timing ECO (eco.tcl) repairs on placement estimates for the nets that it changes and
# routes every signal net again, so a long net can come out over the slew limit once
# extracted (run 024: one 53 um net behind a BUFx2, 353 ps at SS against 320). This round
# changes only the drivers of the pins over the limit on the extracted database, and the
# delay buffers right ahead of the partitions' taps.

source [file join [file dirname [info script]] eco_common.tcl]
utl::info FLW 965 [format "eco: electrical, before: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -violators

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
# repair_design sees no parasitics from a SPEF (EST-0027) and found nothing here, so the
# violators come from the extracted timing: a buffer that drives a pin over the slew limit
# is swapped for the smallest larger buffer that brings every load of its net 5% below the
# limit with the net's extracted parasitics. Any other driver stops the round.
# Each net is taken once, with the lowest limit of its pins, and left as it is when an earlier
# swap already brought it under (run 032 stopped on a third pin of a net whose driver had been
# swapped twice and stood at 291.5 ps). A swap loads the net ahead of the driver more, so the
# check runs again until no pin is over, at most three times.
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set buffers {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set swapped 0
for {set pass 1} {1} {incr pass} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set nets {}
  foreach {- pin limit} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set limit [expr {0.95 * $limit}]
    if {![dict exists $nets $net] || $limit < [lindex [dict get $nets $net] 1]} {
      dict set nets $net [list $pin $limit]
    }
  }
  if {[dict size $nets] == 0} {
    break
  }
  if {$pass > 3} {
    utl::error FLW 1012 "eco: electrical, [dict size $nets] nets still over the slew limit after three passes"
  }
  dict for {name entry} $nets {
    lassign $entry pin limit
    set net [get_nets $name]
    if {[worst_load_slew $net] <= $limit} {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^BUFx(\w+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      utl::error FLW 968 "eco: electrical, $pin over the slew limit behind $master, which is no buffer"
    }
    set fixed 0
    foreach candidate [lrange $buffers [expr {[lsearch -exact $buffers BUFx$drive] + 1}] end] {
      replace_cell $inst ${candidate}_ASAP7_75t_$flavour
      if {[worst_load_slew $net] <= $limit} {
        set fixed 1
        break
      }
    }
    if {!$fixed} {
      utl::error FLW 969 "eco: electrical, no buffer brings $pin under [format %.0f $limit] ps"
    }
    utl::info FLW 970 [format "eco: electrical, pass %d, %s %s to %s, worst load slew %.1f ps" \
      $pass [get_full_name $inst] $master [get_property $inst ref_name] [worst_load_slew $net]]
    incr swapped
  }
}
utl::info FLW 971 [format "eco: electrical, %d drivers swapped; setup %.1f ps at SS, hold %.1f ps at FF" \
  $swapped [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# The partitions' taps evened out on the extracted trunk. Run 024 routed the trunk again
# in this round, after the timing ECO had balanced the taps, and u_lane3's tap came 20 to
# 30 ps later (spread 34.6 ps at SS against 20). The trunk is now routed in the timing ECO,
# so its wires here are the ones that sign-off reads, and this round only moves delay
# buffers right ahead of the tap buffers: each tap gets the whole number of stages, taken
# out of its row of delay buffers or added to it, that brings the taps closest together,
# with the fewest stages added (each added stage comes off the write gates' check when it
# is a lane's). A stage is one delay buffer with its wire to the next cell, measured from
# the input of the buffer right ahead of each tap to the tap buffer's input and averaged
# over the taps. Run 025 took the tap buffer and its wire into the stage (48 ps).
source [file join [file dirname [info script]] clock_balance.tcl]
proc refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
sta::worst_slack_cmd max
set arrivals [tap_arrivals]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
set removable {}
set stages {}
dict for {name arrival} $arrivals {
  set tap [$block findInst clk_tap_buffer_$name]
  set chain [delay_chain $tap A]
  dict set removable $name [llength $chain]
  if {[llength $chain]} {
    lappend stages [expr {[clock_arrival "[$tap getName]/A" slow] - [clock_arrival "[[lindex $chain 0] getName]/A" slow]}]
  }
}
set stage [expr {[llength $stages] ? [::tcl::mathop::+ {*}$stages] / [llength $stages] : 18.0}]
set plan {}
if {$spread > $::env(ECO_TAP_SPREAD)} {
  # keys {width added moves}, compared in that order
  proc key_less {a b} {
    foreach x $a y $b {
      if {$x != $y} {
        return [expr {$x < $y}]
      }
    }
    return 0
  }
  # every target that some tap can reach, and the best stage count of each tap for it
  set best {}
  dict for {name arrival} $arrivals {
    for {set k [expr {-[dict get $removable $name]}]} {$k <= 4} {incr k} {
      set target [expr {$arrival + $k * $stage}]
      set counts {}
      set reached {}
      dict for {other time} $arrivals {
        set low [expr {-[dict get $removable $other]}]
        set count [expr {max($low, min(4, int(round(($target - $time) / $stage))))}]
        dict set counts $other $count
        lappend reached [expr {$time + $count * $stage}]
      }
      set width [expr {[tcl::mathfunc::max {*}$reached] - [tcl::mathfunc::min {*}$reached]}]
      set added 0
      set moves 0
      foreach count [dict values $counts] {
        incr added [expr {max(0, $count)}]
        incr moves [expr {abs($count)}]
      }
      set key [list [expr {round($width)}] $added $moves]
      if {$best eq "" || [key_less $key [lindex $best 0]]} {
        set best [list $key $counts $width]
      }
    }
  }
  if {[lindex $best 2] < $spread} {
    set plan [lindex $best 1]
  }
}
set removed 0
set inserted 0
dict for {name count} $plan {
  set tap [$block findInst clk_tap_buffer_$name]
  for {set i 0} {$i < -$count} {incr i} {
    if {[remove_delay_ahead $tap A] eq ""} {
      utl::error FLW 972 "eco: electrical, no delay buffer left ahead of clk_tap_buffer_$name"
    }
    incr removed
  }
  for {set i 0} {$i < $count} {incr i} {
    delay_ahead $tap A
    incr inserted
  }
  utl::info FLW 973 [format "eco: electrical, tap %s at %.1f ps, %+d stages, expected %.1f ps (SS)" $name \
    [dict get $arrivals $name] $count [expr {[dict get $arrivals $name] + $count * $stage}]]
}
utl::info FLW 974 [format "eco: electrical, partition taps %.1f ps apart at SS; stage %.1f ps; %d delay buffers out, %d in; %s" \
  $spread $stage $removed $inserted [expr {[llength $plan] ? [format "expected %.1f ps apart" [lindex $best 2]] : "left as they are"}]]
if {$removed + $inserted > 0} {
  refresh_parasitics
  sta::worst_slack_cmd max
  set after [tap_arrivals]
  utl::info FLW 978 [format "eco: electrical, taps %.1f ps apart with new nets estimated; setup %.1f ps at SS, hold %.1f ps at FF" \
    [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}] \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# Hold on the extracted database
# The timing ECO repairs hold on placement estimates for what it changes, and the routed
# result read +1.1 ps at FF (run 033); flat timing reads a lane's outputs a little earlier
# than the top's sign-off does (-8.0 against -6.3 ps on one path with the measured views,
# run 033). Loads whose hold slack at FF stays under ECO_FINAL_HOLD_MARGIN with extracted
# wires get one delay buffer for each net, right ahead of them and placed at their centre,
# where every one of them has ECO_FINAL_SETUP_ROOM of setup slack to give.
set hold_margin $::env(ECO_FINAL_HOLD_MARGIN)
set setup_room $::env(ECO_FINAL_SETUP_ROOM)
set groups {}
set short 0
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set pin_name [get_full_name $pin]
  if {[get_property $pin slack_max] < $setup_room} {
    utl::warn FLW 1014 [format "eco: electrical, %s at %.1f ps hold has %.1f ps of setup, left as it is" \
      $pin_name [get_property $end slack] [get_property $pin slack_max]]
    incr short
    continue
  }
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set hold_buffers 0
set hold_master BUFx2_ASAP7_75t_R
dict for {net loads} $groups {
  set xs 0
  set ys 0
  foreach load $loads {
    set box [[sta::sta_to_db_pin $load] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$xs / [llength $loads] / $micron}]
  set y [expr {$ys / [llength $loads] / $micron}]
  incr hold_buffers
  insert_buffer -buffer_cell $hold_master -net [get_nets $net] -load_pins $loads \
    -location [list $x $y] -buffer_name eco_hold_$hold_buffers -net_name eco_hold_${hold_buffers}_net
}
if {$hold_buffers > 0} {
  refresh_parasitics
}
utl::info FLW 1015 [format "eco: electrical, %d delay buffers ahead of loads under %.1f ps hold at FF, %d left for setup; hold %.1f ps at FF, setup %.1f ps at SS with new nets estimated" \
  $hold_buffers $hold_margin $short [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]

# Only new and resized cells move. The hold buffers keep a site free on each side, so that
# the router finds access to the pins beside them.
if {$hold_buffers > 0} {
  set_placement_padding -instances [get_cells eco_hold_*] -left 1 -right 1
}
legalise_changed $before

# Nets on new, resized or moved cells, and nets that gained or lost a pin, lose their wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched [moved_pin_nets $pin_nets]]

# The router reads a kept trunk wire at the layer's own width (htree.tcl), so the trunk's
# nets whose pins' box comes within 5 um of a net routed again here are routed again too,
# under their own rule (sign-off found 66 spacing markers between kept trunk wires and new
# signal wires in run 024).
proc merge_box {box shape} {
  set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {$box eq ""} {
    return $edges
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
    [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
}
proc net_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set box [merge_box $box [[$iterm getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set box [merge_box $box $shape]
      }
    }
  }
  return $box
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach net [dict values $touched] {
  set box [net_box $net]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set box [net_box $net]
  if {$box eq ""} {
    continue
  }
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
      dict set touched [$net getName] $net
      incr trunk
      break
    }
  }
}
utl::info FLW 967 "eco: electrical, $trunk trunk nets near them routed again"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 966 "eco: electrical, [dict size $touched] nets routed again"
global_route -end_incremental

# The detailed router reads a kept trunk wire at the layer's own width of 32 nm, so a kept
# 160 nm wire looks 64 nm narrower on each side than it is. At twice the spacing, run
# 025's round left two pairs of trunk wires 32 nm apart, where the spacing table asks 72.
# Trunk nets routed here get 160 nm, which leaves at least 96 nm to a kept one. The global
# route above keeps the rule as it was, since it cannot fit 160 nm north of the decider.
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {M6 M7} {
  set layer_rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer $name]]
  $layer_rule setSpacing [$layer_rule getWidth]
}
# The router can stop with DRT-1231 on a pin that its access analysis finds blocked once new
# cells stand beside it (run 035: u_arbiter.g_buffer[2].g_entry[2].word[21]'s D pin, one
# of the loads behind a new hold buffer). The pins it names are read from this round's log;
# the wires of every net on their cells and on the cells within 2 um of them are taken out
# and the route is run again, at most three times.
proc access_failures {} {
  set file [open $::env(LOG_DIR)/6_0_eco_electrical.log]
  set text [read $file]
  close $file
  set pins {}
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins [string map {\\ {}} $name]
  }
  return [lsort -unique $pins]
}
proc clear_around {pins} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set cleared 0
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 1016 "eco: electrical, no pin $name to clear around"
    }
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
        continue
      }
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  return $cleared
}
if {[dict size $touched] > 0} {
  set seen {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_electrical_drc.rpt} message]} {
      break
    }
    set pins [access_failures]
    set new {}
    foreach pin $pins {
      if {$pin ni $seen} {
        lappend new $pin
      }
    }
    if {$attempt >= 3 || ![llength $new]} {
      error $message
    }
    lappend seen {*}$new
    utl::warn FLW 1017 "eco: electrical, route $attempt stopped on [llength $new] pins without access ([join $new {, }]); [clear_around $new] wires taken out around them"
  }
}

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
