# Bad input for the floorplan check: one SRAM turned so its pins face the core edge or a neighbour
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
    $inst setLocation $x $y
    break
  }
}
write_db $::env(BAD_ODB)
