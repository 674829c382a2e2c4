# Partitions' supply straps in pieces of one rail pitch
#
# The drop analysis loads a partition's current at the middle of each of its supply pin
# shapes. With each M5 strap one shape, a lane's 57 mA came in at 17 points a supply, and
# about 27 of the 35.6 mV of drop lay across the 3 um of strap between such a point and the
# nearest via stack (run 020). The rows draw that current all along the strap, one rail of
# each supply every two rows, so we add to each strap's pin abutting pieces two rows tall.
# They cover exactly the strap, so metal, GDS and connections are unchanged. OpenDB cannot
# remove a master pin's shape, so the whole strap stays as one more shape and takes one
# share of the current at its middle. pdngen lays a via stack for every piece, so the grid
# is built on whole straps and the pieces come after.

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
    if {[odb::dbStringProperty_find $master supply_pieces] ne "NULL"} {
      continue
    }
    set shapes 0
    set pieces 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          incr shapes
          if {$x1 - $x0 >= $y1 - $y0} {
            continue
          }
          for {set y $y0} {$y < $y1} {incr y $pitch} {
            odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {min($y1, $y + $pitch)}]
            incr pieces
          }
        }
      }
    }
    if {$pieces == 0} {
      utl::error FLW 970 "supply pins: $name has no supply strap to cut"
    }
    odb::dbStringProperty_create $master supply_pieces $pitch
    utl::info FLW 971 "supply pins: $name, $pieces pieces of [ord::dbu_to_microns $pitch] um over $shapes straps"
  }
}
