# Standard-cell power of one level at the typical corner, for each given net activity file

set level $::env(FIGURES_LEVEL)
set odb $::env(FIGURES_ODB)
set spef $::env(FIGURES_SPEF)
set activities $::env(FIGURES_ACTIVITY)
set platform $::env(FLOW_HOME)/platforms/asap7

# Below this share of annotated pins the figure would rest on the tool's defaults.
set annotated_floor 0.95

proc give_up {text} {
  puts "power FAIL: $text"
  exit 1
}

foreach file [list $odb {*}$activities] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# typical libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $odb
if {[[ord::get_db_block] getName] ne $level} {
  give_up "$odb holds [[ord::get_db_block] getName], not $level"
}

# A routed level has its extracted parasitics. A placed one gets estimates.
if {$spef ne ""} {
  if {![file readable $spef]} {
    give_up "cannot read $spef"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_cmd_units -time ns

# pins of the standard cells by net
set cell_pins 0
array set net_pins {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set master [[ord::get_db] findMaster [$cell name]]
  if {$master eq "NULL" || [$master isBlock]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
    incr cell_pins
    lappend net_pins([string map {\\ {}} [get_full_name $net]]) $pin
  }
}
if {$cell_pins == 0} {
  give_up "no standard-cell pins in $odb"
}
puts "power $level: $odb, $parasitics, $cell_pins standard-cell pins"

foreach activity $activities {
  set file [open $activity]
  set window [gets $file]
  if {![regexp {^# window_ns (\S+) (\S+)$} $window -> start end] || $end <= $start} {
    give_up "$activity has no window line"
  }
  set duration [expr {$end - $start}]

  # nets with equal activity share one command
  array unset by_activity
  set unknown {}
  set annotated 0
  while {[gets $file line] >= 0} {
    if {[llength [set fields [split $line \t]]] != 3} {
      give_up "unread line in $activity: $line"
    }
    lassign $fields name toggles high
    if {![info exists net_pins($name)]} {
      lappend unknown $name
      continue
    }
    lappend by_activity($toggles,$high) {*}$net_pins($name)
    incr annotated [llength $net_pins($name)]
  }
  close $file
  foreach key [array names by_activity] {
    lassign [split $key ,] toggles high
    set_power_activity -pins $by_activity($key) -density [expr {$toggles / $duration}] \
      -duty [expr {min(1.0, $high / $duration)}]
  }

  # six groups (total, sequential, combinational, clock, macro, pad) of internal, switching,
  # leakage and total power
  set groups [sta::design_power [sta::cmd_scene]]
  set total [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
  set internal [expr {[lindex $groups 0] - [lindex $groups 16] - [lindex $groups 20]}]
  set switching [expr {[lindex $groups 1] - [lindex $groups 17] - [lindex $groups 21]}]
  set leakage [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
  set share [expr {double($annotated) / $cell_pins}]
  puts [format "power %s %s %.4f mW internal %.4f switching %.4f leakage %.4f window %.1f ns pins %d of %d (%.1f %%), %d dumped nets reach no standard-cell pin" \
    $level [file tail [file dirname $activity]]/[file rootname [file tail $activity]] [expr {$total * 1e3}] [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $duration $annotated $cell_pins [expr {100.0 * $share}] [llength $unknown]]
  if {[llength $unknown] > 0} {
    puts "power $level: dumped nets that reach no standard-cell pin: [lrange $unknown 0 9]"
  }
  if {$share < $annotated_floor} {
    give_up [format "only %.1f %% of the standard-cell pins of %s have an activity from %s" [expr {100.0 * $share}] $level $activity]
  }
}
