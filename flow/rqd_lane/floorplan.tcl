# Lane floorplan: SRAMs along the north edge, then the scan flops

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {g_(record|aggregate)\\?\[(\d)} [$inst getName] -> kind index]} {
    utl::error FLW 911 "floorplan: [$inst getName] is no record or aggregate SRAM"
  }
  dict set srams $kind$index $inst
}
set order {record0 record1 aggregate0 aggregate1 record2 record3}
if {[lsort [dict keys $srams]] ne [lsort $order]} {
  utl::error FLW 912 "floorplan: expected six SRAMs, found [dict keys $srams]"
}

# sizes in database units
set master [[dict get $srams record0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pair_width [expr {($site * (([$core dx] - 6 * $width) / 3 / $site)) + 2 * $width}]
set channel [expr {$pair_width - 2 * $width}]

# The top edge is the core's, lowered onto a multiple of the M4 pitch so that the pins,
# 0.144 um apart from 0.060 um, sit on M4 tracks.
set track [expr {round(0.048 * $unit)}]
set y [expr {$track * (([$core yMax] - $height) / $track)}]

# Every SRAM has its pins on one side edge, so the two SRAMs of a pair turn their pins
# into one common channel that opens south onto the logic. Records 0 and 1 are the west
# pair, the aggregates the middle pair and records 2 and 3 the east pair, so the rmw
# logic sits below the aggregates with the records on either side. The outer pairs are
# flush with the core's west and east edges, which leaves no short row beside a macro.
set pair_x [list [$core xMin] \
  [expr {$site * (([$core xMin] + [$core xMax] - $pair_width) / 2 / $site)}] \
  [expr {[$core xMax] - $pair_width}]]
# The middle pair's place is rounded down to the site grid: it must neither overlap the
# west pair nor reach into the east pair, at whatever width the core has.
lassign $pair_x west_x middle_x east_x
if {$middle_x < $west_x + $pair_width || $middle_x + $pair_width > $east_x} {
  utl::error FLW 914 [format "floorplan: SRAM pairs overlap (pairs at %.3f, %.3f and %.3f um, %.3f um wide)" \
    [expr {double($west_x) / $unit}] [expr {double($middle_x) / $unit}] [expr {double($east_x) / $unit}] \
    [expr {double($pair_width) / $unit}]]
}
foreach pair {0 1 2} x $pair_x {
  set west [dict get $srams [lindex $order [expr {2 * $pair}]]]
  set east [dict get $srams [lindex $order [expr {2 * $pair + 1}]]]
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {double($x + $width + $channel) / $unit}] [expr {double($y) / $unit}]]
}
utl::info FLW 913 "floorplan: SRAM channels [expr {double($channel) / $unit}] um wide"

source $::env(COMMON_DIR)/scan_swap.tcl
