# Utilisation, hold-buffer area and SLVT share of one level's database

set level $::env(FIGURES_LEVEL)
set odb $::env(FIGURES_ODB)

# limits in percent; utilisation is a target to the whole percent
set utilisation_limit [dict create rqd_lane 54.0 rqd_decider 60.0]
set hold_limit 10.0
set slvt_limit 28.0

set failed 0
proc verdict {name value limit {strict 0}} {
  if {$strict ? $value < $limit : $value <= $limit} {
    set result PASS
  } else {
    set result FAIL
    incr ::failed
  }
  puts [format "figure %-13s %6.2f %%  limit %s%.0f %%  %s" $name $value [expr {$strict ? "under " : ""}] $limit $result]
}

if {![file readable $odb]} {
  puts "figure area FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "figure area FAIL: $odb holds [$block getName], not $level"
  exit 1
}

# A database counts as final once it is routed, which is after every hold repair.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : "not routed"}]
puts "figure database $odb ($stage)"

# area by kind of cell
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  if {[string match DECAP* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} {
    puts "figure area FAIL: [$inst getName] is a $type cell ($name), which no figure here counts"
    exit 1
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
}
if {$cells == 0} {
  puts "figure area FAIL: no standard cells in $odb"
  exit 1
}

# utilisation over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "figure cells %d, standard-cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cells $cell_area $macro_area $core_area]
if {![dict exists $utilisation_limit $level]} {
  puts [format "figure %-13s %6.2f %%  no limit at this level" utilisation $utilisation]
} elseif {!$routed} {
  puts [format "figure %-13s %6.2f %%  FAIL: the limit applies to the final database" utilisation $utilisation]
  incr failed
} else {
  # The target is the planned utilisation to the whole percent: a core that the cells
  # fill less than half a percent under or over it.
  set target [dict get $utilisation_limit $level]
  set low [expr {$target - 0.5}]
  set high [expr {$target + 0.5}]
  if {$utilisation >= $low && $utilisation < $high} {
    set result PASS
  } else {
    set result FAIL
    incr failed
  }
  puts [format "figure %-13s %6.2f %%  target %.0f %% (%.1f to under %.1f)  %s" utilisation $utilisation \
    $target $low $high $result]
}

# hold buffers, which only a database after hold repair can show
puts [format "figure %d hold buffers, %.1f um2" $holds $hold_area]
if {!$routed} {
  puts "figure hold_buffers     FAIL: hold repair is complete only on a routed database"
  incr failed
} else {
  verdict hold_buffers [expr {100.0 * $hold_area / $cell_area}] $hold_limit 1
}

puts [format "figure %d SLVT cells of %d" $slvt_cells $cells]
verdict slvt [expr {100.0 * $slvt_cells / $cells}] $slvt_limit

exit [expr {$failed > 0}]
