# Clock arrival at the taps of the top, at one corner

set corner $::env(TAP_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set views $::env(TAP_VIEWS)
set spread_limit 20.0
set insertion_limit 595.0

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${threshold}VT_${process}_nldm_*.lib*]] 0]
  }
  read_liberty [glob $platform/asap7sc7p5t_SEQ_${threshold}VT_${process}_nldm_*.lib]
}
foreach partition {rqd_lane rqd_decider} {
  read_liberty $views/$partition/${partition}_$corner.lib
}
read_db $::env(TAP_ODB)
set env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/rqd_top.sdc]
if {[info exists ::env(TAP_SPEF)]} {
  read_spef $::env(TAP_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_arrival.tcl]

sta::worst_slack_cmd max
set block [ord::get_db_block]
puts "tap report, corner $corner ($process), [file tail $::env(TAP_ODB)]"

# partition taps
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set taps [$inst getName] [clock_arrival [$inst getName]/clk]
  }
}

# the top's own registers on clk
set top_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in {rqd_lane rqd_decider} || [string match ICG* $cell]} {
    continue
  }
  lappend top_arrivals [clock_arrival [get_full_name $pin]]
}
set top_min [tcl::mathfunc::min {*}$top_arrivals]
set top_max [tcl::mathfunc::max {*}$top_arrivals]
set target [expr {[::tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
# the top logic's taps, at the pin that drives each tap net
foreach tap {clk_tap_top clk_tap_write clk_tap_free} {
  dict set top_taps $tap [clock_arrival [get_full_name [get_pins -of_objects [get_nets $tap] -filter "direction == output"]]]
  dict set tree_means $tap [mean_arrival [tree_sinks [$block findNet $tap]]]
}
set arrivals [concat [dict values $taps] [dict values $top_taps]]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# Each partition's own insertion delay comes from its built tree at this corner, where one
# has been measured.
proc own_insertion {partition corner} {
  set file $::env(TAP_INSERTION)/${partition}_$corner.txt
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

puts ""
puts [format "%-16s %10s %10s %10s %10s" tap arrival "to add" "own tree" difference]
dict for {name time} $taps {
  set master [[[$block findInst $name] getMaster] getName]
  set needed [expr {$target - $time}]
  set own [own_insertion $master $corner]
  if {$own eq ""} {
    puts [format "%-16s %10.1f %10.1f %10s %10s" $name $time $needed missing -]
  } else {
    puts [format "%-16s %10.1f %10.1f %10.1f %+10.1f" $name $time $needed $own [expr {$own - $needed}]]
  }
}
dict for {name time} $top_taps {
  puts [format "%-16s %10.1f %10s %10.1f (mean of its tree)" $name $time "" [dict get $tree_means $name]]
}
puts ""
puts [format "tap spread %.1f ps over %d taps (limit %.0f ps)" $spread [llength $arrivals] $spread_limit]
puts [format "top registers on clk: %d, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  [llength $top_arrivals] $top_min $top_max $target [expr {$top_max - $top_min}]]
puts [format "common insertion target (mean of the top's registers) %.1f ps, limit %.0f ps" $target $insertion_limit]
foreach partition {rqd_lane rqd_decider} {
  if {[own_insertion $partition $corner] eq ""} {
    puts "$partition: no built tree measured at $corner, its own insertion delay is missing"
  }
}

# func mode, with scan_en held at 0
puts ""
foreach {side check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts [format "worst %s slack %.1f ps, at %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}

# Each root gate's enable comes from a leaf register and must reach the latch before the
# next root edge.
puts ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^(u_lane_gate[0-9]+|u_decider_gate|u_top_gate)\.} [$inst getName]]} {
    set path [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max]
    puts [format "gating check %-22s slack %7.1f ps" [$inst getName] [get_property $path slack]]
  }
}

# A miss listed in the project's pending file (TAP_PENDING) stays open, and the row must go
# once the spread is met.
set listed 0
if {[info exists ::env(TAP_PENDING)]} {
  set channel [open $::env(TAP_PENDING)]
  set listed [regexp -line {^figures:tap_spread\s} [read $channel]]
  close $channel
}
if {$spread > $spread_limit && $listed} {
  puts [format "OPEN: tap spread %.1f ps exceeds %.0f ps, listed as pending" $spread $spread_limit]
} elseif {$spread > $spread_limit} {
  puts [format "FAIL: tap spread %.1f ps exceeds %.0f ps" $spread $spread_limit]
  exit 1
} elseif {$listed} {
  puts [format "FAIL: tap spread %.1f ps is within %.0f ps, so its pending row must go" $spread $spread_limit]
  exit 1
} else {
  puts "PASS: tap spread within $spread_limit ps"
}
