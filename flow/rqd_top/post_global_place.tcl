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

# Feed port buffers
# The feed pins lie on the west edge over the west lanes, where no cell can stand. Global
# placement pulled each feed port's buffer onto the lane beside its pin, and legalising
# then moved some of them and the placement buffers behind them into the channel between
# the west lanes, 80 um and more off their path (run 030). Each buffer now goes to the
# column east of the lanes at its pin's height, and the placement buffers behind it are
# removed, so that the resizer buffers the rest from there.
set column_x [expr {[[[$block findInst u_lane0] getBBox] xMax] + [ord::microns_to_dbu 2.16]}]
set port_buffers 0
set behind {}
foreach bterm [$block getBTerms] {
  if {![string match feed* [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    utl::error FLW 921 "placement: [$bterm getName] has no single port buffer"
  }
  set buffer [lindex $buffers 0]
  $buffer setLocation $column_x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  # placement buffers behind it, chains of them too
  set drivers {}
  if {[$bterm getIoType] eq "INPUT"} {
    set drivers [list $buffer]
  }
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $driver && [string match BUF* [[$load getMaster] getName]] && [string match place* [$load getName]] &&
          [llength [[[$load findITerm Y] getNet] getBTerms]] == 0} {
        lappend behind [$load getName]
        lappend drivers $load
      }
    }
  }
}
# Taken out one by one, since remove_buffers with these names removed every buffer of the
# design (7,641).
foreach name $behind {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
utl::info FLW 922 "placement: $port_buffers feed port buffers east of the west lanes, [llength $behind] placement buffers behind them removed"

# Port and placement buffers join the supplies here, since ORFS leaves them until its report.
global_connect
estimate_parasitics -placement
