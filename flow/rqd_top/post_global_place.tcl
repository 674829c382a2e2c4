# feed and slice control cells set free again (pre_global_place.tcl)
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Chains restitched by location once the registers have a place
source [file join [file dirname [info script]] scan.tcl]
stitch_chains

# Root clock gates go in a row just north of the decider, where the tree's root will be.
# Detailed placement then makes them legal.
set block [ord::get_db_block]
set decider [[$block findInst u_decider] getBBox]
set centre [expr {([$decider xMin] + [$decider xMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^(u_lane_gate[0-9]+|u_decider_gate|u_top_gate)\.} [$inst getName]]} {
    lappend gates $inst
  }
}
set pitch [ord::microns_to_dbu 2.16]
set x [expr {$centre - [llength $gates] * $pitch / 2}]
set y [expr {[$decider yMax] + [ord::microns_to_dbu 2.16]}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $pitch}]
}

# Port and placement buffers join the supplies here, since ORFS leaves them until its report.
global_connect
estimate_parasitics -placement
