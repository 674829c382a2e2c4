# Abstract and netlists of a routed level

set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  error "[$block getName] in $::env(HANDOFF_ODB), expected $name"
}

# Supply straps also given in pieces two rows tall. The top's drop analysis loads a
# partition's current at the middle of each of its supply pin shapes: with each M5 strap
# one shape, a lane's current came in at 17 points a supply, and about 27 of 35.6 mV of
# drop lay along 3 um of strap between such a point and the nearest via stack (run 020).
# The rows draw that current all along the strap, one rail of each supply every two rows.
# The pieces cover exactly the strap, so metal and connections are unchanged; the whole
# strap stays a shape too. The top's grid came out the same with and without them.
set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set pieces 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    for {set y $y0} {$y < $y1} {incr y $pitch} {
      odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {min($y1, $y + $pitch)}]
      incr pieces
    }
  }
}
if {$pieces == 0} {
  error "$name: no supply strap to give in pieces"
}
puts "$name: $pieces supply pieces of [ord::dbu_to_microns $pitch] um"

write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Fill, tap and decap cells have no signal pin and stay out of both netlists.
set physical {}
foreach master [lsort -unique [lmap instance [$block getInsts] { $instance getMaster }]] {
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v
