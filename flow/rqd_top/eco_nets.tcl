# Routing ECO on the routed top: the nets named in ECO_NETS lose their wires and are routed
# again, together, on new guides, while every other trunk net (non-default rule) is held
# (route_hold.tcl). For markers that sign-off's routing check finds and the router's own
# check does not: run 025 left two M6 spacing markers between trunk nets after the
# electrical round, whose router reported none. Routing four nets again with nothing held
# cleared them, but the router moved seven other trunk nets as well and one partition tap
# by 47 ps.
#
# While a net is held, the router does not see every rule against its shapes: with the
# trunk held, it moved a signal net into a corner-spacing marker against clk_root's M3
# stub and reported none (run 026, first try), a marker that its own check over the die
# shows once the trunk is released. So the router's check over the die runs before the
# round and after it, and the signal nets of each marker that is new are routed again, with
# the trunk held, for up to ECO_NETS_ROUNDS rounds; the stage fails while such a marker is
# left. A new marker between trunk nets alone is only reported: there this check and
# sign-off's disagree both ways (it missed run 025's two M6 markers, and shows "Rect Only"
# markers on trunk jogs that sign-off does not). The check also reports markers of kinds
# that sign-off's routing check does not count (about 160 on run 025's database); only new
# ones count here.

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] route_hold.tcl]
utl::info FLW 992 [format "eco: nets, before: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

set targets {}
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco: no net $name"
  }
  utl::info FLW 991 "eco: $name routed again (rule [$net getNonDefaultRule], [$net getSigType])"
  dict set targets $name $net
}
# The router's check over the die: a dict from each marker (type, layer, nets, box) to its
# nets.
proc die_markers {report} {
  set die [[ord::get_db_block] getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  set count 0
  foreach {- type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    set nets [lsort [lmap source [lsearch -all -inline $sources net:*] { string range $source 4 end }]]
    dict set markers [list $type $layer $nets $box] $nets
    incr count
  }
  if {$count != [regexp -all {violation type:} $text]} {
    utl::error FLW 993 "eco: unread markers in $report"
  }
  return $markers
}

proc is_trunk {name} {
  set net [[ord::get_db_block] findNet $name]
  return [expr {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"}]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
set markers [die_markers $::env(REPORTS_DIR)/6_eco_nets_0.rpt]
utl::info FLW 994 "eco: nets, [dict size $markers] markers in the router's check before the round"
set rounds [expr {[info exists ::env(ECO_NETS_ROUNDS)] ? $::env(ECO_NETS_ROUNDS) : 3}]
set routed {}
for {set round 1} {1} {incr round} {
  set hold {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $targets [$net getName]]} {
      lappend hold $net
    }
  }
  set held [hold_nets $hold $::env(RESULTS_DIR)/6_eco_nets_hold.def]
  global_route -start_incremental
  foreach net [dict values $targets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_nets_drc_$round.rpt
  release_nets $held
  file delete $::env(RESULTS_DIR)/6_eco_nets_hold.def

  set after [die_markers $::env(REPORTS_DIR)/6_eco_nets_$round.rpt]
  set next {}
  foreach {key nets} $after {
    if {[dict exists $markers $key]} {
      continue
    }
    set plain {}
    foreach name $nets {
      if {![is_trunk $name]} {
        lappend plain $name
      }
    }
    if {[llength $plain] == 0} {
      utl::warn FLW 995 "eco: nets, round $round: new [lindex $key 0] on [lindex $key 1] between trunk nets $nets, left to sign-off's routing check"
      continue
    }
    set chosen $plain
    utl::info FLW 996 "eco: nets, round $round: new [lindex $key 0] on [lindex $key 1] between $nets; $chosen routed again"
    foreach name $chosen {
      dict set next $name [$block findNet $name]
    }
  }
  utl::info FLW 997 "eco: nets, round $round: [dict size $after] markers, [dict size $next] nets with new ones"
  if {[dict size $next] == 0} {
    break
  }
  if {$round >= $rounds} {
    utl::error FLW 998 "eco: nets, new markers left after $rounds rounds"
  }
  set targets $next
}
utl::info FLW 999 "eco: nets, [dict size $routed] nets routed again: [lsort [dict keys $routed]]"

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
