# Pin placement procedures for the partitions' pin scripts

# Bits of a bus, least significant first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place ports on M4 along the east or west die edge, upward from start (um), one pin
# every four M4 tracks. Returns the next free position.
proc place_edge_pins {edge start ports} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set track 0.048
  set pitch [expr {4 * $track}]
  if {$edge eq "east"} {
    set x [expr {double([$die xMax]) / $unit}]
  } else {
    set x [expr {double([$die xMin]) / $unit}]
  }
  set y [expr {0.012 + $track * ceil(($start - 0.012) / $track)}]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}
