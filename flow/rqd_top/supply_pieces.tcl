# The partitions' supply pins, in the final database, in pieces of one rail pitch
#
# The drop analysis loads a hardened partition's current on its supply pin shapes, one
# point in the middle of each shape. An abstract gives each M5 strap as one shape, so the
# whole current of a lane came in at 17 points a supply, the middles of its straps, and about
# 27 of the 35.6 mV of drop fell across the 3 um of M5 between such a point and the nearest
# via stack (run 020). In the layout the partition's rows draw that current from
# the strap all along it, at every crossing with one of its M2 rails, one rail of each
# supply every two rows. So each strap is given here as abutting pieces two rows tall,
# which together cover exactly the strap. The metal, the GDS and the connections are
# unchanged; only the shapes by which the analysis loads the strap are finer. The grid is
# built on the whole straps (pdngen lays one via stack per piece otherwise).

proc supply_pieces {} {
  set block [ord::get_db_block]
  set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
  }
  dict for {name master} $masters {
    set shapes 0
    set pieces 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        set boxes {}
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box [$mpin getGeometry] {
          odb::dbBox_destroy $box
        }
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          incr shapes
          # Only straps, taller than wide, are cut.
          if {$x1 - $x0 >= $y1 - $y0} {
            odb::dbBox_create $mpin $layer $x0 $y0 $x1 $y1
            incr pieces
            continue
          }
          for {set y $y0} {$y < $y1} {incr y $pitch} {
            odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {min($y1, $y + $pitch)}]
            incr pieces
          }
        }
      }
    }
    if {$shapes == 0} {
      utl::error FLW 970 "supply pins: $name has no supply pin shapes"
    }
    utl::info FLW 971 "supply pins: $name, $shapes shapes given as $pieces pieces of [ord::dbu_to_microns $pitch] um"
  }
}
