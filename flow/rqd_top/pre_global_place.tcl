# Feed registers in the centre column, north of the root gates, held there while the
# placer spreads the rest. Left to the placer, each channel's registers followed its pins
# along the west edge (channel 2's into the channel between the west lanes), and the
# crossbar paths to the far slices missed by 45 ps after the tree (run 028). A fence
# around them failed the detailed placer's region check, so they are placed on a grid of
# their own here and set free after global placement (post_global_place.tcl).
set block [ord::get_db_block]
set decider [[$block findInst u_decider] getBBox]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set feed {}
foreach inst [$block getInsts] {
  if {[regexp {^u_feed[0-9]\.} [$inst getName]]} {
    lappend feed $inst
  }
}
set feed [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $feed]

# Each slice's pointers and write flags join them. Left free, they went to the channels
# between the lanes, up to 70 um from the feed registers, and the paths through the
# classification into the held registers began 226 ps short after buffering (run 029).
set control {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane_path\\?\[[0-3]\\?\]\.u_slice\.(channel_pointer|write_pointer|read_pointer|fifo_count|held_write|held_entry|msg_valid)[\\\[$]} [$inst getName]]} {
    lappend control $inst
  }
}
lappend feed {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $control]

# eleven columns 2.16 um apart, rows 1.08 um apart from 32 rows above the decider
set columns 11
set pitch_x [ord::microns_to_dbu 2.16]
set pitch_y [ord::microns_to_dbu 1.08]
set left [expr {$centre_x - ($columns - 1) * $pitch_x / 2}]
set bottom [expr {[$decider yMax] + [ord::microns_to_dbu 8.64]}]
set index 0
foreach inst $feed {
  $inst setLocation [expr {$left + ($index % $columns) * $pitch_x}] [expr {$bottom + ($index / $columns) * $pitch_y}]
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 919 "placement: $index feed and slice control cells held north of the root gates"
