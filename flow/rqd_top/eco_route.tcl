# Route of an ECO's changed nets alone, in scratch sessions read from the edit's DEF
#
# On the routed top the detailed router also reworks nets far from the nets that it routes
# again, whatever their wire type: with the ring write's three nets it changed 295 wires
# around lane 3 and left clk_trunk_u_lane3 open (run 037), and wires given back afterwards
# shorted once. Here every routed net but the ones to route stands as special wiring of the
# same net (route_hold.tcl), which the router leaves alone. Each database is read from the
# DEF and thrown away: holding nets in the database that the flow goes on with crashed
# OpenROAD. The wires go out as wire encoder steps (eco_wires.tcl), and eco_merge.tcl
# writes them into that database.
#
# The router does not keep the corner spacing rule against held (special) shapes: routed
# alone, the changed nets came 18.2 nm corner to corner from held clock nets' shapes,
# against 20 nm, twice, and the router reported nothing; and with a held net's neighbours
# routed as ordinary nets it reported end-of-line markers against held shapes where the
# released wires are clean. So the route goes in rounds, each of two sessions
# (ECO_ROUTE_STEP):
#   route: the changed nets and the nets named in 6_0_eco_extra.txt lose their wires and
#          are routed, with every other net held;
#   check: every net as routed, none held, is checked by the router's own checker around
#          the routed nets, with non-default rules off as sign-off reads them. A net that
#          a marker names beside a routed net joins 6_0_eco_extra.txt for the next round.
# eco.mk runs rounds until a check finds no marker on a routed net, ECO_ROUTE_ROUNDS at most.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] route_hold.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set step $::env(ECO_ROUTE_STEP)
set results $::env(RESULTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_0_eco_edit.def
set block [ord::get_db_block]

proc net_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}
set changed {}
foreach name [net_names $results/6_0_eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1070 "eco route: no net $name in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 1071 "eco route: $name still has a wire"
  }
  dict set changed $name $net
}
set extra {}
foreach name [net_names $results/6_0_eco_extra.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1092 "eco route: $name, to route again, missing or without a wire"
  }
  dict set extra $name $net
}
set routed [dict merge $changed $extra]

# The metal and cut boxes of a via placed at x y: {layer x0 y0 x1 y1} each
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
# the boxes of a routed net's wire (its patches aside, which lie within a via's reach)
proc wire_boxes {net} {
  set boxes {}
  foreach shape [hold_wire_shapes $net [$net getWire]] {
    switch -- [lindex $shape 0] {
      via {
        lassign $shape - via x y
        lappend boxes {*}[via_boxes $via $x $y]
      }
      patch {}
      default {
        lassign $shape layer x0 y0 x1 y1
        lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  return $boxes
}



if {$step eq "route"} {
  foreach net [dict values $extra] {
    odb::dbWire_destroy [$net getWire]
  }
  # Every other signal net must be routed or have fewer than two pins.
  set hold {}
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend hold $net
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 1072 "eco route: [llength $unrouted] nets without a wire that the ECO did not change, first [lindex $unrouted 0]"
  }
  # Patches come from a DEF of this database (route_hold.tcl writes one).
  set held [hold_nets $hold $results/6_0_eco_hold.def]
  file delete $results/6_0_eco_hold.def
  utl::info FLW 1073 "eco route: [llength $held] nets held, [dict size $changed] changed nets and [dict size $extra] more to route"

  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -verbose
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt
  set markers 0
  set file [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  if {$markers} {
    utl::error FLW 1074 "eco route: $markers markers left by the router (5_eco_route_drc.rpt)"
  }

  # the routed nets' wires as wire encoder steps, with patches from a DEF
  set def $results/6_0_eco_routed.def
  write_def $def
  set patches [hold_patches $def [dict keys $routed]]
  file delete $def
  set out [open $results/6_0_eco_wires.txt w]
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 1075 "eco route: $name was not routed"
    }
    set rects [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    puts $out [list $name [eco_wire_steps $net $rects] [$wire length] [$wire count] [dict exists $extra $name]]
  }
  close $out
  utl::info FLW 1079 "eco route: [dict size $routed] nets routed, 0 markers"
  exit
}

# check: the routed nets' wires in place of theirs, no net held, no non-default rule
set wires [eco_read_lists $results/6_0_eco_wires.txt $routed]
dict for {name net} $routed {
  if {![dict exists $wires $name]} {
    utl::error FLW 1093 "eco route: no wire of $name from the route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  eco_wire_write $net [lindex [dict get $wires $name] 0]
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# the area of the routed nets' wires, 1 um round
set box {}
dict for {name net} $routed {
  foreach shape [wire_boxes $net] {
    lassign $shape - x0 y0 x1 y1
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
}
set micron [$block getDbUnitsPerMicron]
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 - $micron}] [expr {$y0 - $micron}] [expr {$x1 + $micron}] [expr {$y1 + $micron}]]
set report $::env(REPORTS_DIR)/5_eco_route_check_$::env(ECO_ROUTE_ROUND).rpt
drt::check_drc -box $area -output_file $report

# Markers on a routed net name the nets to route with it in the next round.
set markers 0
set ours 0
set more {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    set names {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    set touches 0
    foreach name $names {
      if {[dict exists $routed $name]} {
        set touches 1
      }
    }
    if {!$touches} {
      continue
    }
    incr ours
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $routed $name] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set more $name 1
      }
    }
  }
}
close $file
utl::info FLW 1095 [format "eco route check %s: %d markers within (%.1f %.1f %.1f %.1f) um, %d of them on a routed net; %d nets to route with them next" \
  $::env(ECO_ROUTE_ROUND) $markers {*}[lmap value $area { expr {$value / double($micron)} }] $ours [dict size $more]]
if {$ours && ![dict size $more]} {
  utl::error FLW 1096 "eco route: $ours markers on routed nets name no other net that can be routed again ($report)"
}
set out [open $results/6_0_eco_extra.txt a]
foreach name [dict keys $more] {
  puts $out $name
}
close $out
set out [open $results/6_0_eco_check.txt w]
puts $out $ours
close $out
